=================================
Dunstable-MDL ports and registers
=================================

The host reaches Dunstable-MDL through an SPI slave. Every access is one 64-bit frame that reads or
writes one 32-bit word: a control or status register, a coefficient, or a word of one of the
memories. The DAC lanes, the monitor ADC and the trigger are free-running ports with no handshake.
This document gives what is seen at the ports and registers. The function behind them, and the
minimum reset lengths, are in *Dunstable-MDL specification*.

Ports
=====

Every port passes an IHP pad cell: inputs ``sg13g2_IOPadIn``, lane outputs ``sg13g2_IOPadOut30mA``,
``spi_miso`` and ``scan_out`` ``sg13g2_IOPadOut4mA``. Times are at the pads.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 8 15 46

   * - Port
     - Dir.
     - Bits
     - Side
     - Clock
     - Timing
   * - ``core_clk``
     - in
     - 1
     - west
     - CORE_CLK
     - 115 MHz (8.695 ns), 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - west
     - none
     - asynchronous, active low
   * - ``trigger``
     - in
     - 1
     - west
     - none
     - asynchronous, a rising edge starts a shot; at least 20 ns high and 20 ns low
   * - ``spi_sck``
     - in
     - 1
     - west
     - SCK
     - up to 20 MHz, mode 0, runs only during frames
   * - ``spi_cs_n``
     - in
     - 1
     - west
     - SCK
     - active low, changes 0 to 20 ns after a falling SCK edge
   * - ``spi_mosi``
     - in
     - 1
     - west
     - SCK
     - changes 0 to 20 ns after a falling SCK edge, sampled on the rising edge
   * - ``spi_miso``
     - out
     - 1
     - west
     - SCK
     - launched on the falling SCK edge, 10 ns output delay at the host; always driven, 0 outside
       the data phase of a read
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - west
     - CORE_CLK
     - 1 to shift, 0 in ``func``
   * - ``scan_in``
     - in
     - 4
     - west
     - CORE_CLK
     - chain inputs in ``shift``
   * - ``scan_out``
     - out
     - 4
     - west
     - CORE_CLK
     - chain outputs in ``shift``, 0 in ``func``
   * - ``dco``
     - in
     - 1
     - east
     - DCO
     - 50 MHz from the DAC
   * - ``lane_a_ck``
     - out
     - 1
     - east
     - LANE_A_CK
     - DCO inverted, 5 pF load
   * - ``lane_a_d``
     - out
     - 12
     - east
     - LANE_A_CK
     - even samples; every bit switches within 0.6 ns of the falling edge of ``lane_a_ck``, at slow
       and fast; the DAC takes them with 3.0 ns setup and 1.5 ns hold to the rising edge
   * - ``lane_b_ck``
     - out
     - 1
     - north
     - LANE_B_CK
     - as ``lane_a_ck``
   * - ``lane_b_d``
     - out
     - 12
     - north
     - LANE_B_CK
     - odd samples, as ``lane_a_d``
   * - ``mon_clk``
     - in
     - 1
     - south
     - MON_CLK
     - 50 MHz from the ADC
   * - ``mon_d``
     - in
     - 12
     - south
     - MON_CLK
     - both edges, valid from 2.5 ns before to 2.5 ns after each edge; the sample of a rising edge
       comes first in a pair, the sample of the following falling edge second

Lane data and clocks swing between the IO supplies. A sample appears on its lane at the falling edge
of the lane clock and is taken by the DAC on the next rising edge, half a DCO period later.

SPI frames
==========

The SPI is mode 0 (SCK idle low, MOSI sampled on the rising edge, MISO launched on the falling
edge), MSB first, with 64-bit frames framed by ``spi_cs_n``:

======  ==========  =====================================================
Edges   Field       Meaning
======  ==========  =====================================================
1-8     command     0x02 write, 0x03 read, any other value does nothing
9-24    address     16-bit word address
25-32   turnaround  ignored on MOSI
33-64   data        write data on MOSI, read data on MISO
======  ==========  =====================================================

A write is taken after the 64th rising edge. The whole frame ``{address, data}`` is then held and
crosses to the core, where it takes effect within 6 core cycles. A read request ``{address}`` is
held after the 24th rising edge and crosses to the core, which answers with the data and an
acknowledge. At the 32nd rising edge the transmit register loads the data if the acknowledge has
arrived, else 0, and MISO shows data bit 31 from the following falling edge. A command other than
0x02 or 0x03 writes nothing and reads 0.

Raising ``spi_cs_n`` clears the bit counter, the shift registers and MISO at once. A frame cut short
this way has no effect, except a read cut after its 24th edge. Its request has already crossed and
is served in the core, so a refused one still sets ``access_refused``, and only its data are lost.
A frame that reached its last edge is carried out however soon ``spi_cs_n`` rises, because the held
frame is not cleared by chip select.

After a chip reset the SCK side leaves reset on CORE_CLK, on the fourth core edge (the fifth if the
chip-select synchronizer misses the first) after ``rst_n`` has risen with ``spi_cs_n`` high. With
clock latency and the crossing's 8.695 ns bound, the release reaches the SCK registers up to about
65 ns later. The first frame after a reset must therefore keep ``spi_cs_n`` high for at least 50 ns
after ``rst_n`` rises and give at least half an SCK period from ``spi_cs_n`` falling to the first
rising edge, 75 ns in all. Later frames need only the usual mode-0 lead.

The core must answer a read within 30 core cycles of the request. At 20 MHz the acknowledge has to
reach the SCK side before the 30th rising edge, 6 SCK periods (300 ns) after the request. The
request takes up to 3 core cycles to cross and the acknowledge toggle one more, which leaves 30
cycles (261 ns). Register reads answer in 2 cycles and memory reads in about 10.

Example
-------

The host writes 0x1D to CONTROL (``play_en``, bank 2, ``dither_en``, ``bias_en``) and then reads
STATUS, at 20 MHz with the first rising edge 25 ns after ``spi_cs_n`` falls:

::

   write  MOSI: 02 | 0001 | 00 | 0000001D      MISO: all 0
   read   MOSI: 03 | 0004 | 00 | xxxxxxxx      MISO: 0 for 32 bits, then STATUS[31:0]

                 CS_N falls   edge 1     edge 24    edge 30    edge 32    edge 33    edge 64
   time (ns)        0          25        1,175      1,475      1,575      1,625      3,175
   read             .          cmd[7]    request    ack due    load       host takes MISO = bit 31
   write            .          cmd[7]    .          .          .          .          frame held

Rising edge k is at 25 + 50 (k - 1) ns. The write reaches CONTROL at about 3.2 us, and the read data
are taken by the host on edges 33 to 64.

Memory map
==========

Addresses are word addresses. An address not listed ignores writes and reads 0.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Address
     - Access
     - Contents
   * - 0x0000-0x003F
     - see below
     - control and status registers
   * - 0x0040-0x0045
     - RW
     - shadow coefficients, tap k at 0x40 + k for k < ``FIR_TAPS`` (6): 12-bit signed in [11:0],
       read sign-extended
   * - 0x0050-0x0055
     - RO
     - active coefficients, tap k at 0x50 + k, as the shadow set
   * - 0x0200-0x03FF
     - RW
     - interpolation table, entry j at 0x200 + j: value [31:16] unsigned, slope [15:0] signed
   * - 0x0400-0x0BFF
     - RW
     - wave bank b at 0x400 + 0x200 b; word w holds sample 2w in [15:0] and 2w + 1 in [31:16]
   * - 0x0C00-0x0DFF
     - RO
     - drive capture, word i = ``{s [31:16], x [15:0]}`` of shot sample O + i
   * - 0x0E00-0x0FFF
     - RO
     - monitor capture, word j = ``{sample 2j + 1 [27:16], sample 2j [11:0]}``, other bits 0

Both coefficient sets reset to ``w_0`` = 1024 (0x400) and 0 for every other tap. A refused memory
access sets the sticky ``access_refused`` flag. A refused write changes nothing, and a refused read
returns 0. Writes to the captures (0x0C00-0x0FFF) are ignored and set no flag, also while the
datapath is in reset.

Registers
=========

Bits not listed read 0 and ignore writes. Reset values are those after the chip reset. The core
datapath, DCO and MON_CLK resets change no register.

.. list-table::
   :header-rows: 1
   :widths: 8 15 8 14 55

   * - Addr.
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4D444C06
     - 0x4D444C00 OR ``FIR_TAPS`` (6 in this design)
   * - 0x01
     - CONTROL
     - RW
     - 0
     - [0] ``play_en``; [2:1] bank, latched at each accepted trigger; [3] ``dither_en``; [4]
       ``bias_en``; [5] ``lms_en``
   * - 0x02
     - COMMIT
     - RW
     - 0
     - write 1 to [0] to commit the shadow set (refused, with ``shadow_refused``, while ``lms_en``
       or ``lms_busy`` is set or a commit is pending); read [0] = commit pending
   * - 0x03
     - RESET
     - RW
     - 0
     - [0] core datapath reset, [1] DCO domain reset, [2] MON_CLK domain reset; each held while 1,
       no effect while ``test_mode`` is 1
   * - 0x04
     - STATUS
     - W1C, RO
     - 0
     - sticky, write 1 to clear: [0] ``underrun``, [1] ``access_refused``, [2] ``shadow_refused``,
       [3] ``trigger_ignored``, [4] ``dark_window``, [5] ``capture_dropped``, [6] ``bias_clamped``.
       Live, read only: [16] ``shot_active``, [18:17] bank of the current or last shot (0 after a
       chip reset, kept by the other resets), [19]
       ``lms_busy``, [20] ``capture_outstanding``, [21] ``commit_pending``, [22] ``fifo_ready``,
       [23] ``mon_ready``
   * - 0x05
     - COUNTS
     - RO
     - 0
     - [15:0] shots started, [31:16] triggers ignored; both wrap
   * - 0x06
     - IDLE
     - RW
     - 0
     - [15:0] idle intensity
   * - 0x07
     - PILOT
     - RW
     - 0x00000010
     - [7:0] half period H in samples (0 = no pilot), [27:16] amplitude A, unsigned
   * - 0x08
     - BIAS
     - RW
     - 0
     - [15:0] signed. Read: the integrator's value. Write: sets the integrator (fraction cleared)
       and the bias in use at once
   * - 0x09
     - BIAS_LIMIT
     - RW
     - 0x7FFF8000
     - [15:0] minimum, [31:16] maximum, both signed
   * - 0x0A
     - BIAS_LOOP
     - RW
     - 0x00000100
     - [3:0] gain shift g, [4] negate, [15:8] window length N in pilot periods (0 = no windows),
       [25:16] window offset W in monitor samples
   * - 0x0B
     - POWER_FLOOR
     - RW
     - 0
     - [23:0] floor F; a window with P < F * 256 is dark
   * - 0x0C-0x0F
     - SETPOINT0-3
     - RW
     - 0
     - [15:0] signed set point for shots of bank 0 to 3
   * - 0x10
     - SETPOINT_IDLE
     - RW
     - 0
     - [15:0] signed set point for idle windows
   * - 0x11
     - LOCKIN_I
     - RO
     - 0
     - I of the last window, 32-bit signed
   * - 0x12
     - LOCKIN_Q
     - RO
     - 0
     - Q of the last window, 32-bit signed
   * - 0x13
     - LOCKIN_P
     - RO
     - 0
     - P of the last window, 32-bit unsigned
   * - 0x14
     - LOCKIN_QUOT
     - RO
     - 0
     - [15:0] signed quotient q of the last window, 0 for a dark window
   * - 0x15
     - LMS_CTRL
     - RW
     - 0
     - [3:0] step shift mu, [24:16] drive capture offset O (0 to 511)
   * - 0x16
     - LMS_ALIGN
     - RW
     - 0
     - [9:0] monitor capture delay C in MON_CLK cycles, counted from the light flag in release 1.3
       (from the arm's arrival in release 1.2), [24:16] alignment D (0 to 511)
   * - 0x17
     - MON_SCALE
     - RW
     - 0x00000010
     - [15:0] unsigned scale S
   * - 0x18
     - LMS_ERROR
     - RO
     - 0
     - sum of ``|e[i]|`` over the last pass, 32-bit, saturating
   * - 0x19
     - LMS_PASSES
     - RO
     - 0
     - [15:0] passes committed, wraps
   * - 0x1A
     - REVISION
     - RO
     - 0x00000002
     - [3:0] revision number, 2 on release 1.5 and 1 on release 1.4 (0x1A is not decoded on
       release 1.2 and 1.3)

Register writes take effect in the cycle they reach the core. Each bias window takes its set point
when it starts, and the idle windows after a shot keep the SETPOINT_IDLE value that the first of
them took, so a new idle set point reaches idle windows from the next shot on. The gain shift and
the negate bit of BIAS_LOOP are read at every integrator step. PILOT and the rest of BIAS_LOOP are
read at every sample, and idle windows run through every gap between shots, so a change to them can
spoil the window under way. Writing H or N to 0 turns the lock-in off instead. The window under way
is discarded, LOCKIN_I to LOCKIN_QUOT and BIAS hold, and windows start again from the first marker
after both are non-zero. LMS_CTRL, LMS_ALIGN and MON_SCALE are read from a capture's arm to the
end of its pass, so the host changes them with ``lms_en`` clear and ``lms_busy`` clear.
``shot_active`` is set from a trigger's acceptance until the shot's last sample has been issued.
``lms_busy`` is set from a capture's arm until its pass has set commit pending, or until the capture
is dropped.

Release 1.3 (ECO 1) changes what C means. The MON side now waits for the light flag of the shot
that armed the capture, a toggle that the DCO side flips on the edge that loads shot sample 0 into
the lane registers, and C counts from there. The first recorded sample is taken ``20 (C + 1)`` ns
plus 0 to 10 ns after the flag reaches the MON side. C then covers only the path from the lane
pads through the DAC, the modulator, the photodiode and the ADC, so a value calibrated on release
1.2, which also held the trigger-to-light delay, is far too large. After ECO 1 the host calibrates
C again to the plant's delay in whole cycles, then D in whole samples. Up to half a sample (5 ns)
of misalignment can remain, since the record's mean delay moved by about 5 ns and D steps in
10 ns. The record's spread from shot to shot is the longer MON_CLK half-cycle, so the ADC clock's
duty cycle should be held near 50%. With shapes that have content up to the Nyquist rate, that
residual can keep the LMS from converging (an estimate from the reference model, in the
specification's section on ECO 1), so target shapes should be low-pass filtered and LMS_ERROR
checked after calibration.

Release 1.5 moves the lock-in's t = 0 to the first monitor sample after the light toggle's flip,
about 0.6 us later than release 1.4's (*Dunstable-MDL specification*, sections Bias tracking and
Release 1.5: lock-in tied to the light), and t = 0 no longer moves from shot to shot by the synchronizer's cycle. A host
calibrated on release 1.4 measures the window offset W in BIAS_LOOP again, about 59 samples smaller
for the same plant, and then the set points SETPOINT0 to SETPOINT3 and SETPOINT_IDLE, since the
windows now sit elsewhere on the light. C and D keep their release 1.3 calibration.

ID reads the same on every release, and REVISION tells the releases apart from release 1.4 on.
Release 1.2 and release 1.3 silicon read 0 at 0x1A, as at any unlisted address, release 1.4
(ECO 2) reads 1 and release 1.5 reads 2. Every later release steps the number by one, metal-only
ECOs included. Each bit comes
from a tie-high and a tie-low cell placed side by side, and a bit is changed by moving its Metal1
connection from one cell of its pair to the other.

The ``underrun`` flag is set again by every underrun after a clear. The DAC FIFO's read side
raises an underrun level for each DCO cycle in which it finds the FIFO empty after it has started
reading. The level crosses to the core through a two-flop synchronizer, and every core cycle in
which it is seen sets STATUS[0]. A level of one DCO cycle (20 ns) lasts longer than two core
cycles, so no underrun is missed.

Where requests meet
===================

Each resource below has more than one requester. The table gives the outcome when they meet, or says
that the order is free and which results are then correct.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Resource
     - Requesters
     - Outcome
   * - wave bank b
     - SPI read or write, the player
     - The access is refused when bank b is playing or its shot starts in that cycle (the shot
       wins), and served at once otherwise. The other three banks are served during a shot. A write
       served before the shot's start cycle is played by that shot.
   * - wave bank b
     - SPI write, a trigger
     - A write in the cycle the shot starts on its bank is refused with ``access_refused``. A write
       to the bank after the trigger's acceptance but before the shot starts is served and played.
   * - CONTROL.bank
     - SPI write, a trigger
     - The shot takes the value held in the register in its acceptance cycle. A write landing in
       that same cycle applies to the next trigger.
   * - table
     - SPI read or write, the pipeline
     - Issue holds for one cycle at a pair boundary and the access uses the bubble at P3. Samples
       issued before the bubble see the old entry, samples after it the new one, shot or idle. Table
       accesses are served during shots.
   * - shadow set and COMMIT
     - SPI, the LMS engine
     - Host shadow writes and commits are refused (``shadow_refused``) while ``lms_en`` is 1,
       while ``lms_busy`` is 1 or while a commit is pending, and the engine writes only during its
       pass. A capture once armed runs its pass and commits its set even if ``lms_en`` is cleared
       before the pass starts or while it runs (unless the capture is dropped or a datapath reset
       aborts the pass), so the host's writes are refused until that commit has been copied. A host
       write can therefore never be overwritten by the engine, nor a host commit copy a half-written
       set.
   * - active set
     - a commit, a shot start
     - The copy happens when shot sample 0 enters the FIR with commit pending. A commit that becomes
       pending while sample 0 is between issue and the FIR may take effect at this shot or the next.
       The order is free, and in both cases every sample uses one whole set.
   * - drive capture
     - pipeline writes, LMS reads, SPI reads
     - The pipeline writes only between an arm and its 512th word, the engine reads only after both
       captures are complete, and the next arm waits until the engine is idle. SPI reads are refused
       while a capture is outstanding or the engine runs. A read in the cycle of an arm is served
       and returns the previous record.
   * - monitor capture
     - MON side writes (port A), LMS and SPI reads (port B)
     - Port A is written only between an arm's arrival and the acknowledge, and port B is read only
       when no capture is outstanding, so the ports never meet. SPI reads are refused while a
       capture is outstanding or the engine runs, the engine's reads come only during its pass.
   * - BIAS integrator
     - SPI write, a window update
     - The host write wins. The step of a window whose last sample has been summed, and which has
       not yet reached the integrator, is discarded; LOCKIN_I to LOCKIN_QUOT still show that window.
   * - STATUS sticky bit
     - write 1 to clear, an event
     - An event in the same cycle as the clear leaves the bit set.
   * - every memory
     - SPI, the datapath reset
     - Refused while the datapath is in reset.

Resets at the ports
===================

The minimum length of each reset is derived in *Dunstable-MDL specification*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 18 18

   * - Reset
     - Lanes
     - SPI
     - Trigger
     - ADC
   * - chip (``rst_n`` low)
     - from the next DCO edges: data 0x800, clock stops high after a whole phase; after release the
       clock runs and data stay 0x800 until ``fifo_ready``
     - no frame is taken; MISO 0; the first frame may start once ``spi_cs_n`` has been high while
       the reset was released
     - ignored, not counted
     - ignored
   * - core datapath (RESET[0])
     - clock runs, data 0x800 from the next DCO edge until ``fifo_ready`` after release
     - registers served, memory accesses refused
     - ignored and counted
     - samples arrive, the bias window is aborted
   * - DCO domain (RESET[1])
     - clock runs, data 0x800 from the next DCO edge until ``fifo_ready`` after release
     - served
     - ignored and counted while held and until ``fifo_ready``
     - samples arrive, a capture is dropped
   * - MON_CLK domain (RESET[2])
     - the shot is aborted, idle samples follow those already in the FIFO
     - served; capture reads refused until the capture's acknowledge, which comes at once
     - ignored and counted while held
     - ignored until ``mon_ready``
   * - chip select (``spi_cs_n`` high)
     - none
     - frame in progress discarded, held frame kept
     - none
     - none

A shot aborted by a reset is counted in COUNTS[15:0] as started. The ``shot_active`` bit falls at
the abort.

Data sheet
==========

The tables give each interface's timing at the pads at the slow and the fast corner. They are
measured on the routed database by ``make -C views docs``, each corner in a session of its own,
and the paragraph at the head of the tables names the database and its run. A figure marked "needed by
the chip" is the least that the other side must give, and its margin is what the other side's own
timing leaves over it.

The lane figures are taken from the rising DCO edge that launches the data and the lane clock's
falling edge. Each data edge is compared with the clock's falling edge, and both are credited with
the OCV of the clock buffers they share. The setup seen by the DAC runs from the latest data edge
to the earliest rising clock edge, and the hold from the latest rising clock edge to the earliest
data edge of the next sample. Both have 0.1 ns of board trace mismatch and 0.6 ns of DCO jitter (3%
of the 20 ns period) taken off, and the DAC needs 3.0 ns and 1.5 ns.

A duty cycle is tolerated while three things hold: every half-cycle path keeps its slack as the
phase it crosses shortens, every clock pulse stays 1.0 ns wide at the registers after the tree has
shortened it (the kit's flops ask at most 0.85 ns at the slow corner, the SRAMs 0.4 ns), and, for
``dco``, the DAC keeps its setup in the DCO high phase and its hold in the low phase.

.. include:: datasheet.rst

The lane rows of the data sheet are timed on the flow's own extraction. The figures of record for
the board are the lane table below, which ``make signoff`` writes on the same database with the
sign-off's extraction, so that they are the sign-off's lane window itself.

.. include:: lane_spread.rst
