ECO 2, first pass
=================

ECO 2 (*Dunstable-MDL specification*, section ECO 2: revision register and spare cells) was made on
the ECO 1 database with the stages of ``eco/eco2.mk``, in the working tree's build folder, whose
``build/eco1`` held the ECO 1 database of the release 1.3 run (``eco1_final.odb`` byte for byte
that run's). The patched RTL was synthesized with the release's own script (``make eco2-synth``).

The read multiplexer
--------------------

The first trial put REVISION into the CSR's register multiplexer. Two things went wrong there.

* The cone stage compares each register input of the two netlists on 256 random words, and the
  revision bits reach the read register only at one address behind a 16-bit decode, which random
  words almost never hit. It saw no change and copied nothing. ``eco/encoded2.txt`` now names the
  revision ties, so that every register input that reads them is copied (design review F9).
* It then copied the whole multiplexer cone of the four low read bits, 302 gates for 158 swept,
  since the cones can reuse only what an unchanged register already reads. Utilization went from
  52.4314% to 52.4678%, and the eight spare groups (1,277 um2) no longer fitted under 52.5%.

The revision word now joins the read answer in the SPI slave, beside the read register
(``held_rdata <= rd_data | rd_revision``). The answer is the same, since the multiplexer reads 0
at 0x1A, and the chip bench and ``spi_csr`` check it. The cone stage then copied the four
``held_rdata`` inputs' cones, 36 gates for 8 swept.

Stages
------

Each stage's database was saved, and every later run of the same sources gave byte for byte the
same ``eco2_final.odb``.

.. code-block:: text

   ties:    4 pairs beside held_rdata[0..3], 3.8 to 11.9 um from them
   cones:   4 changed endpoints, 36 cells added, 8 swept, 0 nets reused
   place:   36 new cells legalized, 48,455 existing cells held, none moved
   repair:  func and shift, 71 nets and 156 cells free, nothing to mend (setup +0.028 ns at slow)
   spares:  8 groups, 1,277.3 um2, 70.0 to 451.1 um from the DCO tree
   route:   setup -0.111 ns at slow, bank_field[0] -> held_rdata[0] through a nor4_1 into 3.4 ns of wire
   size:    inv_1 and nor2_1 on that path one size up, the nor4_1's output buffered (buf_8)
   fix:     nor4_1 -> nor4_2; setup +0.027 ns at slow, hold +0.095 / +0.076 ns
   route:   setup +0.027 ns, no antenna round
   final:   fill, dont_touch on the 96 spare cells and their 24 tie nets

The routed miss is the new decode of the request address: its nor4 stands at the centre of its
inputs in the CSR, and its output runs to the four cones beside the SPI slave. The ECO 1 fix round's
own steps mended it without a new rule.

Without spares
--------------

The whole ECO 2 was made once with ``SPARE_GROUPS=`` (no group), in a copy of the build folder:
the revision logic, its ties and its repair take the ECO 1 database from 52.4314% to 52.4433%
(326 um2), with setup +0.028 ns at slow after the fix round. The eight groups (1,277 um2) then
take it to 52.4900%, which leaves 274 um2 under the band's edge of 52.5%.

Results
-------

The ECO 2 database against ECO 1's, from ``make -C eco -f eco2.mk changes lanes-final clock-report``:

.. code-block:: text

   cells_added 146 (36 cone gates, 8 revision ties, 96 spare cells, 4 antenna diodes, 2 repair buffers)
   cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 160
   lane  corner   setup ps   hold ps   ECO 1 setup   ECO 1 hold
   A     slow         18.6       2.1          18.6          2.1
   B     slow          8.4       4.6           8.4          4.6
   CORE_CLK skew 0.520 ns, DCO 0.481 ns, MON_CLK 0.445 ns, SCK 0.299 ns at slow, extracted

The sign-off counts the frozen figures its own way (antenna diodes and fill aside): 138 cells
added, 8 removed, 0 resized, 0 moved and 184 nets rerouted, against the goals of 300, 40, 50, 0
and 1,000.

DCO skew fell from 0.494 to 0.481 ns. No DCO tree cell or net changed, so the difference is in the
extraction of the tree's neighbours after the fill was made again.

Sign-off
--------

``signoff run signoff/dunstable_eco2.toml --record`` on that database (``build/signoff/eco2_full``)::

    SIGNOFF PASS dunstable_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    setup/func/slow   +0.027 ns  u_core.u_lms.u_drvcap.u_macro/A_DOUT[24] to u_core.drv_word[24]
    hold/func/fast    +0.076 ns  fifo_mem[38] to fall_prev_q[1]/SCD
    output_hold/slow  +0.002 ns  lane_a_d[6] (lane window, as on ECO 1)
    equiv             5,037 of 5,037 registers' next states equal to the synthesized netlist
    goals             cells added 138, removed 8, resized 0, moved 0, nets rerouted 184

Its first run, without ``--record``, failed only the record check, since ``runs/signoff.csv`` had no
row for ``dunstable_eco2``. ``make eco2-own`` passed on the same database: the clock report, the
lane table, the spare table and its bad input, utilization 52.4900%, scan shift through the four
chains with the 8 spare flops outside them and the spares' bad input, and the four-state reset on
the RTL, the synthesized netlist and the routed database, each reading REVISION as 0x00000001. The
board's lane table from the sign-off's extraction passed at slow and fast (lane A -0.548 / +0.531
ns, lane B -0.545 / +0.542 ns at slow). ``make eco2-function`` (lock, design, bench, coverage and
mutants) passed: coverage 98.4% of lines and branches, mutants 27 of 30 and 20 of 20, with the
three survivors of release 1.2.

``make signoff SIGNOFF_RUN='flock build/signoff.lock echo SIGNOFF-RUN'`` then ran in the working
tree, with every stage up to date: all other steps of the three levels ran side by side and passed,
the three sign-off stubs took their turns, and it ended with exit 0 after 903 s. Not run here:
``make signoff`` from a clean checkout in its side-by-side form, and the release 1.4 run.
