Fifth pass: the flow times as the sign-off does
================================================

Release 1.0 (:doc:`release`) left setup at slow (-0.605 ns), the lane window (4 and 6 ps), and
two slew pins open. All three had the same first cause: the flow read the routed chip
differently from the sign-off, so its ECO repaired the wrong picture. This pass made the
flow's extraction and views the sign-off's, then took each class again. The trials ran in
``build/flow_l`` and ``build/trim_test`` (not committed); the record run is
:doc:`release_1_1`.

Extraction and views
--------------------

**Cause.** Three differences, found by reading the sign-off's own parasitics and timing
scripts under ``build/signoff/full`` of the release run and timing the release database
(``6_final.odb``) in sessions of the flow's:

- the platform's ``setRC.tcl``, which every stage sourced, sets the cut layers Via1 to Via4 at
  2 ohm a cut (TopVia1 0.4, TopVia2 0.22); the kit's technology LEF has 20 (4, 2.2). The
  database keeps what was set, and the extractor reads it from there. The sign-off sets the
  kit's values before it extracts;
- the sign-off scales the extracted capacitance by 1.12 at slow and 0.88 at fast (the
  ``*C_UNIT`` of its SPEF files); the flow read one nominal SPEF at both corners;
- the sign-off reads the standard cells' Liberty from the flow's platform (revision 0.1.3), the
  flow read the kit's (0.1.4), whose delay tables differ.

Worst setup at slow, ``func``, on the release database:

.. list-table::
   :header-rows: 1

   * - Extraction and views
     - WNS (ns)
     - TNS (ns)
   * - the flow's until now (2 ohm cuts, nominal capacitance, kit Liberty)
     - -0.049
     - -0.050
   * - kit cut resistances, capacitance x1.12, kit Liberty
     - -0.740
     - -2.571
   * - the same with the platform's Liberty
     - -0.6052
     - -1.1525
   * - the sign-off (release run)
     - -0.6052
     - -1.153

**Fix.** ``flow/rc.tcl`` sets the kit's cut resistances after the platform's values (read from
the kit's technology LEF), scales the layer and wire capacitance of the estimates for each
corner, and extracts once with a scaled copy of the SPEF for each corner. ``flow/liberty.tcl``,
``flow/corners.tcl`` and the views read the platform's cell Liberty. ``flow/extract.tcl`` on
the release database then wrote a slow SPEF identical to the sign-off's byte for byte, but for
its date line. The ECO's setup margin, 0.3 ns for the old difference, is now 0.05 ns.
Synthesis still maps with the kit's Liberty; every later stage times with the sign-off's.

Setup at slow
-------------

With the estimates right from placement on, global route ended at -0.089 ns (release:
-0.252 ns) and the routed chip at -0.282 ns on the sign-off's extraction (release: -0.605 ns
once signed off), with a smaller design (1,419,195 against 1,423,522 um2 at global route).
The first ECO pass left one endpoint at -0.100 ns: ``mon_word[19]``, behind the monitor
memory's 6.95 ns read, where an ``sg13g2_nand2_2`` drove 230 fF of routed wire at 1.23 ns of
slew and repair_timing could not buffer it (RSZ-0075). That slew sat under the ECO's 1.5 ns
bound for long nets, so a driver on a path that misses setup now takes the drive buffer from
0.8 ns (``ECO_PATH_SLEW_NS``).

Hold after the ECO
------------------

The ECO's hold repair read +0.032 ns on an SRAM input whose data the ECO itself had sped up (a
drive buffer behind ``table_wdata[12]``), and the routed, extracted result read -0.131 ns at
slow: the nets that an ECO adds are timed on an estimate until they are routed. The ECO now
runs twice, the second pass on the first one's extraction; that pass left -0.011 ns (slow) and
-0.012 ns (fast) on ``u_wave3`` ``A_ADDR[6]`` where it had read +0.031 ns, so the ECO's hold
margin is 0.08 ns (was 0.03). With that margin and the drivers on failing paths buffered, the
two passes ended, on the extraction that the sign-off reads (``build/flow_l``, then the same
figures in the record run)::

    after eco_1 slow: setup wns 0.102 tns 0.000, hold wns -0.144 tns -0.260
    after eco_1 fast: setup wns 2.271 tns 0.000, hold wns 0.015 tns 0.000
    after eco slow: setup wns 0.090 tns 0.000, hold wns 0.129 tns 0.000
    after eco fast: setup wns 2.271 tns 0.000, hold wns 0.078 tns 0.000

The routed utilization after the ECO is 52.07% (``flow_l``).

Lane window
-----------

At slow the window is all but filled by 5% OCV on the unshared pad paths (the sum of setup and
hold slack over a bit is 15 to 40 ps), while at typical and fast the data sit 130 to 160 ps
late of its centre with 260 and 420 ps of room. The clock tap's cell moves a lane's centre in steps of
30 to 40 ps (:doc:`fourth_pass`). Finer steps come from cells that load a lane register's
output without being on its way to the pad. Shifts measured on the release database at slow,
each in a session of its own (``flow/lane_trim_measure.tcl``), in ps of setup and hold slack:

.. list-table::
   :header-rows: 1

   * - Change
     - Setup
     - Hold
   * - data bit's scan buffer ``sg13g2_buf_1`` to ``_2`` / ``_4`` / ``_8``
     - -2.6 / -10.7 / -42
     - +1.9 / +7.2 / +34
   * - lane clock toggle register's scan buffer ``_1`` to ``_2`` / ``_4`` / ``_8``
     - +1.7 / +6.5 / +30.6
     - -2.4 / -10.2 / -43
   * - both next-state gates of the toggle register ``_1`` to ``_2``
     - +15.5
     - -21
   * - lane clock tap ``sg13g2_buf_1`` to ``_2`` / ``_4`` / ``_8`` (lane B)
     - -26 / -16 / -57
     - +29 / +17 / +63
   * - data register ``sg13g2_sdfrbp_1`` to ``_2``
     - -48
     - +27
   * - data pair tap ``sg13g2_buf_8`` to ``_4`` (lane B, bits 4 and 5)
     - -56
     - +52

``flow/lane_trim.py`` chooses from such measurements at slow, typical and fast the sizes that
give each lane the largest smallest slack, taking each change as adding its measured shift;
``flow/lane_trim_apply.tcl`` resizes and routes them, and the result is measured again. The
stage (``5_4_lane_trim``) runs in rounds, one lane at a time, and keeps a round only where the
lane gains and the other does not lose. What routing does to the changed nets is not in the
model, and it decides the outcome:

.. list-table::
   :header-rows: 1

   * - Database, round
     - Lane A before / predicted / routed (ps)
     - Lane B before / predicted / routed (ps)
   * - release, round 1 (both lanes)
     - -6.3 / +4.0 / +0.4
     - -4.5 / +1.9 / -1.3
   * - release, round 2 (one change in lane A)
     - +0.4 / +2.9 / -4.2
     - unchanged
   * - ``flow_l``, round 1 (both lanes, data taps as knobs)
     - -8.9 / +4.8 / +2.8
     - -1.1 / +1.9 / -8.9
   * - ``flow_l``, one lane a round, no data taps: rounds 1 (A), 2 (B), 3 (A)
     - -8.9 / +0.1 / -0.8 (kept), then -0.8 / +4.2 / +2.1 (kept)
     - -1.0 / +1.4 / -3.9 (dropped)
   * - record run, rounds 1 (A, taps), 2 (B, taps), 3 (A, taps), 4 (B, no taps)
     - -8.9 / +4.6 / +2.1 (kept), then +2.1 / +3.9 / -2.1 (dropped)
     - -1.0 / +2.0 / -9.8 (dropped), then -1.0 / +1.4 / -3.9 (dropped)

A data tap's input sits on the lane's trunk, which is routed again with it, so a round with the
taps misses by more; a lane's round that is dropped is tried once more without them. Lane B's
best prediction was +0.9 ps at slow and +0.3 ps at typical on the release database and +2.0 ps
on the record run's, with every knob free: its room is a few picoseconds at most, inside the
routing's error of 2 to 12 ps. The record run kept lane A at +2.1 ps; lane B stays at -1.0 ps
(setup at typical), against -4.5 ps in release 1.0. Lane B is the fifth attempt recorded for
the window (:doc:`fourth_pass` has the first four); what would give it room is a model of the
routing of the resized cells' nets, or knobs whose nets need no new wire.

Slew
----

With the sign-off's extraction the ECO sees the memory inputs' slew as the sign-off does;
``flow_l`` after its first ECO pass had no pin over its limit but the pads' outside pins,
which the sign-off holds to their tables' range. The ``scan_out`` gates are ``sg13g2_and2_2``
(``flow/scan_stitch.py``), for the 2.502 ns that ``scan_out[3]``'s pad input read.
