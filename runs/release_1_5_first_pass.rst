Release 1.5, first pass
=======================

Release 1.5 repairs four faults of release 1.4 (*Dunstable-MDL specification*, section Release
1.5: lock-in tied to the light; design review cases G1 to G9). This pass laid the whole RTL out in
a working clone, ``make -C flow`` stage by stage, before the release run.

ECO or new layout
-----------------

The repairs were first planned as ECO 3 on release 1.4's database, made the way ECO 1 and ECO 2
were. ECO 2 had left 274 um2 under the utilization band's 52.5%. A count of the cones that the cone
stage would copy, from ECO 2's netlist against ECO 3's synthesis (a script on the two netlists, no
layout), gave about 550 gates:

=========================================  =====
Changed register inputs                    Gates
=========================================  =====
LMS ``rounded_q`` (42 inputs)              356
shot window fit                            88
monitor FIFO marker, revision, BIAS write  about 105
=========================================  =====

The rounding cones hold the tap multiplexer and the adder, which the stage cannot take from the
database, since it reuses only what an unchanged register input already reads. Its comparison on
random words also saw only 5 of the 42 ``rounded_q`` inputs as changed (G7). So release 1.5 is a
new layout, on release 1.2's core (``CORE_SIDE`` 1689.66 um), which also drops ECO 1's copied
cones (9,800 um2).

Stages
------

Placement reads 48.44% utilization, against 48.4% for release 1.2's. Two changes to the flow came
from this pass.

* **Revision ties.** The tie repair replaces each tie cell with one per load and dropped the
  revision pairs' idle cells. The pairs are now dont_touch through it, and a new stage after the
  trees (``4_4_spares``) moves each idle cell beside its partner, 0 to 10 um, and places the eight
  spare groups, 73 to 557 um from the DCO tree.
* **ADC data hold.** The MON_CLK tree reached ``rise_q`` 2.956 ns after the edge at slow, and
  ``mon_d`` missed hold there once routed::

      after eco slow: setup wns 0.071 tns 0.000, hold wns -0.048 tns -0.162
      -0.048 mon_d[0] -> u_core.u_monitor.rise_q[0]   data 2.722 ns, required 2.771 ns

  Global route's hold repair reported no such endpoint, and the ECO holds every pad net. Each
  ``mon_d`` bit now passes one ``sg13g2_dlygate4sd3_1`` in its pad's fence (``flow/adc_delay.tcl``),
  and global route read hold at slow -0.013 ns instead of -0.611 ns.

The ECO
-------

With the delay cells the two ECO passes ended::

    after eco_1 slow: setup wns -0.065 tns -0.379, hold wns 0.032 tns 0.000
    after eco_1 fast: setup wns 1.871 tns 0.000, hold wns 0.019 tns 0.000
    after eco_2 slow: setup wns 0.058 tns 0.000, hold wns 0.002 tns 0.000
    after eco_2 fast: setup wns 1.871 tns 0.000, hold wns -0.012 tns -0.022

The second pass left ``table_wdata[15]`` into the wave memories' data pins 12 ps short of hold at
fast. A third full pass mended it and broke setup, since its fanout buffers, timed on wire loads,
came out long once routed::

    after eco slow: setup wns -0.288 tns -2.159, hold wns 0.107 tns 0.000
    -0.288 u_lms.slot_q[0] -> u_lms.error_q[12], through the new fanout7180 (0.559 ns)

The third pass now mends hold alone (``ECO_MODE=hold``), with its delay cells at the endpoints.

The whole flow
--------------

The working clone then ran the flow to GDS and its extraction, on the commits up to 46a108e
(the clock ECO, below, was fixed in the clone before its last stages ran). Every figure here is the
flow's or the own scripts' on that database, ``build/flow/6_final.odb`` of the clone; none is
sign-off's.

The clock ECO stage stopped: the new tree has no trunk buffer whose input drives only idle copies
(``clock eco: nothing to remove``). The stage now passes such a tree through unchanged.

After the last stage::

    after 5_5_clock_eco slow: setup wns 0.058 tns 0.000, hold wns 0.107 tns 0.000
    after 5_5_clock_eco fast: setup wns 1.871 tns 0.000, hold wns 0.080 tns 0.000

Four targets are missed, and release 1.5 goes no further than this pass:

======================================  ==============  ===================================
Target                                  Limit           This pass
======================================  ==============  ===================================
Lane window (lane trim's measurement)   0 ns of slack   lane B -0.015 ns, lane A -0.002 ns
                                                        at slow and typical
DCO skew, slow, extracted               0.5 ns          0.660 ns: ``scan_lockup_0/GATE_N``
                                                        1.828 ns against ``u_dco_sync.stage2_q``
                                                        2.488 ns
MON_CLK falling-edge skew, slow         0.5 ns          0.837 ns: the light toggle's falling
                                                        synchronizer, on the main tree behind an
                                                        inverter, 3.402 ns against the ADC
                                                        branch's ``fall_q`` at 2.565 ns
Antenna                                 no violation    one: ``hold7164/A`` on
                                                        ``table_wdata[23]``, Metal2 ratio 529
                                                        against 200
======================================  ==============  ===================================

* The lane trim kept its second round; lane B's wire step was dropped (-0.0125 to -0.0242 ns).
  Release 1.2 closed the window over six passes with knobs tuned to its tree (run record *Sixth
  pass*), which the new placement does not share.
* The falling-edge ADC branch (``flow/clock_tree.tcl``) takes only the registers behind the
  ``mon_d`` pads, and the light toggle's falling synchronizer is not among them. ECO 1 put those
  two flops beside their neighbours by hand.
* The antenna violation came with a hold cell of the second ECO pass at a wave memory's data pin.
  Three antenna rounds each insert a diode and route again without clearing it. Two trials on the
  routed ECO database, ``repair_antennas`` with a ratio margin of 60 and with jumpers only, ended
  the same.

Utilization is 52.4618% (band 51.5 to 52.5%, ``make -C checks utilization``), the eight spare
groups pass the spare table, 70 to 509 um from the DCO tree, and the clock report passes every
clock at fast.

The whole ``signoff run signoff/dunstable.toml`` on that database in the clone (its sources and
bench those of commit 582dacb but for comments in the RTL) had, when these records landed, passed
lock, design, size, structure, LVS, parasitics, electrical, corners, equivalence, exceptions,
clocks, sdc and constrained, and failed::

    FAIL  slack    output_hold/func/slow: -0.012534 ns, g_lane_gate[10].u_lane_b_d to lane_b_d[10]; 8 of 25 miss
                   output_setup/func/typ: -0.001543 ns, g_lane_gate[3].u_lane_a_d to lane_a_d[3]
                   hold/shift/slow: -0.039026 ns, held_rdata[7] to tx_shift[7]; 3 of 10395 miss
                   hold/shift/typ: -0.024391 ns, the same path
    FAIL  antenna  u_core.table_wdata[23] on Metal2 at hold7164/A (ratio 517.51, at most 200.00)

The scan-shift hold miss is a fifth, which the flow's ECO, timed in the functional mode, does not
see. Its other checks had not ended, so they are not results. Not run here: the release run, the
lane table for the board, the data sheet, the views and the layout picture.
