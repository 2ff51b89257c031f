===========================
Dunstable-MDL design review
===========================

The plan was reviewed by reading, against the requirements, before design work began. The review
worked concrete cases through it at limits, errors and mode changes, and recomputed its budgets. No
flow or simulation was run for it. A second reading of the plan found six more cases. Every case but
one is settled in *Dunstable-MDL specification*, and the open one (S3) is listed there and fixed by
ECO 1, whose own review follows at the end. The last
column names the tests and runs that now cover each case, and says what is still missing. Chip bench
runs are ``tb/dunstable_tb.sv`` on the RTL with the named ``+test``, unit benches run under ``make
units`` and model tests under ``make model``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An LMS pass (about 3,100 cycles with 6 taps) writes one tap at a time while shots start
       every 10.24 us, so a shot start copies taps 0 to 2 new and 3 to 5 old. A host loading six
       taps in six frames (19.2 us) hits the same case.
     - serious
     - A commit flag on the shadow set, set by COMMIT or by the engine after a pass. The copy
       happens only when shot sample 0 enters the FIR with commit pending. Host shadow writes and
       commits are refused while ``lms_en`` or ``lms_busy`` is set or a commit is pending.
     - chip bench run ``+test=commit``; model tests ``test_commit_at_shot_sample_zero`` and
       ``test_commit_in_shot_waits_for_next``; unit bench ``tests/spi_csr_tb.sv`` (refusal with
       ``lms_en`` set and with a commit pending). Missing: no bench writes the shadow set while
       ``lms_busy`` is set and ``lms_en`` clear.
   * - R2
     - With the SCK domain held in reset while ``spi_cs_n`` was high, CS rising 25 ns after the last
       edge cleared the held frame while the core still sampled it, and the toggle's return looked
       like a second, all-zero frame. After an odd number of reads the next read returned stale
       data, and the first frame after a chip reset lost two bits.
     - serious
     - Chip select clears only the bit counter, the shift registers and MISO. The held frame, the
       toggles and their synchronizers take the chip reset alone, released on CORE_CLK while CS is
       high and timed as recovery against SCK.
     - chip bench runs ``+test=spi`` and ``+test=min_resets`` (chip reset across a write's
       crossing); unit bench ``tests/spi_csr_tb.sv``
   * - R3
     - A DCO-domain reset with 22 entries held cleared the read pointer while the pipeline, which
       does not stall, wrote six more entries. The read side then saw 46 entries in a 32-entry FIFO,
       the credit ended 28 samples high and unread entries were overwritten.
     - serious
     - The DAC FIFO is reset as one unit. The reset stops issue, drops samples at P12, clears the
       core side, and the credit returns only after the read side's release is synchronized back.
       The monitor FIFO follows the same rule.
     - chip bench runs ``+test=resets`` and ``+test=min_resets``, every lane sample of the next
       shot checked against the model. The CSR resets are stepped over three phases of the clocks,
       not over every cycle of a transfer.
   * - R4
     - The capture's done toggle and the engine's busy level crossed clocks in about 90 ns. A shot
       start in that window armed a new capture that wrote port A while the engine read port B. A
       MON_CLK reset during a capture flipped the done toggle, and a stopped MON_CLK gave a late
       done for unrelated light.
     - serious
     - Only the core arms, by request and acknowledge, when the engine is idle, no capture is
       outstanding and no commit is pending. An acknowledge later than the timeout drops the
       capture. A MON_CLK reset acknowledges at once without writing. A dropped capture still waits
       for its acknowledge before the next arm.
     - unit benches ``tests/monitor_tb.sv`` and ``tests/lms_tb.sv`` (its reset and drop cases at
       8 taps only); chip bench run ``+test=lms`` (a shot inside the acknowledge window, MON reset in
       a capture and in a pass, MON_CLK stopped in mid-capture)
   * - R5
     - With the pump off the mean power is a few LSB of ADC offset and I is noise, so the quotient
       is hundreds of times its working size and the integrator walks to its clamp.
     - serious
     - A window with P below F * 256 updates nothing and sets ``dark_window``. A window cut by a
       marker, or one that does not fit in the shot, is discarded.
     - chip bench run ``+test=bias`` (light off, then on); unit bench
       ``tests/bias_tracker_tb.sv``; model test ``test_dark_window_holds_bias``
   * - R6
     - A lane clock forwarded through an inverter leaves ahead of its data: the flop's clock to
       output is 0.57 ns (slow) and 0.26 ns (fast) against 0.13 and 0.07 ns for the inverter, so
       with the pads' rise-fall difference and 5% OCV rising data land +1.06 ns and +0.66 ns from
       the clock edge, against 0.6 ns.
     - serious
     - The lane clock is launched by a toggle register and a falling-edge copy in one XNOR, each
       data bit passes the same XNOR, all 13 pads are alike and driven alike, and the clock launch
       is set slightly late (0.05 ns, derived in the specification).
     - ``make -C flow pad-spread`` (placement estimate, passes at both corners); on the clock tree
       database it fails at slow on both lanes and at fast on lane B (run record *Clock trees and
       the lane spines*). Missing: a passing spread on the tree, and sign-off's lane port budget on
       the routed database. Chip bench run ``+test=lanes`` checks the edge order in RTL only.
   * - R7
     - Lane B's 13 outputs and three IO supply pairs take 1,520 um of the north side, and the east
       side needs 22 pads, so the die is at least 2,120 um. Registers grouped at the east end reach
       the farthest pad through about 1,450 um of wire, 0.33 ns later than the nearest.
     - serious
     - A 60 um strip free of macros along the north and east core edges holds each lane register
       under its pad, fed by a balanced DCO spine for each lane.
     - ``make -C flow check`` (strips, pad sides, a fence for each lane pad holding its register);
       ``make -C flow pad-spread`` (placement estimate); spines as in R6, which is still open
   * - R8
     - 628,970 um2 of macros and 600,000 um2 of cells over a 1.6 mm core less the keep-out give
       50.0%, not 52%.
     - minor
     - Start at 1,570 um with a 314 um keep-out (51.9%) and draw the outline again from the first
       synthesis.
     - ``make -C checks utilization``, 50.05% on the placed database of the 1,651.86 um core (run
       record *First runs of the project checks*). Missing: the check on the final database.
   * - R9
     - An SPI write to the armed bank and the shot's first read reach the single port in one cycle,
       and one of them is lost without a flag.
     - minor
     - The shot wins and the write is refused with ``access_refused``.
     - unit bench ``tests/datapath_tb.sv`` (a write in the cycle its shot starts); chip bench run
       ``+test=bank_write`` (the trigger swept across the write, both outcomes seen)
   * - R10
     - With s = 60,000 and a scaled monitor of 2,000, e = 58,000 wraps to -7,536 in 16 bits and the
       update goes the wrong way.
     - minor
     - The error saturates to 16 bits. The drive operand is ``x >> 1`` as a non-negative signed
       number (see S2, which replaced the offset first proposed).
     - model test ``test_full_scale_error_saturates``; unit bench ``tests/lms_tb.sv`` (full-scale
       case at 8 taps only); chip bench run ``+test=lms`` (full-scale pass at 6 taps)
   * - R11
     - Read literally, the credit subtracted entries as single samples, which lets 54 entries be
       outstanding in a 32-entry FIFO.
     - minor
     - The credit counts samples: 64 at the start, 2 less per pair issued, 2 more per entry seen
       read.
     - chip bench run ``+test=workload`` (``drive_msps`` 100.0, no underrun); unit bench
       ``tests/datapath_tb.sv`` (DCO stopped until the credit runs out)
   * - R12
     - With CS high in shift, the SCK-domain flops were held at 0 and their chain shifted out zeros.
       The CSR resets could also fire during shift.
     - minor
     - The chip-select clear and the CSR resets are masked by ``test_mode``.
     - ``make -C checks scan-shift`` on the placed database, seen failing with the chip-select clear
       put back; unit bench ``tests/spi_csr_tb.sv`` (test mode masks). Shift timing and capture
       cycles are not simulated.

The review also checked these and found them sound: the table bubble at P3, the credit round trip,
the SRAM read budget, SRAM input hold, the 12-cycle latency, SPI timing and read turnaround,
CORE_CLK insertion, static IR drop, the cell estimate, the lane clock's rising edge in mid-eye, the
SRAM tie-offs, falling-edge registers first in their chains, lockup latches and clock gates held
open by ``scan_en``.

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Case
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - S1
     - The bias integrator had no set point. For a shaped pulse the lock-in quotient at the right
       bias is not zero, and it depends on the shape and on where the window falls, so the loop
       pulled the bias away from its correct value.
     - serious
     - Fixed. Each bank has its own set point (SETPOINT0 to SETPOINT3) and idle windows have
       SETPOINT_IDLE. The shot window is aligned to the shot marker at offset W, and idle windows
       follow from 1024 + W.
     - model tests ``test_setpoint_holds_correct_bias``, ``test_setpoint_pulls_bias_back`` and
       ``test_without_setpoint_bias_drifts``; unit bench ``tests/bias_tracker_tb.sv``; chip bench
       run ``+test=bias``
   * - S2
     - The LMS correlated the error with x offset to signed, while the FIR multiplies unsigned x, so
       the gradient belonged to a different filter and the taps converged to the wrong values.
     - serious
     - Fixed. One number format: the LMS uses ``x >> 1``, non-negative, as its signed 16-bit
       operand.
     - model test ``test_flat_section_below_mid_scale_raises_taps``; unit bench
       ``tests/lms_tb.sv``; chip bench run ``+test=lms``
   * - S3
     - The monitor record's start moves against the light by the arm's core edge (8.7 ns) and the
       arm's MON_CLK synchronizer (20 ns), so the light-to-record delay spreads over about 28.7 ns,
       not the one cycle first stated. The measured response is averaged with a gain of 0.92 at
       10 MHz and 0.59 at 25 MHz. A smaller LMS step only averages towards the same gain.
     - minor
     - Open in release 1.2, whose specification (section Alignment limit) now gives the measured
       spread and gains. Fixed by ECO 1 (release 1.3), which ties the record to the light (E1 to
       E6 below).
     - chip bench run ``+test=spread`` on the release 1.2 RTL measured 27.9 ns. Chip bench run
       ``+test=lms`` accepts the result of every plausible record start.
   * - S4
     - A DCO-domain reset sent the DAC a runt lane clock edge, because the lane clock registers took
       that reset asynchronously in the middle of a phase.
     - serious
     - Fixed. The lane clock and data registers are kept out of the CSR resets. The idle code 0x800
       is loaded on DCO edges, and the chip reset reaches these registers synchronously.
     - chip bench runs ``+test=lanes``, ``+test=resets`` and ``+test=min_resets`` (lane clock
       period and idle code through each reset); ``make -C checks xprop`` (lane clocks run and
       data read 0x800 after a 100 ns chip reset, RTL and netlists)
   * - S5
     - A DCO or core datapath reset left a capture outstanding. The MON side went on writing and
       acknowledged, and the engine could adapt on a record whose drive half had been cleared.
     - serious
     - Fixed. Each of the three CSR resets and the datapath reset drops the capture on both sides,
       no pass runs on it, and the next arm waits for the MON side's acknowledge.
     - unit bench ``tests/monitor_tb.sv`` (MON and datapath resets in a capture); chip bench run
       ``+test=lms`` (MON reset in a capture). Missing: a DCO-domain reset during a capture.
   * - S6
     - A trigger soon after a reset gave light early, by up to about 0.4 us, because the first shot
       passed an almost empty DAC FIFO.
     - serious
     - Fixed. The DCO side reads nothing until the FIFO is full, triggers are ignored and counted
       until then, and STATUS shows ``fifo_ready``.
     - chip bench runs ``+test=resets`` and ``+test=min_resets`` (a trigger right after each
       reset is ignored and counted); unit bench ``tests/datapath_tb.sv`` (trigger before
       ``fifo_ready``). Missing: the first shot's trigger-to-light delay is not measured.

ECO 1 review
============

ECO 1 ties the monitor record to the light (*Dunstable-MDL specification*, section ECO 1: record
tied to the light). Its plan was reviewed by reading, against the released specification and RTL,
before the change was made. Unit benches run under ``make eco-units`` on the patched copy, and
the chip bench runs are those of the patched bench under ``make eco-function``.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - With an arm 3 ns into a cycle and C = 0 the falling synchronizer is first, but when the
       record starts the pair registers hold R(2) and F(2), while the wanted first word is
       {R(2), F(1)}. The only such word on hand starts 10 ns late, and the spread grows to 30 ns.
     - serious
     - Fixed. ``fall_prev_q`` keeps the falling sample before the pair registers' one, and a
       falling-first record is built from it and waits one cycle more.
     - unit bench ``tests/monitor_tb.sv`` with ``+sweep=1`` and ``+sweep=2``: the light flipped
       every 0.5 ns over a period and within 1 ps of both edges, C = 0 to 5 and 1,023, each
       record's first word checked against the flip (first sample 20.001 to 29.999 ns after the
       flip at C = 0, spread 9.998 ns)
   * - E2
     - The arm moves against the light by one core period, so halving the MON_CLK term alone
       leaves about 18.7 ns of spread. Release 1.2's own spread is about 28.7 ns, not 20 ns.
     - serious
     - Fixed. The DCO side flips a light toggle on every shot's sample 0 pair, and the MON side
       starts the C wait from the first synchronizer of either edge that sees it after the arm.
       The release 1.2 specification now states its measured spread.
     - chip bench run ``+test=spread +light_record``, 24 CORE_CLK and 48 MON_CLK phases against DCO:
       9.6 ns on the ECO, 27.9 ns on the release 1.2 RTL
   * - E3
     - A new flop first in a chain changes the scan-in pad's net, or lets a synchronizer's first
       stage drive the chain.
     - minor
     - Fixed. New flops join runs of their own tree and edge after a chain's first flop, and a
       new synchronizer's first stage stands just ahead of its second.
     - scan shift through every chain on the ECO netlist (``make eco-own``); the sign-off's
       crossings check on the ECO database
   * - E4
     - D steps in 10 ns and the mean delay moves by about 5 ns, so a plant calibrated before the
       ECO is left half a sample off.
     - minor
     - Fixed in the specification and the interface document: C and D are calibrated again, and up
       to half a sample remains.
     - chip bench run ``+test=lms,dco_capture +light_record`` with C = 0 and D = 2 from the new
       calibration (D = 64 in release 1.2): every pass matches the reference model with the record
       24.4 ns after the light. That run's table is not the plant's inverse, so it shows no
       convergence on either RTL. ``make eco-converge`` runs ``+test=lms_converge +light_record``
       on a linear plant: LMS_ERROR 33 times lower over sixty passes, taps within 7 codes of the
       inverse, and the run fails with D five samples off. Open: the residual itself is not run
       on RTL. The model's estimate (``eco/lms_residual.py``) for a white drive gives no
       convergence at half a sample.
   * - E5
     - The half-cycle is not 10 ns: the falling and rising branches reach their registers up to
       about 0.3 ns apart at slow, and the ADC clock has its own duty-cycle error.
     - minor
     - Fixed in the specification: the limit is the longer half-cycle at the registers.
     - chip bench run ``+test=spread +mon_duty=45 +light_record`` (10.6 ns at 45/55); unit bench runs at 45/55 and
       55/45 duty (spread 10.998 ns against 11 ns)
   * - E6
     - Twelve more MON_CLK flops add tree leaves, scan positions and hold paths into port A of the
       monitor memory, whose hold requirement is about 1.0 ns at slow.
     - minor
     - Fixed. The registers stand beside the pair registers, and their hold is repaired with the
       memory pins' margin of the release's ECO.
     - the ECO level's sign-off run (hold at every corner in both modes, clocks); clock report on
       the ECO database
   * - Resets
     - A DCO-domain reset between the arm and the light, a stopped DCO and a MON_CLK reset while
       the MON side waits could leave an arm waiting for a light that never comes.
     - serious
     - The toggle flips on every shot, so the MON side completes on the next shot's light, and the
       core's drop and timeout rules are unchanged (specification, section ECO 1).
     - unit bench ``tests/light_tb.sv`` (real DAC FIFO and monitor: DCO reset between arm and
       light, DCO stopped and restarted, MON_CLK reset in the wait, the first capture after each,
       each seen failing on a planted fault); ``tests/monitor_reset_tb.sv`` (resets stepped over
       the wait); chip bench run ``+test=light_resets +light_record`` (each stage seen failing on a
       fault planted with the bench built with ``BENCH_FAULTS``)

Three mutants of the patched monitor survive the unit benches, and each was judged equivalent by
reading. The rising synchronizer's term in the light event is redundant, since the falling one
always samples later. The light synchronizers on the MON_CLK reset instead of the chip reset cannot
differ, since no arm reaches the wait before they settle. A reference copy that follows the toggle
in every state behaves as the patched RTL does.

ECO 2 review
============

ECO 2 adds the REVISION register and eight groups of spare cells (*Dunstable-MDL specification*,
section ECO 2: revision register and spare cells). Its plan was reviewed by reading, against the
released specification, checks and ECO scripts, before the change was made. Unit benches run under
``make eco2-units`` on the patched copy, the chip bench runs are those of the patched bench under
``make eco2-function``, and the own checks on the ECO 2 database run under ``make eco2-own``.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The scan check collects every scan flop and fails on one that no chain reaches, so the
       eight spare flops fail it.
     - serious
     - Fixed. A ``spare_*`` flop outside the chains passes only while its clock, data, scan data
       and scan enable come from a tie-low, its reset from a tie-high, and its outputs drive
       nothing.
     - scan shift through every chain on the ECO 2 netlist (``make eco2-own``), and its bad input
       ``tests/cases/scan_spare_loaded.py`` (a spare flop's output on a gate input), which fails
       with ``spare flop ... outside the chains: Q drives``
   * - F2
     - DCO skew has 6 ps of room on the ECO 1 database, and a spare group with its tie nets among
       the DCO leaves could add 6 to 14 ps to a leaf.
     - serious
     - Fixed. Every group, not only the DCO one, stands 60 um or more from every cell on a DCO
       clock net and every lane spine cell, which the placement script checks. The clock report
       runs on the ECO 2 extraction, and the integration notes ask for the skew to be read again
       after a fix that uses a DCO or MON_CLK spare flop.
     - ``eco/spares.py`` and the spare table (``make -C eco -f eco2.mk spare-table``), which fails
       on a group nearer than 60 um; the clock report on the ECO 2 extraction
   * - F3
     - The release run in series would take about 5 h 50 min, past the six hours a session has
       to land in once the convergence run is added.
     - serious
     - Fixed. ``make signoff`` runs its steps side by side (``make -j8``), the router on cores 7
       to 14 and the sign-off runs and own checks on cores 0 to 6, and the sign-off runs take
       turns.
     - the release 1.4 run's record, with its start and end times
   * - F4
     - The room under the utilization band was counted from a rounded 52.43%, and the cone copy
       of the read multiplexer alone took about 1,000 um2 of the 1,880 um2 left.
     - serious
     - Fixed. The utilization check prints four decimals. The revision word joins the read answer
       in the SPI slave, beside the read register, so that the ECO copies 36 gates instead of the
       multiplexer's 302. ECO 2 made without spares reads 52.4433%, and with the eight groups
       52.4900%.
     - the utilization check on the ECO 2 database (``make eco2-own``)
   * - F5
     - REVISION reads 0 on both release 1.2 and release 1.3, and a host that applies release
       1.2's calibration of C to ECO 1 silicon starts the record about 600 ns late.
     - serious
     - Fixed by the release plan. Release 1.4 replaces release 1.3 at chip assembly, and no
       release 1.3 die is made.
     - the README and the integration notes
   * - F6
     - The chip bench holds its twelve runs, and the four-state bench never drives SPI.
     - minor
     - Fixed. REVISION and ID are read inside an existing run, and the four-state bench reads
       REVISION over SPI.
     - chip bench runs (``make eco2-function``), their planted wrong value, and the four-state
       runs on the ECO 2 RTL, netlist and routed database
   * - F7
     - Synthesis drops the unused tie of each pair, the cone copy brings in only the tie that a
       register reads, and the repair clears dont_touch when it ends.
     - minor
     - Fixed. Both ties carry ``keep``, a stage of its own places every pair before the cone copy,
       and the spares take dont_touch after the last repair round.
     - the ECO 2 stages' reports (``eco2_0_ties.txt``, ``eco2_5_spares.txt``) and the spare table
   * - F8
     - A fourth function part as long as ECO 1's would take CI past its 20 minutes.
     - minor
     - Fixed. Every level gets the lock, design and bench checks in CI, and coverage and mutants
       run on the release RTL and on ECO 2's, which holds ECO 1's.
     - ``make test``
   * - F9
     - Found while the ECO was made. The cone copy compares each register input of the two
       netlists on 256 random words, and the revision bits reach the read answer only at one
       address behind a 16-bit decode, which random words almost never hit. It saw no change, and
       the first trial copied nothing.
     - serious
     - Fixed for ECO 2. ``eco/encoded2.txt`` names the revision ties, so every register input that
       reads them is copied. The comparison itself is unchanged, so a later ECO whose change shows
       only at rare inputs must list its new cells there too.
     - the sign-off's equivalence check, which proves the ECO 2 netlist equal to the synthesized
       one; the chip bench's REVISION reads on the final netlist (gate-level run)

Release 1.5 review
==================

Release 1.5 repairs faults of release 1.4 and is laid out anew from the whole RTL
(*Dunstable-MDL specification*, section Release 1.5: lock-in tied to the light). The cases below
were found in those faults, in the width review that they called for, and while the repair was
planned and laid out. The ECO reviews above name the ECO levels' make targets, which run at commit
2b23457; from release 1.5 on the same benches run under ``make units`` and ``make function``.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The lock-in's t = 0 came from the shot start crossing into MON_CLK, so it moved against the
       light by the crossing (one MON_CLK cycle) and by the shot start's place against the DCO
       edges that drain the FIFO. LOCKIN_I of one idle window took two levels 36% apart from shot
       to shot, and a set point measured once per shape did not hold.
     - serious
     - Fixed. The shot marker is the light toggle, taken by ECO 1's rising- and falling-edge
       synchronizers, and t = 0 is the first sample after its flip, flagged on the entry's first
       or second sample. A host calibrated on release 1.4 measures W and the set points again.
     - chip bench ``+test=lockin_repeat`` (12 shots with MON_CLK 100 ppm fast, LOCKIN_I within
       1.25 times a one-sample shift of its window, t = 0 the first sample after the light;
       fails on release 1.4's RTL); ``bias_tracker`` with second-sample markers and its planted
       fault ``bias_marker_break``; the monitor benches' marker check per flip of the light and
       its planted fault
   * - G2
     - A BIAS write during a window's division cleared only the last three stages of its step,
       so the step was added to the written value.
     - minor
     - Fixed. The step of a window whose last sample has been summed is discarded by a write at
       any point until it reaches the integrator.
     - unit runs ``bias_write`` and ``bias_write_first`` (writes swept from 3 cycles before to 31
       after the last sample), and ``bias_write_break`` on a copy without the repair
   * - G3
     - The LMS rounding constant's shift amount was 5 bits wide, so for mu 13 to 15 it wrapped and
       the update was floored.
     - minor
     - Fixed. The shift amount is 6 bits. No other operand or shift amount of the RTL can overflow
       for legal register values (width review of every sum, product and shift), apart from G4.
     - unit runs ``lms_rounding`` and ``lms_rounding_6`` (mu 12 to 15, fractions above, at and below
       one half, both signs), and ``lms_rounding_break``, which must fail at mu 13 to 15 only
   * - G4
     - Found by the width review. The shot window's fit test summed W + 2HN in 17 bits, which
       wraps for W >= 1022 with H = N = 255, so a window that does not fit ran in the shot.
     - minor
     - Fixed. The sum has 18 bits.
     - unit run ``bias_shot_fit``, and ``bias_shot_fit_break`` on a copy with the 17-bit sum
   * - G5
     - The datapath reset cleared STATUS[18:17], the bank of the last shot.
     - minor
     - Fixed. The bank register is cleared by the chip reset only. Across the datapath reset no
       other readable register or coefficient changes.
     - chip bench ``+test=lms`` (all 27 readable registers and every tap before and after RESET[0],
       fails on release 1.4's RTL)
   * - G6
     - The repairs as an ECO on release 1.4's database do not fit under the utilization band:
       ECO 2 left 274 um2, and the cone copy of the LMS rounding alone is about 356 gates (a
       count of the netlists' cones, estimate).
     - serious
     - Release 1.5 is a new layout of the whole RTL on release 1.2's floorplan, which also drops
       ECO 1's copied cones. The ECO stages stay in ``eco/`` at commit 2b23457.
     - the utilization check on the routed database
   * - G7
     - Found while the ECO was planned. The cone comparison on 256 random words (F9) sees only 5
       of the 42 rounded_q inputs of G3 as changed, since the others differ only through long
       carries.
     - serious
     - No ECO is made, so no cone is copied. A later ECO whose change shows only at rare inputs
       must list its endpoints, as F9 says.
     - the sign-off's equivalence check, for any later ECO
   * - G8
     - In a whole flow the tie repair replaces every tie cell with one per load and drops the
       idle cell of each revision pair, which a metal-only change needs.
     - serious
     - Fixed. The revision pairs are dont_touch through the tie repair, and after the trees the
       idle cell of each pair moves beside the other (``flow/tie_pairs.py``).
     - the stage report ``4_4_ties.txt``, the four-state REVISION read, the spare table
   * - G9
     - On the new layout the MON_CLK tree reaches the ADC capture registers later, and ``mon_d``
       missed hold at slow by 48 ps after routing. The global-route hold repair does not count
       these endpoints, and the ECO holds every pad net.
     - serious
     - Fixed. Each ``mon_d`` bit passes one delay cell in its pad's fence, which moves the sampling
       point towards the middle of the ADC's window (``flow/adc_delay.tcl``).
     - sign-off slack; ``t_MSU`` and ``t_MH`` in the data sheet
   * - G10
     - Writing N = 0 or H = 0 did not stop the idle windows. An idle window that ends starts the next
       one without looking at ``windows_on_q``, and nothing cut the window under way. With N = 0 a
       window counted 256 periods (``bias_periods - 1`` wraps), with H = 0 every sample took the
       negative sign in periods of 512 samples, so LOCKIN kept changing and, with ``bias_en``, each
       window moved BIAS by -64 (g = 0, set point 0) until it clamped.
     - serious
     - Fixed. A cleared ``windows_on_q`` aborts the window as a MON_CLK reset does, so the window
       under way is discarded and none starts before the first marker after N and H are both
       non-zero.
     - unit runs ``bias_windows_off`` and ``bias_windows_off_break`` on a copy without the abort;
       chip bench ``+test=windows_off`` (LOCKIN_P and BIAS read for 360 us after each write, fails
       on the RTL before the repair)
   * - G11
     - On the first layout the light toggle's falling synchronizer hung on the MON_CLK tree behind
       an inverter, 0.84 ns after the ADC's falling-edge registers, against the 0.5 ns skew limit.
     - serious
     - Fixed. The tree step puts every falling-edge MON_CLK register on the ADC falling branch, and
       balances the synchronizer's tap on its own after the trunk.
     - own clock report on the routed database: MON_CLK fall skew 0.182 ns at slow (release 1.5 run)
   * - G12
     - On the first layout a scan lockup latch behind a lane register sat on the lane's feed net,
       since the lane trunk was full, and closed 0.46 ns before the DCO median: DCO skew 0.660 ns.
     - serious
     - Fixed. Latches behind lane registers hang on a latch trunk beside the lane's trunk, with a
       tap each, and the lane taps drive lane registers only.
     - own clock report: DCO skew 0.433 ns at slow (release 1.5 run)
   * - G13
     - A hold cell at a wave memory's data pin ended a 281 um Metal2 run (antenna ratio 529
       against 200), and the router joined every diode beside it on Metal3, so three antenna rounds
       left it.
     - serious
     - Fixed. A gate that the antenna rounds leave in violation gets an ``sg13g2_buf_8`` in front,
       whose input gate is 6.6 times the delay cell's, and its nets are routed again.
     - sign-off antenna check (release 1.5 run)
   * - G14
     - The ECO timed only the functional mode, so scan-shift hold between trees missed by 0.039 ns
       at slow after routing (``held_rdata[7]`` to ``tx_shift[7]``).
     - serious
     - Fixed. A fourth ECO pass reads the shift constraints alone and mends hold with a 0.06 ns
       margin.
     - sign-off slack, mode ``shift`` (release 1.5 run)
   * - G15
     - The lane trim routed one choice a round, and the routing moved it by up to 15 ps from its
       prediction, so the first layout kept lane B at -0.0125 ns.
     - serious
     - Fixed. Each round routes up to three candidates side by side and keeps the best measured.
     - sign-off slack, ``output_setup`` and ``output_hold`` (release 1.5 run)
   * - G16
     - The mends and the new layout's trees and repairs added about 3,500 um2 of cells over the
       first pass, and the routed chip reads 52.5909% against the band's 52.5%.
     - serious
     - Fixed. The tree's leaf clusters are driven by ``sg13g2_buf_8`` (``CTS_LEAF_BUFFER``), where
       the builder had taken ``sg13g2_buf_16`` for all 787 leaves.
     - own utilization check on the routed database: 51.8213% (release 1.5 run)
   * - G17
     - ``lms_busy`` was the engine's state alone, and the engine went idle on the edge that
       registered ``lms_commit``. The FIR sets commit pending two cycles later, so for two cycles
       neither was set: a shot starting then armed a capture and also copied the pass's set, and
       with ``lms_en`` clear a host shadow write or COMMIT was served and joined the engine's commit.
     - serious
     - Fixed. ``lms_busy`` also covers ``lms_commit`` and the cycle after it, so it falls on the
       edge that sets commit pending.
     - unit run ``lms`` (a shot in each cycle from two before to three after the engine's return to
       idle, and ``lms_busy`` or commit pending in every cycle of each pass's commit gap), and
       ``lms_busy_break`` on a copy without the hold, which must fail at 0 and 1 cycle after idle
   * - G18
     - The ADC delay cells and the spare cells were set dont_touch before any ``global_connect``,
       which passes dont_touch cells by, so their 216 supply pins stayed on no net and the IR
       check could not count their current.
     - serious
     - Fixed. ``flow/adc_delay.tcl`` and ``eco/spares.py`` connect the new cells' supplies before
       they hold them.
     - sign-off grid and IR checks: every supply pin on its net, IR drop 0.065% at worst (release
       1.5 run)
   * - G19
     - An SCK leaf buffer stood beside its parent, 400 um from the five registers it drove, and
       their clock pins saw 165 ps of slew at typical against 150 ps.
     - serious
     - Fixed. The repair after the tree moves a leaf buffer that drives only registers, and stands
       further than ``CTS_BUFFER_DISTANCE`` from their centre, to that centre.
     - sign-off clock slew check: 78.1 ps at typical at worst (release 1.5 run)
   * - G20
     - The ECO's second pass rerouted the wire to a wave memory's write enable after that pass had
       buffered the memory inputs, and the hold pass did not look again: 0.69 ns of slew at slow
       against the macro pin's 0.595 ns.
     - serious
     - Fixed. Every ECO pass buffers memory inputs over the bound, and again after its hold repair.
     - sign-off electrical check: no pin over at any corner (release 1.5 run)
   * - G21
     - Brought 0.3 ns ahead of its registers at the tree step, the monitor memory's read clock stood
       0.19 to 0.34 ns behind them once routed, since the tree step's estimate of the registers'
       arrival and of each balance buffer (0.1 ns, 0.07 to 0.14 ns once routed) is coarse. With
       ``sg13g2_buf_8`` leaves the read into ``mon_word`` missed setup at slow by 44 ps.
     - serious
     - Met on this layout, not mended at the cause. The setting stays at 0.3 ns
       (``CTS_SRAM_EARLY``): a development run at 0.8 put the SRAM clocks 0.6 to 0.8 ns ahead of
       the registers once routed, and CORE_CLK skew read 0.979 ns against 0.6. On the third
       pass's tree the read clock took one balance buffer fewer than on the trial that missed, and
       the read had +0.144 ns at slow after the ECO. On the release run's tree the seven SRAM clock
       pins stand at 2.392 to 2.566 ns at slow among registers at 2.488 to 2.839 ns. A new tree
       must be read again.
     - sign-off slack, setup at slow: +0.132 ns at worst, the monitor memory's read into
       ``mon_word[3]`` (release 1.5 run)
   * - G22
     - The core ring's VDD and VSS rails, each 10 um wide, stood 4 um apart. On TopMetal2, the south
       and north sides, where they run side by side over 1,729.6 um, that breaks the kit's 5 um
       space beside a line wider than 5 um over a parallel run of more than 50 um (TM2.bR, *SG13G2
       layout rules*, section 5.25 TopMetal2), at (1082.88, 216.14) and (1082.88, 1949.80) um. The
       sign-off's DRC passed: the kit's deck writes the rule as a separation of TopMetal2 from its
       own wide part, in which the copy of the neighbouring rail shields it, and run on its own
       TopMetal2 table it reports no marker even for two 10 um rails 4 um apart.
     - serious
     - Fixed. The rails are 5 um apart on both layers (``flow/pdn.tcl``), so the ring takes 35 um
       outside the core. An own check on the streamed chip (``checks/tm2_wide_space.drc``, in ``make
       signoff``) measures the rule with the separation made transparent; it fails on two 10 um
       rails 4 um apart (``tests/cases/tm2_wide_space.py``, in the CI selftest).
     - own check ``make -C checks tm2-space``: no marker among 3,057 TopMetal2 shapes, 189 of them
       wider than 5 um (release 1.5 run's GDS)
