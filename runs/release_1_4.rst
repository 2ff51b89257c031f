Release 1.4
===========

The record run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 7f49392,
started at 19:20 and ended at 23:08 (3 h 48 min, exit 0), with nothing pulled into the clone while it
ran. It is the first whole run of ``make signoff`` in its side-by-side form (``make -j8``, the
router on cores 7 to 14, the sign-off runs and own scripts on cores 0 to 6, the sign-off runs in
turn under ``flock``). It rebuilt release 1.2 from the frozen sources, signed it off, made ECO 1 on
its database and signed that off, and made ECO 2 on the ECO 1 database and signed that off.
:doc:`eco2_first_pass` has ECO 2's development.

A first clean clone, of commit 6c9a447, stopped after 15 minutes: under ``make -j8`` the flow's
sub-make ran its goals ``place check pad-spread early`` side by side, and the floorplan check,
which names no database as a prerequisite, opened ``build/flow/3_3_place.odb`` before placement
had written it (``RuntimeError: Failed to open ... 3_3_place.odb``). The stubbed check of the
side-by-side form had run with every stage built, so it could not show this. Commit 7f49392 runs
every step's own sub-make in order (``-j1``), as CI and the serial release runs did, and keeps the
steps side by side at the top level. The record run is the second clone.

Timeline
--------

.. code-block:: text

   19:20  start; models, unit benches of the three levels and the three syntheses side by side
   20:37  release 1.2's 6_final.odb (flow 1 h 17 min)
   20:38  release 1.2 sign-off, own scripts and ECO 1 stages side by side
   21:09  ECO 1's GDS;  21:10 ECO 2 stages start, ECO 1 sign-off starts (release 1.2's has passed)
   21:32  ECO 2's GDS, then ECO 2's own scripts
   22:10  ECO 1 sign-off passed (59 min), ECO 2 sign-off starts
   23:08  ECO 2 sign-off passed (58 min), the board's lane table from its extraction; end

The release 1.2 sign-off took 31 minutes beside the ECO stages, and the ECO levels' about an
hour each, in turn: the three sign-offs, 2 h 28 min, are most of the run, and the stages of both
ECOs (54 minutes) ran beside the first two. The run took 3 h 48 min, against 4 h 23 min for
release 1.3's serial run over two levels.

Databases
---------

Every saved database is byte for byte the one of the working tree's development runs:
release 1.2's ``1_synth.v``, ``5_2_route.odb`` and ``6_final.odb`` (those behind
:doc:`release_1_2` and :doc:`release_1_3`), ECO 1's ``1_synth.v`` and ``eco1_final.odb`` (that of
the release 1.3 run), and ECO 2's ``1_synth.v`` and ``eco2_final.odb`` (that of
:doc:`eco2_first_pass`). Every timing line of the ECO 2 stage logs reads as in the development
run::

    after 5_5_clock_eco slow: setup wns 0.090 tns 0.000, hold wns 0.129 tns 0.000   (release 1.2)
    after 5_5_clock_eco fast: setup wns 2.271 tns 0.000, hold wns 0.078 tns 0.000
    eco2_7_fix, placed slow:  setup wns 0.027 tns 0.000, hold wns 0.095 tns 0.000
    eco2_7_fix, placed fast:  setup wns 2.281 tns 0.000, hold wns 0.076 tns 0.000

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dunstable: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dunstable_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dunstable_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The run rewrote ``runs/signoff.csv`` with the same figures for all three levels as the committed file, so the file did not change.

ECO 2's own scripts
-------------------

Clock insertion and skew on ``eco2_final`` with its own extraction at slow, ns (``make -C eco -f
eco2.mk clock-report``)::

    clock     edge   sinks   min (ns)   max (ns)     skew   max lim skew lim  result
    CORE_CLK  rise    4529      2.447      2.967    0.520       3.5    0.600  pass
    DCO       rise      61      1.903      2.384    0.481       3.5    0.500  pass
    DCO       fall       3      2.781      2.887    0.107       3.5    0.500  pass
    MON_CLK   rise     307      2.364      2.809    0.445       3.5    0.500  pass
    MON_CLK   fall      14      2.447      2.485    0.038       3.5    0.500  pass
    SCK       rise     148      2.107      2.406    0.299         -    0.500  pass
    SCK       fall       1      2.895      2.895    0.000         -    0.500  pass

The lane window at every corner beside release 1.2's (``lanes-final``), unchanged::

    lane  corner   setup ps   hold ps  release setup  release hold
    A     slow         18.6       2.1           18.6           2.1
    B     slow          8.4       4.6            8.4           4.6
    A     typ           7.2     235.7            7.2         235.7
    B     typ           8.3     227.7            8.3         227.7
    A     fast         48.5     357.0           48.5         357.0
    B     fast         56.4     341.2           56.4         341.2

Utilization read 52.4900% against the 52% target. Scan shift passed through the four chains
with the eight spare flops outside them, and the spares' bad input failed as it must. The
four-state reset passed on the ECO 2 RTL, its synthesized netlist and the routed netlist, each with
the SPI read of REVISION known. The spare table passed, every group 73 um or more from the DCO
tree, and both of its bad inputs failed. The board's lane table from the ECO 2 level's extraction
has both lanes inside the +-0.55 ns window (at slow lane A -0.548 / +0.531 ns and lane B -0.545 / +0.542 ns, at fast lane A -0.193 / +0.501 ns and lane B -0.209 / +0.494 ns, as in release 1.3; two pads of the table read 1 ps further out at slow than on the ECO 1 database, ``lane_a_d[11]`` -0.544 and ``lane_b_d[6]`` -0.536 ns).

After the run
-------------

In the same clone, after the run:

* ``make views`` wrote the hand-off views of the ECO 2 database (GDS, LEF, Liberty at three
  corners without the board drivers, the scan and LVS netlists, SPEF, SDC by mode, the scan chain
  table and pinout, each checked non-empty).
* ``make views-docs VIEWS_RUN="release 1.4 run, commit 7f49392"`` wrote ``doc/datasheet.rst``,
  ``doc/pinout.rst`` and ``doc/spare_cells.rst``. Every figure of the data sheet and every pad of
  the pinout is the same as release 1.3's; only their first lines, which name the run, changed.
* ``doc/lane_spread.rst`` is the board's lane table of this run
  (``build/eco2/reports/pad_spread.rst``).
* ``runs/layout.png`` was drawn from ``build/eco2/eco2_final.gds`` with the command of ``make
  layout-png``.
