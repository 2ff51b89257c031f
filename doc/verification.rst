==========================
Dunstable-MDL verification
==========================

The chip testbench (``tb/dunstable_tb.sv``) drives ``dunstable`` at its pins only: the four clocks,
``rst_n``, the trigger, an SPI host in mode 0 and a monitor ADC fed by a model of the modulator and
photodiode. Every lane pair is checked against the bench's model of the arithmetic in
*Dunstable-MDL specification*, which keeps a set of possible pipeline states and advances each of
them with the pair seen at the pins. Registers and memories are checked by reading them back over
SPI. A run is chosen by ``+test=NAME`` (and ``+seed=N`` where it draws random times). A run may
chain tests, as in ``+test=resets,first_shot``, and each test then begins with its own chip reset.
Sign-off runs the list in the design description's bench entry and takes twelve runs at most, so the
last four tests below run behind ``spi``, ``resets``, ``min_resets`` (seed 3) and ``lms``. Unit
benches under ``tests/`` look at single blocks from inside. They are listed under Unit benches, and
the reset matrix cites those that step a reset over a crossing.

Tests
=====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``+test``
     - What it drives and checks
   * - ``workload``
     - back-to-back shots of the canonical scenario, every sample against the reference codes, drive
       rate at the lanes (``drive_msps``), no underrun
   * - ``shapes``
     - two more canonical shapes, the bank switched during each shot for the next one
   * - ``spi``
     - reset values, field widths, chip select at its earliest, odd runs of reads, frames cut by
       chip select and by a chip reset, the first frame after a chip reset
   * - ``resets``
     - each reset alone in the middle of a shot, then a frame right after it and a shot against
       the model
   * - ``min_resets``
     - chip reset of 100 ns across an SPI write, each CSR reset and all three for one frame, a chip
       reset while the CSR resets are held, all from random points in a shot
   * - ``commit``
     - shadow writes and commits across shot starts (R1)
   * - ``lms``
     - LMS passes against the model, captures around the acknowledge, a MON_CLK reset in a capture
       and in a pass, MON_CLK stopped in a capture, full-scale error
   * - ``bias``
     - bias loop at the transfer peak, dark windows, clamp, lock-in sums against the monitor samples
   * - ``bank_write``
     - a bank write swept across the trigger of its own bank (R9)
   * - ``lanes``
     - lane clock and data edges, a DCO reset and a chip reset on an idle stream
   * - ``test_mode``
     - frames and lanes on ``core_clk`` in test mode, a chip reset with every clock stopped
   * - ``first_shot``
     - trigger-to-light delay of the first shot after each reset and of three later shots (S6)
   * - ``dco_capture``
     - DCO reset in the middle of an armed capture (S5)
   * - ``release_edge``
     - a trigger stepped across the end of every reset
   * - ``reset_write``
     - SPI frames while the chip reset is held, memory and register writes while the datapath reset
       is held

Trigger to light
================

``first_shot`` times each shot from the trigger's rising edge at its pin to the falling lane clock
edge that puts shot sample 0 on lane A. The shape and the table are chosen so that the first pair of
a shot differs from the idle code, and dither is off. After a chip reset the trigger follows the
frame that sets ``play_en`` again. After a DCO or datapath reset it is fired on the first lane clock
edge at which the lanes leave 0x800, which is when the DCO side starts reading and ``fifo_ready``
rises. After a MON_CLK reset it follows the releasing frame. Four steady shots and three shots after
each first shot are spaced at random.

The check is that all 20 delays lie within 40 ns of each other (two DCO cycles) and within
0.65 +- 0.1 us, around the specification's estimate. In the sign-off run (seed 1, behind ``resets``)
the delays are 633 to 659 ns:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Shots
     - First after the reset
     - Later shots
     - Spread of the group
   * - steady, after the configuration
     - 639 ns (shot 1)
     - 639 to 659 ns
     - 20 ns
   * - after a chip reset
     - 643 ns
     - 638 to 645 ns
     - 7 ns
   * - after a DCO reset
     - 650 ns
     - 645 to 649 ns
     - 5 ns
   * - after a datapath reset
     - 643 ns
     - 633 to 640 ns
     - 10 ns
   * - after a MON_CLK reset
     - 636 ns
     - 646 to 658 ns
     - 22 ns

The first shot after a reset sees the same delay as the later ones, as the full FIFO before
``fifo_ready`` intends.

DCO reset in a capture
======================

``dco_capture`` arms a capture with C = 190 and writes RESET[1] so that it lands about 4 us after the
trigger. At that time the drive capture is near sample 390 and the MON side has begun writing its
record. While the reset is held STATUS must show ``capture_dropped`` and ``capture_outstanding`` with
``lms_busy``, ``shot_active`` and ``fifo_ready`` low, a trigger is counted as ignored, and the lanes
must show 0x800 on a running clock for every pair. After the release the next trigger is fired as
soon as the lanes leave 0x800. Its shot is checked against the model, and it must not arm, because
the MON side acknowledges the dropped capture only about 14 us after the first trigger. After that
acknowledge no pass has run and no commit is pending. The following shot arms a whole capture,
whose pass, taps, LMS_ERROR and capture words must match the model, and it is committed by a shot.

Reset matrix
============

The specification defines five resets: the chip reset (``rst_n``), the core datapath, DCO and
MON_CLK resets (RESET[0] to RESET[2]) and chip select. For each we ask for six cases. The table names
the run and the check behind each one, and says plainly where a case has no test.

Through SPI, the earliest access after a CSR reset ends is the read request at the 24th edge of the
next frame, about 1.3 us after the releasing frame's last edge. The first cycles after a CSR reset are
therefore reached through the trigger pin only.

.. list-table::
   :header-rows: 1
   :widths: 14 16 56 14

   * - Reset
     - Case
     - Run and check
     - Status
   * - chip
     - alone, mid-traffic
     - ``resets``: 200 ns, 4 us into a shot. ``min_resets``: 100 ns, 1 to 7 us into a shot, ten
       times. The next frame reads ID, COUNTS 0, CONTROL 0 and unity taps, and the next shot matches
       the model.
     - covered
   * - chip
     - access right after
     - ``spi``: the first frame after the release is a write, and in another run a read, starting
       50 ns after ``rst_n`` rises, the earliest allowed. ``release_edge``: a 40 ns trigger pulse,
       its start stepped by 8.3 ns from 90 ns before the release to 51 ns after it, is never a shot,
       is not counted when it ends inside the reset and is counted once when it starts 40 ns or more
       after the release.
     - covered
   * - chip
     - minimum length
     - ``min_resets`` and ``spi``: 100 ns with DCO and MON_CLK running.
     - covered
   * - chip
     - together
     - ``min_resets``: a 100 ns chip reset while all three CSR resets are held, RESET reads 0
       after it.
     - covered
   * - chip
     - random start state
     - ``min_resets`` (seeds 3 and 7): random points in a shot. Every run starts from Verilator's
       random initial state, with one seed. ``test_mode``: a chip reset with every clock stopped.
     - covered
   * - chip
     - each cycle of a crossing
     - ``min_resets``: stepped from 0 to 42.5 ns after the last edge of an IDLE write, about five of
       the write's six core cycles to the register. No other crossing is stepped.
     - partial
   * - datapath
     - alone, mid-traffic
     - ``resets``: 3 us into a shot. A bank read is refused while held, the trigger after the release
       is ignored and counted, the active set is kept, the next shot matches the model.
     - covered
   * - datapath
     - access right after
     - ``resets`` and ``min_resets``: the next frame reads a bank word or a table entry.
       ``release_edge``: a trigger at 16 steps from the releasing frame's last edge to 11 core cycles
       after it is always ignored, counted once, and gives no light.
     - covered
   * - datapath
     - minimum length
     - ``min_resets``: one frame, three times in each seed. ``reset_write``: table and bank writes
       during a one-frame reset are refused (``access_refused``) and a register write is served.
     - covered
   * - datapath
     - together
     - ``min_resets``: all three CSR resets for one frame, and with the chip reset. ECO 2's unit
       runs ``csr_reset`` and ``csr_reset_seed2`` (``eco2-resets``, seeds 1 and 2): the DAC FIFO and
       the monitor behind ``clock_reset`` with each pair of CSR resets and all three, 32 trials for
       each combination and seed. The bits are set on one core edge, or 1 to 8 or 9 to 368 core
       cycles apart with each held one frame from its own edge, or set and cleared one frame apart
       as successive RESET writes can do. Each trial starts at a random point: 0 to 7 core edges
       after a DAC FIFO write or 0 to 5 after a monitor FIFO write, between an arm and its light, in
       the record, or 0 to 9 core edges after the core sees write 509. The checks are those of
       ``dac_fifo_reset`` and ``monitor_reset``, with ``fifo_ready``, ``mon_ready``, the lanes and
       the monitor stream judged against the RESET bits. A capture that any bit meets must be
       dropped once, and after the last release the lanes and the monitor stream must run at full
       rate and the next shot must arm a whole capture on its own light. ``csr_reset_break`` plants
       25 faults and must print a message of each of the bench's 41 checks. ``csr_reset_one_hot``
       decodes each bit only while it is the only one set and must fail. ``dac_fifo_reset``,
       ``monitor_reset`` and ``light`` pass on that decode. Not run: two CSR resets through the
       chip's pins, so trigger counting, memory refusal and the bias window see no pair.
     - covered
   * - datapath
     - random start state
     - ``min_resets``: random points in a shot, two seeds.
     - covered
   * - datapath
     - each cycle of a crossing
     - ``min_resets``: the frame start stepped over three phases of the clocks, each at a random point
       in a shot. Unit run ``dac_fifo_reset``: RESET[0] set 0 to 7 core edges after a write pointer
       update, in three rounds at random DCO phases. Both sides must leave reset empty, the credit
       may return only on the third core edge after the read side leaves reset, the credit plus two
       for every pair in flight or unread must be 64 after every core edge, and the lanes must show
       the idle code from the first DCO edge in the reset and then every pair issued after the
       release, in order. Unit run ``monitor_reset``: RESET[0] set 0 to 7 core edges after an arm
       and 0 to 13 core edges over the acknowledge. Every capture that it meets is acknowledged once
       and dropped once, and the next shot arms a whole capture. A sample source stands in for the
       wave player and P1 to P12, and the LMS engine is not in the bench.
     - covered
   * - DCO
     - alone, mid-traffic
     - ``resets``: in a shot, at least 160 lane clock edges and only 0x800 while held, ``fifo_ready``
       low. ``lanes``: on a dithered idle stream. ``dco_capture``: in an armed capture, as above.
     - covered
   * - DCO
     - access right after
     - ``release_edge``: triggers from the releasing edge to 11 core cycles after it are all ignored
       and counted, no light. ``first_shot`` and ``dco_capture``: the trigger on the first lane
       clock edge after the lanes leave 0x800 is accepted.
     - covered
   * - DCO
     - minimum length
     - ``min_resets``: one frame.
     - covered
   * - DCO
     - together
     - ``min_resets``: all three CSR resets, and with the chip reset. Unit runs ``csr_reset`` and
       ``csr_reset_seed2`` as for the datapath reset, with the DCO reset beside the datapath reset,
       beside the MON_CLK reset and in all three. The lanes must show the idle code from the first
       DCO edge that sees the bit, and the credit may return only after every bit that resets the
       DAC FIFO has cleared. Not run through the chip's pins.
     - covered
   * - DCO
     - random start state
     - ``min_resets``: random points in a shot, two seeds.
     - covered
   * - DCO
     - each cycle of a crossing
     - ``min_resets`` as for the datapath reset. Unit run ``dac_fifo_reset``: RESET[1] set on a core
       edge in each of 23 bins (0.87 ns) of the DCO period, which meets the read pointer update and
       its two core flops at every phase, and in a second sweep released in each bin, against the
       read side's release synchronizer. The checks are those of the datapath reset, with ``fifo_ready``
       low through the reset and one Gray bit per edge. The capture drop by RESET[1] is checked in
       ``dco_capture`` only, at one point.
     - covered
   * - MON_CLK
     - alone, mid-traffic
     - ``resets``: in a shot, ``mon_ready`` and ``shot_active`` low while held, and the lanes must fit
       an aborted shot. ``lms``: in a capture (dropped, no pass) and in a pass (nothing dropped).
     - covered
   * - MON_CLK
     - access right after
     - ``release_edge``: a trigger at 16 steps from the releasing edge to 11 core cycles after it is
       either accepted with light 0.65 us later or ignored without light, counted exactly once, and
       both outcomes occur. ``resets``: a trigger 90 ns after the releasing frame's last edge plays a
       shot.
     - covered
   * - MON_CLK
     - minimum length
     - ``min_resets``: one frame. ``test_mode``: MON_CLK stopped, ``mon_ready`` still low one
       MON_CLK edge after the bit clears.
     - covered
   * - MON_CLK
     - together
     - ``min_resets``: all three CSR resets, and with the chip reset. Unit runs ``csr_reset`` and
       ``csr_reset_seed2`` as for the datapath reset, with the MON_CLK reset beside the datapath
       reset, beside the DCO reset and in all three. ``mon_ready`` must be low two core edges after
       the bit is set, and a capture that the bit meets must be acknowledged within 86 ns with no
       port A write after the bit (60.9 ns at most in both seeds). Not run through the chip's pins.
     - covered
   * - MON_CLK
     - random start state
     - ``min_resets``: random points in a shot.
     - covered
   * - MON_CLK
     - each cycle of a crossing
     - ``lms``: one point inside a capture. Unit run ``monitor_reset``: RESET[2] set 0 to 7 core edges
       after the shot that flips the marker and arm toggles, 0 to 13 core edges over the acknowledge,
       and 0 to 5 core edges after a monitor FIFO write in two rounds. A capture that it meets must
       be acknowledged within 86 ns, dropped once and get no port A write after the reset. No shot
       from before the release may get a flagged entry, both FIFO sides must leave reset empty, the
       first entry after it must be the first pair taken, and the next shot must arm 512 words that
       start 2 (C + 1) samples after its flagged entry.
     - covered
   * - chip select
     - alone, mid-traffic
     - ``spi``: a write cut after 40 bits changes nothing, the next frame works.
     - covered
   * - chip select
     - access right after
     - ``spi``: chip select high 25 ns after the last edge and 25 ns before the next frame, writes
       then reads of five registers.
     - covered
   * - chip select
     - minimum length
     - ``spi``: as above, below the 50 ns that the specification asks.
     - covered
   * - chip select
     - together
     - ``spi``: a chip reset in the middle of a frame, then the first frame after it.
     - covered
   * - chip select
     - random start state
     - Unit run ``spi_csr``: 120 frames cut after a random rising edge (1 to 63) and a random time in
       that SCK period (0.5 ns steps, SCK high or low), with a write, read or unknown command and
       0 to 2 random frames before each. MISO must be 0 at once, and the write and read that follow
       the cut must work. A read cut at or after its 24th edge must be answered exactly once.
     - covered
   * - chip select
     - each cycle of a crossing
     - Unit run ``spi_csr``: chip select raised 1 to 61 ns after a write's last edge in 2 ns steps,
       over ``u_wr_sync``, ``wr_seen`` and the CSR request latch, then high for 50 ns. IDLE must hold
       the word 6 core cycles after the edge, the frame must give exactly one write pulse and the next
       frame must read it back. A read cut 1 to 61 ns after its 24th edge in 2 ns steps must be
       answered once, and the next read must return its register.
     - covered

Every check of the unit runs above is also seen failing on a planted fault, forced into the RTL
from the bench, in the runs ``dac_fifo_reset_break``, ``monitor_reset_break`` and ``spi_cs_break``
of ``make units``. Each bench holds every reset for one SPI frame at 20 MHz (3.2 us, 369 core
cycles) from the core edge that sets it, as the RESET register does, and draws its wait before each
step and the phase of the other clock from ``+seed=N``.

The write request flag on the core side (``wr_seen``) has no test that would catch it without its
reset. The same chip reset clears the held frame in the SCK domain and asserts the core reset, so a
stale flag could only replay the all-zero frame, a write of 0 to ID, which changes nothing. In the
functional mode the core clock's edges during the reset synchronizer's two cycles also load the flag
from its cleared synchronizer. ``reset_write`` sends whole frames while ``rst_n`` is low, once with
each value of the request toggle, and checks that no register took them and that nothing was written
at the release. It passes on the RTL and on a copy with the flag's reset removed.

Unit benches
============

``make units`` runs each bench and passes only when every run ends with its PASS line and every
``_break`` run fails with the messages of its planted faults.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Runs
     - Bench and what it checks
   * - ``datapath``, ``datapath_late``, ``datapath_gray``
     - ``tests/datapath_tb.sv``: wave player, linearizer, FIR and DAC FIFO against an in-bench model,
       the 12-cycle latency and the Gray pointers
   * - ``dac_fifo_reset``, ``dac_fifo_reset_break``
     - ``tests/dac_fifo_reset_tb.sv``: DAC FIFO behind ``clock_reset``, datapath and DCO resets
       stepped over the pointer crossings and the release
   * - ``spi_csr``, ``spi_csr_break``, ``spi_cs_break``
     - ``tests/spi_csr_tb.sv``: ``clock_reset``, SPI target and CSR, registers, the read handshake,
       the SCK release and chip select cut at random points and stepped over the held frame's crossing
   * - ``monitor``, ``monitor_break``
     - ``tests/monitor_tb.sv``: DDR capture, monitor FIFO, markers, capture handshake and port B
   * - ``monitor_reset``, ``monitor_reset_break``
     - ``tests/monitor_reset_tb.sv``: monitor behind ``clock_reset``, datapath and MON_CLK resets
       stepped over the capture handshake, the marker and arm toggles and the FIFO pointers
   * - ``bias_tracker``
     - ``tests/bias_tracker_tb.sv``: lock-in, divider and integrator against the reference vectors
   * - ``lms``, ``lms_break``, ``lms_busy_break``, ``lms_6``
     - ``tests/lms_tb.sv``: monitor and LMS engine, passes against the reference vectors at 8 and
       6 taps, the held arm delay. Six more passes each start a shot in one of the cycles from two
       before to three after the engine returns to idle, and none of these shots may arm. In every
       pass ``lms_busy`` must stay high from ``lms_commit`` until the FIR's commit pending is set
       two cycles later, and ``lms_busy_break``, on a copy of the engine without that hold, must
       fail at 0 and 1 cycle after idle.

ECO 1
=====

ECO 1's change to the RTL, the benches and the model is part of the sources from release 1.5 on,
and its runs below are in the bench list and ``make units``. The chip bench takes
``+light_record`` when the design starts the record from the light, which selects those
expectations. Without it the same bench runs on the release 1.2 RTL. The two make targets named
below belong to the ECO levels, which run at commit 2b23457.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - ``+test=spread +light_record``
     - Shots over 24 CORE_CLK phases and 48 MON_CLK phases against DCO. The ADC pins carry each
       sample's index, the record's first word is read over SPI, and the delay from sample 0 at the
       lane pins to the record's first sample must spread over at most the longer MON_CLK
       half-cycle plus one sample. Prints ``FIGURE light_spread_ns``.
   * - ``+test=spread +mon_duty=45 +light_record``
     - The same with MON_CLK at 45/55 duty (design review E5)
   * - ``+test=light_resets +light_record``
     - A CSR DCO reset between the arm and the light, DCO stopped for 80 us and restarted, a CSR
       MON reset while the MON side waits, and the first capture after each. Each check was seen
       failing on a fault planted with the bench built with ``BENCH_FAULTS`` (``+break_drop``,
       ``+break_timeout``, ``+break_stuck_ack``, ``+break_light_wait``).
   * - ``+test=lms,dco_capture +light_record``
     - The LMS passes with C = 0 and D = 2 from the new calibration, each matched to the reference
       model. This run checks the protocol, not convergence. Its table is not the inverse of the
       bench's raised-sine plant and the mean error is positive, so every pass raises all taps
       together. The reference model continued on the same set-up saturates every tap by pass 20.
   * - ``make eco-converge``
     - ``+test=lms_converge +light_record``, from ``eco/lms_converge.patch`` on a copy of the
       ECO's sources, since the ECO level's bench already holds twelve runs. An identity table, a
       PRBS shape and a linear plant with one pole at 0.2, which the taps 1280 and -256 undo.
       Sixty passes with C and D from the new calibration, each matched to the reference model.
       LMS_ERROR must fall at least 16 times and every tap must end within 16 codes of its
       expected value. ``CONVERGE_ARGS=+break_align=5`` puts D five samples off, and the run must
       then fail. The model's ``LmsConvergenceTest`` checks both cases on the same plant.
   * - ``make eco-spread-release``
     - The two spread runs on the release 1.2 RTL (27.9 ns)
   * - ``make units``
     - The unit benches, with ``monitor_sweep_c0``, ``monitor_sweep_c``,
       ``monitor_duty45``, ``monitor_duty55`` (the light flipped over a whole MON_CLK period) and
       ``light``, ``light_break`` (``tests/light_tb.sv``: the real DAC FIFO and monitor through each
       reset, each check seen failing on a planted fault)

The spread runs and ``light_resets`` are chained so that the bench keeps to twelve runs:
``+test=spread,light_resets``, ``+test=commit,test_mode`` and
``+test=bias,bank_write,lockin_repeat,windows_off``.

ECO 2
=====

ECO 2's change is part of the sources from release 1.5 on, and its runs are in the bench list,
``make units`` and the own checks of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - ``+test=resets,first_shot``
     - REVISION must read 2 and ID its unchanged value after the chip reset and after each of the
       datapath, DCO and MON_CLK resets, and after a write of all ones to REVISION.
       ``+break_revision=1`` flips bit 0 of every REVISION word as the bench receives it, and the
       run then fails with ``REVISION after chip reset reads 0x00000003, expected 0x00000002``.
   * - ``spi_csr`` (``make units``)
     - The unit bench reads 2 at 0x1A after a write of all ones, and 0 at the unlisted 0x1B and at
       0x401A, which shares REVISION's low bits.
   * - four-state reset (``make checks`` and ``make signoff``)
     - ``checks/xprop_tb.sv`` reads REVISION over SPI after the reset, on the RTL, the synthesized
       netlist and the routed database, and fails on any unknown bit.
   * - ``csr_reset``, ``csr_reset_seed2``, ``csr_reset_break``, ``csr_reset_one_hot``
     - ``tests/csr_reset_tb.sv`` (``make units``): the DAC FIFO and the monitor behind
       ``clock_reset`` with each pair of CSR resets and all three, from random start states over
       the FIFO crossings (see Reset matrix). The break run plants 25 faults and must print the
       message of each of the bench's 41 checks, and the one-hot run, a copy whose RESET bits act
       only while alone (``tests/cases/csr_reset_one_hot.sed``), must fail.

Release 1.5
===========

Each test below fails on release 1.4's RTL, and the unit runs also on a copy of the RTL with the
repair taken out (``eco/units3.mk``). The ``lms_busy`` rows are the exception: they were run only on
such a copy of the current RTL (``lms_busy_break`` in the Makefile), not on release 1.4's RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - ``+test=lockin_repeat`` (run ``bias,bank_write,lockin_repeat,windows_off``)
     - Loop open, dither on, an identity table and a flat shape at the idle level, PILOT H = 32 and
       A = 2,000, N = 4, W = 200, g = 0, behind a raised-sine modulator at quadrature (V_pi = 512
       codes, one pole at 0.3 a sample, 213 ns from the lane pads to the ADC). Twelve shots on
       bank 0, 26 to 35 us apart, with MON_CLK 100 ppm fast of DCO, so that the sampling phase
       sweeps about two MON_CLK cycles. LOCKIN_I of the first idle window, read after each shot,
       must stay within 1.25 times the change that a one-sample shift of the window makes, and t = 0
       must be the first monitor sample after the DCO edge that puts shot sample 0 on the lanes.
       Release 1.4's RTL reads 76,073 to 109,629 (36.1%) with t = 0 800 to 822 ns before the light
       at the ADC, release 1.5's 9,342 to 26,193 within the bound of 20,894, with t = 0 213 to
       223 ns before it.
   * - ``+test=lms`` (its end)
     - CONTROL = 0x03 and a shot, then RESET = 1 and RESET = 0 in two frames: STATUS[18:17] must
       still read bank 1 once ``fifo_ready`` is back, and all 27 readable registers and every tap
       must read as before (COUNTS, LMS_ERROR, LMS_PASSES and LOCKIN_P are non-zero beforehand).
   * - ``bias_tracker``, ``bias_marker_break``
     - Markers on the entry's second sample place t = 0 one sample later; the planted fault takes
       them as first-sample markers.
   * - ``bias_write``, ``bias_write_first``, ``bias_write_break``
     - Set points 0x8000, H = 255, N = 4, g = 0, bias on, steps of about +125 LSB. A BIAS write of 0
       swept from 3 cycles before to 31 cycles after a window's last sample is summed must read 0
       from that cycle on and 0 plus the step before it, with LOCKIN_I to LOCKIN_QUOT those of the
       window.
   * - ``bias_shot_fit``, ``bias_shot_fit_break``
     - The first window's place and kind for W + 2HN near 1,024 and at 131,072 (W = 1,022 and
       1,023 with H = N = 255).
   * - ``+test=windows_off`` (run ``bias,bank_write,lockin_repeat,windows_off``)
     - Identity table, a random shape in the head and tail of bank 0, PILOT H = 16 and A = 100,
       N = 4, W = 0, g = 0, SETPOINT_IDLE = 0, CONTROL = 0x01 and a little monitor noise. One
       shot, and 20 us later N = 0 during the idle windows. LOCKIN_P, read every 60 us for 360 us,
       must not change, nor in the 30 us after N = 4 is written back. The next shot's windows must
       lie on its own grid. A shot with CONTROL = 0x11 follows, then H = 0 during an idle window,
       and LOCKIN_P and BIAS must hold over 360 us. Without the repair LOCKIN_P changes 4 times
       after N = 0 and 6 times after H = 0, with BIAS reading -1, -190, -382, -638, -830, -1,022
       and -1,214.
   * - ``bias_windows_off``, ``bias_windows_off_break``
     - H = 16, N = 4, W = 0, bias on. N = 0, and in a second case H = 0, written 50 samples into an
       idle window and held for 9,000 samples with a marker near the end. No window may finish,
       load LOCKIN, step the integrator, set ``dark_window`` or start while either is 0, none in
       the 1,500 samples after both are non-zero again, and the next marker must start the shot
       window at t = 0. N from 4 to 6 and H from 16 to 24 within a window must let it run on with
       the new length. The copy without the abort finishes 1 window of 8,192 samples with N = 0
       (P 16,383,998) and 4 of 2,048 with H = 0 (I = -P, BIAS 12 to -241), and starts an idle
       window from the marker seen while N or H was 0.
   * - ``lms_rounding``, ``lms_rounding_6``, ``lms_rounding_break``
     - Passes at mu 12 to 15 whose sums have fractions above, at and below one half at the shift,
       of both signs, at 8 and 6 taps, against the specification's update.
   * - ``lms``, ``lms_6``, ``lms_busy_break``
     - Six passes, each with a shot started in one of the cycles from two before to three after the
       engine returns to idle. No such shot may arm, and in every pass ``lms_busy`` or commit
       pending must be set in each cycle from the engine's last cycle until commit pending. The
       copy with ``lms_busy`` taken from the engine's state alone arms at 0 and 1 cycle after idle
       and shows both clear in those two cycles of every pass.
   * - ``monitor``, ``monitor_break``
     - One flagged sample per flip of the light, the first after it on either edge, 21 flips
       across a MON_CLK release (the pending marker); the planted fault moves a flag to the other
       sample of its entry.
