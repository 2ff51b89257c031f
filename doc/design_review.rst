===========================
Dunstable-MDL design review
===========================

The plan was reviewed by reading, against the requirements, before design work began. The review
worked concrete cases through it at limits, errors and mode changes, and recomputed its budgets. No
flow or simulation was run for it. A second reading of the plan found six more cases. Every case but
one is settled in *Dunstable-MDL specification*, and the open one (S3) is listed there. The last
column names the test or run that covers the case and says "pending" until that test has landed.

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
     - An LMS pass (about 4,200 cycles with 8 taps) writes one tap at a time while shots start every
       10.24 us, so a shot start copies taps 0 to 2 new and 3 to 7 old. A host loading eight taps in
       four frames (12.8 us) hits the same case.
     - serious
     - A commit flag on the shadow set, set by COMMIT or by the engine after a pass. The copy
       happens only when shot sample 0 enters the FIR with commit pending. Host shadow writes and
       commits are refused while ``lms_en`` is set or a commit is pending.
     - chip testbench, commits during back-to-back shots with taps loaded across a shot start
       (pending)
   * - R2
     - With the SCK domain held in reset while ``spi_cs_n`` was high, CS rising 25 ns after the last
       edge cleared the held frame while the core still sampled it, and the toggle's return looked
       like a second, all-zero frame. After an odd number of reads the next read returned stale
       data, and the first frame after a chip reset lost two bits.
     - serious
     - Chip select clears only the bit counter, the shift registers and MISO. The held frame, the
       toggles and their synchronizers take the chip reset alone, released on CORE_CLK while CS is
       high and timed as recovery against SCK.
     - chip testbench, CS at the earliest time after writes and reads, an odd number of reads, the
       first frame after reset (pending)
   * - R3
     - A DCO-domain reset with 22 entries held cleared the read pointer while the pipeline, which
       does not stall, wrote six more entries. The read side then saw 46 entries in a 32-entry FIFO,
       the credit ended 28 samples high and unread entries were overwritten.
     - serious
     - The DAC FIFO is reset as one unit. The reset stops issue, drops samples at P12, clears the
       core side, and the credit returns only after the read side's release is synchronized back.
       The monitor FIFO follows the same rule.
     - chip testbench, each reset alone in mid-traffic and at each cycle of a transfer, next shot
       checked sample by sample (pending)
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
     - monitor and LMS unit benches, chip testbench with a trigger period inside that window, a
       MON_CLK reset during a capture and during a pass, MON_CLK stopped in mid-capture (pending)
   * - R5
     - With the pump off the mean power is a few LSB of ADC offset and I is noise, so the quotient
       is hundreds of times its working size and the integrator walks to its clamp.
     - serious
     - A window with P below F * 256 updates nothing and sets ``dark_window``. A window cut by a
       marker, or one that does not fit in the shot, is discarded.
     - chip testbench with the plant's light off and then on (pending)
   * - R6
     - A lane clock forwarded through an inverter leaves ahead of its data: the flop's clock to
       output is 0.57 ns (slow) and 0.26 ns (fast) against 0.13 and 0.07 ns for the inverter, so
       with the pads' rise-fall difference and 5% OCV rising data land +1.06 ns and +0.66 ns from
       the clock edge, against 0.6 ns.
     - serious
     - The lane clock is launched by a toggle register and a falling-edge copy in one XNOR, each
       data bit passes the same XNOR, all 13 pads are alike and driven alike, and the clock launch
       is set slightly late (0.05 ns, derived in the specification).
     - pad-spread script at slow and fast from the first placement on, sign-off port budget on both
       lanes (pending)
   * - R7
     - Lane B's 13 outputs and three IO supply pairs take 1,520 um of the north side, and the east
       side needs 22 pads, so the die is at least 2,120 um. Registers grouped at the east end reach
       the farthest pad through about 1,450 um of wire, 0.33 ns later than the nearest.
     - serious
     - A 60 um strip free of macros along the north and east core edges holds each lane register
       under its pad, fed by a balanced DCO spine for each lane.
     - floorplan check in CI (strip, pin sides), pad-spread script (pending)
   * - R8
     - 628,970 um2 of macros and 600,000 um2 of cells over a 1.6 mm core less the keep-out give
       50.0%, not 52%.
     - minor
     - Start at 1,570 um with a 314 um keep-out (51.9%) and draw the outline again from the first
       synthesis.
     - utilization check on the final database (pending)
   * - R9
     - An SPI write to the armed bank and the shot's first read reach the single port in one cycle,
       and one of them is lost without a flag.
     - minor
     - The shot wins and the write is refused with ``access_refused``.
     - datapath unit bench and chip testbench, a write to the armed bank in the trigger's cycle
       (pending)
   * - R10
     - With s = 60,000 and a scaled monitor of 2,000, e = 58,000 wraps to -7,536 in 16 bits and the
       update goes the wrong way.
     - minor
     - The error saturates to 16 bits. The drive operand is ``x >> 1`` as a non-negative signed
       number (see S2, which replaced the offset first proposed).
     - model test at full-scale error, LMS unit bench, chip testbench LMS run (pending)
   * - R11
     - Read literally, the credit subtracted entries as single samples, which lets 54 entries be
       outstanding in a 32-entry FIFO.
     - minor
     - The credit counts samples: 64 at the start, 2 less per pair issued, 2 more per entry seen
       read.
     - sustained workload (no late sample, ``drive_msps`` at 100.0), FIFO-full case in the datapath
       unit bench (pending)
   * - R12
     - With CS high in shift, the SCK-domain flops were held at 0 and their chain shifted out zeros.
       The CSR resets could also fire during shift.
     - minor
     - The chip-select clear and the CSR resets are masked by ``test_mode``.
     - scan shift simulation through every chain (pending)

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
     - model tests of a held and a restored bias, chip testbench bias run (pending)
   * - S2
     - The LMS correlated the error with x offset to signed, while the FIR multiplies unsigned x, so
       the gradient belonged to a different filter and the taps converged to the wrong values.
     - serious
     - Fixed. One number format: the LMS uses ``x >> 1``, non-negative, as its signed 16-bit
       operand.
     - model test of a flat section below mid-scale, LMS unit bench (pending)
   * - S3
     - The monitor record's start is uncertain by one MON_CLK cycle, which averages the measured
       response with a gain of 0.64 at 25 MHz (0 at the Nyquist rate). A smaller LMS step only
       averages towards the same gain.
     - minor
     - Open, no fix in this release. The LMS converges to a biased solution for components near the
       Nyquist rate, so a host should low-pass its target shapes.
     - none, listed in the specification, section Alignment limit
   * - S4
     - A DCO-domain reset sent the DAC a runt lane clock edge, because the lane clock registers took
       that reset asynchronously in the middle of a phase.
     - serious
     - Fixed. The lane clock and data registers are kept out of the CSR resets. The idle code 0x800
       is loaded on DCO edges, and the chip reset reaches these registers synchronously.
     - chip testbench, lane clock and idle code during a DCO reset, minimum-length resets (pending)
   * - S5
     - A DCO or core datapath reset left a capture outstanding. The MON side went on writing and
       acknowledged, and the engine could adapt on a record whose drive half had been cleared.
     - serious
     - Fixed. Each of the three CSR resets and the datapath reset drops the capture on both sides,
       no pass runs on it, and the next arm waits for the MON side's acknowledge.
     - monitor unit bench, chip testbench resets during captures (pending)
   * - S6
     - A trigger soon after a reset gave light early, by up to about 0.4 us, because the first shot
       passed an almost empty DAC FIFO.
     - serious
     - Fixed. The DCO side reads nothing until the FIFO is full, triggers are ignored and counted
       until then, and STATUS shows ``fifo_ready``.
     - chip testbench, a trigger in the first cycles after each reset (pending)
