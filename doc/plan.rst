===========================
Dunstable-MDL specification
===========================

Dunstable-MDL drives an electro-optic modulator that shapes the pulses of a pulsed fiber laser. It
plays a stored 1,024-sample intensity shape on each trigger, turns every sample into the DAC code
that undoes the modulator's raised-sine transfer and the driver's linear response, and keeps the
modulator biased from a photodiode monitor. The chip sits between a dual-lane 12-bit DAC, a 12-bit
monitor ADC and an SPI host. It is one flat level in IHP SG13G2, named ``dunstable``, holding the
pad ring, the core logic (``dunstable_core``) and seven SRAM macros.

The core runs at 115 MHz and the DAC takes 100 MS/s, so the core is about 15% faster than it must be
and is throttled by credits from the DAC FIFO. Between shots the chip keeps sending the idle level
with bias and pilot dither, so the DAC, the FIFO and the bias loop are in their steady state when a
trigger arrives.

The ports and registers are specified in *Dunstable-MDL ports and registers*. The notes for chip
assembly and the board are in *Dunstable-MDL integration notes*.

The RTL was frozen at commit e877449, as of the third pass to GDS. One change has come in since,
in commit f4bc97a: the monitor FIFO's read select is kept decoded one-hot, for the worst setup path
of the third pass's sign-off. A later RTL change needs its reason from a report, a review or a
failing test, named in its commit.

Release 1.0 is declared at commit ec867b8 for the RTL, the constraints and the flow, with the result
of its ``make signoff`` in the run record *Release 1.0*: not signed off, with the misses that the
README lists.

Function
========

The chip has five functions, one after the other on the drive path and in the two loops that close
over the monitor.

Waveform player
   Four banks of 512 words hold four shapes, two 16-bit samples to a word. A trigger plays the bank
   selected in CONTROL, 1,024 samples at the DAC rate (10.24 us). Idle banks can be reloaded over
   SPI while another one plays.

Linearizer
   A 512-entry table of value and slope segments inverts the modulator transfer by linear
   interpolation. The tracked bias and a square-wave pilot dither are then added.

Predistortion FIR
   ``FIR_TAPS`` taps, 16-bit unsigned data and 12-bit signed coefficients, with an active and a
   shadow set. From 6 to 12 taps are allowed, and the first synthesis set 6 (run record *FIR tap
   count from the first synthesis*). A new set takes effect only at a shot start.

Bias tracker
   An I/Q lock-in over whole pilot periods of the monitor signal, normalized by the mean power in a
   serial non-restoring divider, drives an integrator that sets the bias.

Adaptation engine
   Block LMS over a 512-sample capture of the drive and the matching monitor record, with one
   multiply-accumulate. Each pass writes the shadow coefficients and commits them.

Arithmetic
----------

The arithmetic below is bit exact. The Python reference model implements exactly these lines, and
the testbench compares every lane sample with it. Shifts written ``>>>`` are arithmetic (floor),
``sat12`` and ``sat16`` saturate to signed 12 and 16 bits.

::

   player      shot sample n (0..1023) = bank word n>>1, half n&1 ([15:0] for even n)
               idle sample             = IDLE[15:0]
   linearizer  j = s[15:7], f = s[6:0]
               p = slope_j * f                    (signed 16 x unsigned 7)
               l = value_j + (p >>> 7)
   pilot       c counts every issued sample (shot or idle) modulo 2H, and restarts at 0
               on shot sample 0 and at a chip or datapath reset (the DCO and MON_CLK
               resets keep it)
               dither = (dither_en and H != 0) ? (c < H ? +A : -A) : 0
   drive       x[n] = clamp(l + b_use + dither, 0, 65535)
   FIR         y[n] = sum over k of w_k * x[n-k]
               code = clamp((y + 8192) >>> 14, 0, 4095)

The bias in use, ``b_use``, is loaded from the integrator when shot sample 0 is formed (and used
from that sample on), and at once by a host write of BIAS. Only the chip reset clears it, and the
datapath, DCO and MON_CLK resets keep it. The FIR history is 0 after a datapath reset and advances
only on valid samples, shot or idle. Every product of sample n uses the coefficient set that is
active when sample n enters the FIR (P7). Both coefficient sets reset to unity gain, ``w_0`` = 1024
and every other tap 0.

For example, with unity gain a drive value x = 32,768 gives y = 2^25 and code (2^25 + 8192) >>>
14 = 2,048, which is the idle code 0x800 that the lanes also show after a reset. For the table,
s = 0x8123 selects entry j = 258 with f = 35, so l = value_258 + floor(slope_258 * 35 / 128).

A DAC FIFO entry is ``{odd code [23:12], even code [11:0]}``. Lane A carries the even sample of an
entry and lane B the odd one, one entry per DCO cycle.

Data flow and pipeline
======================

One sample enters the pipeline per core cycle. A sample carries a valid bit, and nothing inside the
pipeline stalls. Only the issue stage holds back, when credit is short or for a table access. This
keeps the credit decision out of the long datapath and gives every sample the same latency.

Edges are counted from E1, the wave SRAM's clock edge that takes the address of sample n.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Result at
     - Work
   * - P0
     - before E1
     - issue: credit check, shot or idle, bank and 10-bit sample index, pilot counter
   * - P1
     - E2
     - wave bank read, ``A_DOUT`` registered next to the macro pins
   * - P2
     - E3
     - bank and half-word select (or the idle level) give ``s[n]``; the table SRAM takes ``s[15:7]``
       at E3 straight from this select logic
   * - P3
     - E4
     - table read, ``{value, slope}`` registered next to the macro pins
   * - P4
     - E5
     - slope times the 7-bit fraction
   * - P5
     - E6
     - value plus product
   * - P6
     - E7
     - bias and dither added, clamp: ``x[n]``, also the drive capture tap
   * - P7, P8
     - E8, E9
     - tap products, two stages
   * - P9, P10
     - E10, E11
     - adder tree, two stages
   * - P11
     - E12
     - round and clamp to the 12-bit code
   * - P12
     - E13
     - DAC FIFO write of the sample's half of the entry

The latency from E1 to the FIFO write is 13 - 1 = 12 cycles (104 ns) for every sample, against a
limit of 15. The three spare cycles are kept for stages that timing may still ask for. The latency
is one design constant, so the LMS alignment and the trigger-to-light delay do not change from shot
to shot.

Samples are issued in pairs (even, odd) in consecutive cycles, and only when the credit is at least
2. The odd sample completes the FIFO entry. A host access to the table holds issue for one cycle at
a pair boundary. The access is made on the table port in the cycle in which that bubble reaches P3,
so the port never sees a read and a write together. Every sample issued before the bubble uses the
old table contents and every sample after it the new ones.

Credit loop
-----------

The credit counts samples. It is 64 once the DCO side's release has been seen in the core, drops by
2 for each pair issued and rises by 2 for each entry seen read. The FIFO holds 32 entries, which is
exactly 64 samples, so the FIFO can never overflow.

The round trip from a read on the DCO side to the replacing entry being readable there is about
200 ns:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Time
   * - read pointer (Gray) through two core flops, credit update
     - 3 core
     - 26 ns
   * - issue of the pair, pipeline to the odd sample's FIFO write
     - 1 + 12 core
     - 113 ns
   * - write pointer (Gray) through two DCO flops
     - 2 to 3 DCO
     - 40 to 60 ns
   * - total
     -
     - about 200 ns

That is 20 samples at 100 MS/s. In the steady state the credit runs out with about 64 - 20 = 44
samples (22 entries, 440 ns of drive) readable in the FIFO, and the core refills at up to 115 MS/s.
A table bubble costs one issue cycle, which the surplus recovers within about 60 ns. An underrun
therefore needs the issue stage to stop for more than 400 ns, which only a reset does.

When the DCO side finds the FIFO empty after it has started reading, it sends the idle code on both
lanes for that cycle and raises its underrun level for the cycle. The level reaches the core through
a two-flop synchronizer and sets the sticky ``underrun`` flag in every core cycle it is seen, so an
underrun after the flag has been cleared sets it again.

Shots and triggers
------------------

The trigger input passes a two-flop synchronizer and a rising-edge detector. A trigger is accepted
when ``play_en`` is set, ``fifo_ready`` is set, no shot is accepted or running, the datapath is not
in reset and neither the DCO nor the MON_CLK reset bit is held. The shot then starts with the next
pair issue, and its bank is CONTROL.bank as held in the register in the acceptance cycle. A trigger
that is not accepted is counted in COUNTS[31:16] and sets the sticky ``trigger_ignored`` flag. A
shot runs from the cycle that issues sample 0 to the cycle that issues sample 1023, and idle samples
follow at once.

The trigger-to-light delay is the synchronizer (2 to 3 core cycles), the wait for the next pair
issue (up to one DCO cycle in the steady state) and the samples ahead of sample 0 in the credit
count (about 62, drained at 100 MS/s). It comes to about 0.65 us (estimate), and it varies between
shots by at most two DCO cycles (40 ns), because the issue pattern and the FIFO level repeat in the
steady state.

After any reset that empties the DAC FIFO, the DCO side shows the idle code and reads nothing until
the FIFO is full (32 entries). It then reads one entry per DCO cycle and ``fifo_ready`` rises.
Filling takes 64 issue cycles, the pipeline and the pointer crossing, about 0.75 us after the credit
returns (estimate). Triggers before ``fifo_ready`` are ignored and counted, so the first shot after
a reset sees the same FIFO level, and the same delay, as every later one.

Bias tracking
=============

The monitor FIFO delivers pairs of 12-bit samples ``{second, first}`` in arrival order, the
rising-edge sample first. The shot marker is the light toggle of section Captures, which the DCO
side flips on the edge that loads shot sample 0 into the lane registers. The toggle reaches the
MON_CLK domain through a rising-edge and a falling-edge synchronizer, and t = 0 is the first ADC
sample taken after the flip as the two resolve it: the first sample of the entry written when the
flip is seen, or its second sample when only the falling synchronizer shows the flip. The sample
index t counts from there, so t = 0 stands at the same place against the light of shot sample 0 in
every shot, to within one sample. Windows are placed on this index:

* The shot window covers t = W .. W + 2HN - 1, if W + 2HN <= 1024. Otherwise the shot has no window.
  Its set point is SETPOINT of the shot's bank, taken when the window starts.
* Idle windows follow back to back from t = 1024 + W, 2HN samples each, until the next marker. A
  window cut by a marker is discarded. They all keep the SETPOINT_IDLE value that the first of them
  took when it started, so a new idle set point reaches the idle windows from the next shot on.
* No window runs before the first marker after a reset, or while N = 0 or H = 0. A window under
  way when either is written 0 is discarded, as a window cut by a marker is, so LOCKIN, the
  integrator and ``dark_window`` are left as they were. Windows start again from the first marker
  after both are non-zero.
* A window under way when N or H is written to another non-zero value runs on with the new values,
  which can keep it open until the next marker.

Within a window, with j the sample index in the window (0 .. 2HN - 1) and m the 12-bit sample::

   rI = (j mod 2H) < H ? +1 : -1
   rQ = ((j + floor(H/2)) mod 2H) < H ? +1 : -1
   I = sum rI*m,  Q = sum rQ*m,  P = sum m
   q = sign(I) * floor(|I| * 2^14 / P)            (|q| <= 16384 because |I| <= P)
   if bias_en:  e = q - setpoint                  (17-bit signed)
                d = e >>> g, negated if the negate bit is set
                acc = acc + d                     (24-bit signed, 8 fraction bits, summed
                                                   in 25 bits without wrap)
                bias = acc[23:8] clamped to [min, max]

An integrator near a limit therefore clamps instead of wrapping. On a clamp the integrator is set
to ``{limit, 8'b0}`` and the sticky ``bias_clamped`` flag is set. The gain shift g and the negate
bit are read at every step. A window with P < F * 256 (including P = 0) is dark: it changes
nothing in the integrator and sets the sticky ``dark_window`` flag, but LOCKIN_I, LOCKIN_Q and
LOCKIN_P are still updated and LOCKIN_QUOT reads 0.

The set points exist because the lock-in result at the right bias is not zero for a shaped pulse. It
depends on the shape, so each bank has its own set point, idle windows have theirs, and the shot
window sits at the same place in every shot. The host measures the set points once per shape.

The quotient comes from a serial non-restoring divider with one quotient bit per step, 15 steps (the
method is described in *Projeto e implementação de um circuito integrado transdutor de parâmetros de
potência*, section 5.2.4.1). A window that ends while the divider still works on the previous one is
dropped whole, so the four LOCKIN values always belong to one window. Windows of 2HN >= 32 samples
(the reset value of PILOT and BIAS_LOOP gives exactly 32) always find the divider free. A host write
of BIAS takes precedence: the step of a window that has ended (its last sample summed, from that
cycle on) and whose step has not yet reached the integrator is discarded, while LOCKIN_I to
LOCKIN_QUOT still report the window. A write during a window leaves that window's step to be added
to the written value when the window ends.

As an example, H = 16 and N = 4 give a 3.125 MHz pilot and 128-sample windows (1.28 us). With
W = 100 the shot window covers t = 100 .. 227, and idle windows start at t = 1,124.

MON_CLK may stop (section Captures). No samples arrive while it is stopped and t stands still, so a
window that spans the stop holds samples from both sides of it. Such a window is not valid, but it
still moves the integrator like any other. Markers are toggles, so an even number of shots during
the stop leaves no marker, and an odd number leaves one at the restart, which places windows that
do not line up with any shot. Windows are valid again from the marker of the first shot that starts
after MON_CLK runs again.

Adaptation
==========

Captures
--------

A shot arms a capture if ``lms_en`` is set, ``lms_busy`` is clear (the engine is idle and its last
pass has set commit pending), no capture is outstanding (the arm request equals the synchronized
acknowledge) and no commit is pending. Arming does two things:

* The drive capture records ``{s, x}`` of shot samples O .. O + 511 as they leave P6.
* An arm toggle goes to the MON_CLK domain with C held beside it. The MON side waits C cycles after
  the arm arrives, writes 512 words (two samples per MON_CLK cycle, port A of the monitor capture)
  and then flips its acknowledge toggle.

The pass starts when both captures are complete and the acknowledge has arrived, unless the capture
was dropped. A capture is dropped when the acknowledge comes later than 8,192 core cycles (71.2 us)
after arming, or when any of the three CSR resets or the datapath reset is asserted during it. A
dropped capture sets the sticky ``capture_dropped`` flag, no pass runs on it, and the next arm still
waits for its acknowledge. A MON_CLK-domain reset makes the MON side acknowledge at once (the
acknowledge takes the synchronized request) without writing.

The timeout leaves room for the longest legal capture: the arm crossing (3 MON_CLK cycles), C up to
1,023 cycles and 512 write cycles make 1,538 cycles (30.8 us), plus the acknowledge crossing
(26 ns). The timeout is 2.3 times that. A MON_CLK that stops in mid-capture is caught by the
timeout. While MON_CLK stays stopped no acknowledge can come, so adaptation pauses, and the drive
path is not affected.

Because an arm needs no commit pending, the shot that takes a committed set never arms. The capture
after a commit always comes from a shot that used the new set from its first sample.

LMS pass
--------

::

   drive word i (0..511)   = {s[O+i], x[O+i]}
   monitor sample k        = record word k>>1, half k&1 (1,024 samples)
   ms[i] = (m[i + D] * S) >> 8                      (unsigned, 28 bits)
   e[i]  = sat16(s[i] - ms[i])
   xs[i] = x[i] >> 1                               (non-negative, 15 bits, used as signed 16)
   acc_k = sum over i = k..511 of e[i] * xs[i-k]    (k = 0 .. FIR_TAPS-1, 41-bit signed)
   delta_k = (acc_k + 2^(19+mu)) >>> (20 + mu)
   w_k(new) = sat12(w_k(active) + delta_k)

Here ``s[i]`` and ``x[i]`` are the fields of drive word i. Since D <= 511, i + D never passes 1,023.
The error saturates to 16 bits, so a full-scale error (s = 60,000 against a scaled monitor of 2,000)
stays positive instead of wrapping. The drive operand is ``x >> 1``, the same unsigned number the
FIR multiplies, so the gradient has the sign the FIR needs. The factor of one half is absorbed in
mu.

The pass writes every shadow tap and then sets commit pending. LMS_ERROR takes min(2^32 - 1, sum of
``|e[i]|``) and LMS_PASSES counts up. A pass takes 512 * ``FIR_TAPS`` cycles plus about 30, so with
6 taps it ends after about 3,100 cycles (27 us). It spans about three shots, and its coefficients
reach the FIR at the first shot start after the commit.

Commit
------

The shadow set is copied to the active set when shot sample 0 enters the FIR while commit is
pending. Sample 0 uses the new set, and the copy clears commit pending. The host commits with the
COMMIT register, and the engine commits at the end of each pass. Host shadow writes and host commits
are refused while ``lms_en`` is set, while ``lms_busy`` is set (from the arm until the pass has set
commit pending) or while a commit is pending, so a shot start never copies a half-written set. A capture once armed
runs its pass and commits even if ``lms_en`` is cleared before the pass starts or while it runs,
unless the capture is dropped or a datapath reset aborts the pass. The host's writes stay refused
until that set has been copied, so the engine can never overwrite a host write.

Alignment limit
---------------

In release 1.2 the capture is armed on CORE_CLK at the shot start, while the light of shot sample 0
leaves the lane pads a fixed time after the DCO edge that read its pair. The core edge that follows
that read falls anywhere within one core period, so the arm moves against the light by up to
8.7 ns from shot to shot. The arm then crosses into MON_CLK through one rising-edge synchronizer,
which adds up to one 20 ns cycle. The two terms are independent and uniform, so the
light-to-record delay spreads over about 28.7 ns, and the measured response is the true one
multiplied by ``|sinc(f T1) sinc(f T2)|`` with T1 = 8.7 ns and T2 = 20 ns
(sinc(u) = sin(pi u) / (pi u)). The chip bench's spread run (``+test=spread``) measured
27.9 ns on the release 1.2 RTL (24 CORE_CLK and 48 MON_CLK phases against DCO, ``make
eco-spread-release``).

=========  ======================  ======================
f          averaged gain, 1.2      averaged gain, ECO 1
=========  ======================  ======================
5 MHz      0.98                    1.00
10 MHz     0.92                    0.98
25 MHz     0.59                    0.90
50 MHz     0 (Nyquist rate)        0.64
=========  ======================  ======================

A smaller step only averages more, towards the same gain, so it cannot remove the error. In
release 1.2 the LMS therefore converges to a biased solution for components near the Nyquist rate,
and the host should low-pass its target shapes. Below 10 MHz the gain error stays under 8%. ECO 1
ties the record to the light, which leaves one half-cycle term (next section).

ECO 1: record tied to the light
-------------------------------

Release 1.3 is release 1.2 with ECO 1. The DCO side flags the light of every shot, and the MON side
starts its wait from that flag instead of from the arm.

* Each DAC FIFO entry carries a flag beside its pair. The FIR passes a first-sample mark along
  with shot sample 0's code (``code_first``), and the FIFO sets the flag of the entry whose even
  code it is. The DCO side flips a light toggle on the edge that reads a flagged entry, which is
  the edge that loads that pair into the lane registers. The toggle takes only the chip reset.
* The core arms the capture exactly as in release 1.2, with the same request, acknowledge, drop,
  timeout and reset rules.
* Once the MON side has seen the arm it waits for the next flip of the light toggle, which it
  samples with a rising-edge and a falling-edge two-flop synchronizer. At a rising edge the
  falling one shows the toggle as it stood 30 ns earlier and the rising one as it stood 40 ns
  earlier, so whichever shows the flip first tells which edge took it first. That edge's sample
  starts the record, C + 1 cycles later.
* A rising-first record writes words ``{fall(n), rise(n)}`` as in release 1.2. A falling-first
  record starts one sample earlier, at a falling-edge sample, and writes ``{rise(n+1), fall(n)}``,
  the earlier sample again in the low half. The pair registers hold only the current cycle's
  samples, so one more 12-bit register (``fall_prev_q``) keeps the falling sample before them.
  The record keeps its 512 words on port A, and the LMS engine and its indexing are unchanged.

The first recorded sample is taken ``20 (C + 1)`` ns plus 0 to 10 ns after the toggle's flip
reaches the synchronizers. The light-to-record delay therefore spreads over the longer MON_CLK
half-cycle at the registers: 10 ns at 50% duty, plus the ADC clock's duty-cycle error and the
tree's rise-to-fall offset at the synchronizers (under 0.5 ns at slow). A flip that lands within
a flop's resolution window of an edge can cost one more sample, rarely. The spread run measured
9.6 ns on the ECO 1 RTL at 50% duty and 10.6 ns at 45/55.

**C and D.** C (LMS_ALIGN[9:0]) now counts MON_CLK cycles from the light flag, not from the arm, so
it no longer holds the trigger-to-light delay of the FIFO and pipeline. It holds only the time from
the lane pads through the DAC, the modulator, the photodiode and the ADC, less the toggle's own
crossing, and its range stays 0 to 1,023. The host calibrates C and D again after ECO 1: C to
the plant's delay in whole cycles, then D to the best match in whole samples. D steps in 10 ns,
and the mean delay moved by about 5 ns, so up to half a sample of misalignment can remain after
calibration (45 degrees at 25 MHz).

With the record on whole samples the LMS converges. On the chip bench (``make eco-converge``, the
ECO 1 RTL with ``FIR_TAPS`` = 6), sixty passes with C = 0 and D = 2 from the new calibration,
mu = 10 and MON_SCALE = 4,096 bring LMS_ERROR down 33 times and the taps to within 7 codes of 1280
and -256, for an identity table, a PRBS shape that switches between two table segments (j = 80 and
400, with a small ramp inside each), a linear plant with one pole at 0.2 a sample, which those two
taps undo, a noiseless 12-bit monitor at the DAC's scale, and DCO and MON_CLK at 20 ns from one
reference. D five samples off does not converge. The residual costs more than the averaged
gain suggests when the drive has content up to the Nyquist rate. The reference model's estimate for
a white drive on the same plant (``eco/lms_residual.py``) gives 38 times lower at no residual, 2.5
times at a quarter sample, with the taps far from the inverse, and no convergence at half a sample.
The host should therefore low-pass its target shapes, as for release 1.2, and check LMS_ERROR after
calibration.

**The arm comes first.** The arm must reach the MON side before the same shot's light, or the MON
side would wait for the next shot. Both leave from the shot start (core edge t0):

=====================================================  ============================
Step                                                   Time after t0
=====================================================  ============================
arm toggle flips (next core edge)                      8.7 ns
arm through the rising synchronizer, seen by the FSM   at most 8.7 + 8.7 + 60 = 77 ns
sample 0 issued, its pair's odd code written           13 core cycles, 113 ns
write pointer through two DCO flops, pair read         at least 40 ns, so 153 ns
toggle through a synchronizer, seen by the FSM         at least 30 ns, so 183 ns
=====================================================  ============================

The 8.7 ns terms are the crossing bound on each wire. The table takes an empty FIFO ahead of sample
0, which the credit loop never allows once ``fifo_ready`` is set. Shots start only with
``fifo_ready``, and in the steady state about 22 entries (440 ns) stand ahead of sample 0, so the
real margin is over 0.5 us. Even at the lowest level the arm is seen at least 106 ns before the
light.

**No arm waits for ever.** The toggle flips on every shot, whether or not the shot armed a capture.

* A DCO-domain reset empties the FIFO, and a flagged entry not yet read is lost. The core drops the
  capture (every CSR reset does), and the MON side starts on the next shot's light, writes and
  acknowledges. That acknowledge clears the outstanding capture, and the shot after it arms again.
* A dropped capture is handled the same way: the MON side still writes and acknowledges, and the
  core, which has already dropped it, only clears the outstanding capture.
* While DCO is stopped no toggle comes and no shot can start, since the credit runs out. The
  core's timeout drops the capture after 71.2 us. When DCO runs again, the flagged entry is read,
  or after a DCO reset the next shot's entry, and adaptation resumes.
* A MON_CLK-domain reset makes the MON side acknowledge at once, as in release 1.2. The wait for
  the light starts only after an arm, and the reference copy of the toggle follows the
  synchronizers in every other state, so a flip that came before the arm is never taken.

The longest capture grows by the wait for the light, at most 32 entries and the pointer crossing
(about 0.9 us), to 31.7 us against the 71.2 us timeout.

The new flops take their domains' resets like the synchronizers beside them: the light toggle the
DCO chip reset, the synchronizers the MON_CLK chip reset, and the MON side's state, ``fall_prev_q``
and the reference copy the MON_CLK reset.

ECO 2: revision register and spare cells
----------------------------------------

Release 1.4 is release 1.3 with ECO 2. It adds a read-only REVISION register at CSR address 0x1A,
so that host software can tell release 1.4 and every later release apart, and eight groups of spare
cells, so that a logic fix after first silicon needs new metal masks only. The ID register and every
existing field stay as they are, so a host written for an earlier release sees no change. REVISION
bits [3:0] hold the revision number and bits [31:4] read 0.

=======  ======================  ========
Release  Change                  REVISION
=======  ======================  ========
1.2      base RTL                0
1.3      ECO 1                   0
1.4      ECO 2                   1
1.5      new layout              2
=======  ======================  ========

Release 1.2 and release 1.3 do not decode 0x1A, so it reads 0 there like any unlisted address.
Every later release steps the number by one, metal-only ECOs included. Since release 1.2 and release
1.3 silicon cannot be told apart, release 1.4 replaces release 1.3 at chip assembly and no release
1.3 die is made. A host that applied release 1.2's calibration of C to ECO 1 silicon would start the
record about 600 ns late.

**Revision bits.** Each bit comes from its own ``revision_bit``, a tie-high and a tie-low cell
placed side by side with the bit's net on one of them. The flow keeps both cells out of its tie
repair and moves the idle one beside the other after the clock trees. A metal-only ECO steps the number by moving
the Metal1 connection of a bit from one cell of its pair to the other, so no base layer changes.
Both cells of every pair carry ``keep``, because synthesis would otherwise remove the one that
drives nothing, and synthesis sees them as cells, so it cannot fold the bits into constants.

The number joins the read answer in the SPI slave (``held_rdata <= rd_data | rd_revision``), not
the register multiplexer, and ``rd_revision`` is the revision while the held request address is
0x1A and 0 otherwise. A request holds its address until the next one starts, which comes after the
answer is taken. The ECO copies the fan-in of every register input that it changes, and the
multiplexer's cones for four bits hold about 300 gates, where this path holds 36. The answer word
is the same as if REVISION stood in the multiplexer, since the multiplexer reads 0 at 0x1A.

**Spare cells.** Eight groups, each of two inverters, a NAND2, a NOR2, an AOI21, an OAI21, a MUX2, a
buffer, one scan flop of the design's own type (``sg13g2_sdfrbp_1``) and their tie cells. The flop's
clock, data, scan data and scan enable are tied low and its reset is tied high (inactive). A tie
cell drives at most eight pins, the Liberty fanout limit, so a group has one tie-high and two
tie-lows for its 21 inputs, and every output is open. The cells and their tie nets carry
dont_touch. The DCO, MON_CLK and SCK groups stand at the centres of their domains' registers (the
DAC FIFO's read side, the MON_CLK capture logic north of the monitor memory, the SPI logic), and
five CORE_CLK groups at the centres of a five-way k-means split of the CORE_CLK registers, so that
they follow the datapath's density. A group whose centre falls in the keep-out or a macro halo
moves to the nearest point outside it. DCO
skew had 6 ps of room on the ECO 1 database, so every group and its tie nets stand at least 60 um
from every cell on a DCO clock net and every lane spine cell. No spare and no ECO 2 cell is on a
clock net.

**Utilization.** The band's upper edge, 52.5% of 2,739,215 um2, left 1,879 um2 on the ECO 1
database (52.4314%). ECO 2 made without spares takes 326 um2 (52.4433%) for the revision logic, its
ties and its repair, and the eight groups take 1,277 um2 (52.4900%).

Release 1.5: lock-in tied to the light
--------------------------------------

Release 1.5 is release 1.4's RTL with the repairs below and REVISION 2, laid out anew from synthesis on
release 1.2's floorplan, so the core, keep-out, macros, grid and pad ring stand where they did. The
flow places the revision tie pairs and the eight spare groups as ECO 2 did, after the clock trees.
A cone ECO on release 1.4's database had no room: ECO 2 left 274 um2 under the utilization band,
and the repairs would have copied about 550 gates (a count of the netlists' cones, estimate).

* The lock-in's t = 0 is the first monitor sample after the light toggle's flip (section Bias
  tracking). Release 1.4 took it from the shot start, about 0.6 us before the light leaves the
  lanes (the pipeline and the DAC FIFO's level ahead of sample 0), through a synchronizer whose
  one-cycle uncertainty and the shot start's place against the DCO edges moved it from shot to
  shot. On the chip bench's modulator (quadrature, V_pi = 512 codes, one pole at 0.3 a sample,
  213 ns from the lane pads to the ADC, MON_CLK 100 ppm fast of DCO), t = 0 falls 213 to 223 ns
  before the light of shot sample 0 at the ADC over 12 shots, where release 1.4 placed it 800 to
  822 ns before. The remaining spread is one sample, and LOCKIN_I of a window moves by no more
  than a one-sample shift of the window makes (``+test=lockin_repeat``). A window offset W
  calibrated on release 1.4 is therefore about 59 samples too large, and the host measures W and
  then the set points again.
* A BIAS write discards the step of a window whose last sample has been summed (section Bias
  tracking).
* The LMS rounding constant 2^(19 + mu) is right for every mu. Release 1.4 added 1, 2 and 4 for mu
  13 to 15, which floored the update.
* The shot window's fit W + 2HN <= 1024 is tested without wrap. Release 1.4 also placed one for
  W >= 1022 with H = N = 255.
* STATUS[18:17] keeps the last shot's bank over the datapath, DCO and MON_CLK resets.
* Writing N = 0 or H = 0 stops the lock-in windows at once (section Bias tracking). Release 1.4
  let the window under way run on, and the idle windows after it, as windows of 256 periods with
  N = 0 or of 512-sample periods with H = 0.
* ``lms_busy`` stays set until the pass has set commit pending (section Captures). In release 1.4
  it fell two cycles earlier, so a shot starting in those cycles armed a capture, and a host shadow
  write or COMMIT with ``lms_en`` clear was served and joined the engine's commit.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 36 20 22

   * - Instance
     - Macro
     - Clock
     - Contents
   * - ``u_wave0`` .. ``u_wave3``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - CORE_CLK
     - shapes, two samples per word
   * - ``u_lintab``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - CORE_CLK
     - 512 ``{value, slope}`` segments
   * - ``u_drvcap``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - CORE_CLK
     - drive capture ``{s, x}``
   * - ``u_moncap``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - A: MON_CLK write, B: CORE_CLK read
     - monitor capture, two samples per word

Each macro sits behind a wrapper (``sram_sp_512x32``, ``sram_tp_512x32``) that ties the BIST inputs
low, the bit masks high and ``A_DLY``, ``B_DLY`` high. The monitor capture has no conflict handling
between its ports. Port A is written only between an arm's arrival and its acknowledge, and port B
is read only while no capture is outstanding, so the ports never meet on one word.

SRAM read budget
----------------

Both SRAM reads in the drive path, the bank-muxed wave read and the table read, sit at the macro's
limit at the slow corner. The register that takes ``A_DOUT`` stands next to the pins with nothing
but a wire before it. The budget for one core cycle at the slow corner (estimate, from the macros'
Liberty model):

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Item
     - Single port
     - Two port (B)
   * - period
     - 8.695 ns
     - 8.695 ns
   * - setup uncertainty, 3%
     - -0.261
     - -0.261
   * - clock to ``A_DOUT``/``B_DOUT``, 0.1 ns clock slew, light load
     - -6.41
     - -6.58
   * - 5% OCV on that arc
     - -0.32
     - -0.33
   * - wire of about 40 um, register setup
     - -0.28
     - -0.28
   * - OCV on the clock branches after the common point
     - -0.05
     - -0.05
   * - slack
     - about 1.4 ns
     - about 1.2 ns

The address side is easy, because the macros' address setup is negative (about -0.7 ns). Hold binds
instead: the Liberty hold on the macro inputs reaches about 1.0 ns at the slow corner. About 320
input pins (address, data in and enables of the seven macros, without the tied BIST pins and masks)
will get hold delay.

Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 20 24 16 40

   * - Clock (SDC)
     - Source
     - Period
     - Drives
   * - CORE_CLK
     - ``core_clk`` pad, west
     - 8.695 ns
     - pipeline, CSR, SPI core side, bias tracker, LMS, write side of the DAC FIFO, read side of the
       monitor FIFO, port B of the monitor capture
   * - DCO
     - ``dco`` pad, north end of the east side
     - 20 ns
     - read side of the DAC FIFO, lane registers
   * - LANE_A_CK, LANE_B_CK
     - generated from DCO, inverted, at ``lane_a_ck`` and ``lane_b_ck``
     - 20 ns
     - the DAC
   * - MON_CLK
     - ``mon_clk`` pad, south
     - 20 ns, both edges
     - DDR capture, monitor FIFO write side, capture state machine, port A of the monitor capture
   * - SCK
     - ``spi_sck`` pad, west
     - 50 ns or more, only during frames
     - SPI shift registers, held frame, toggles

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, except that LANE_A_CK and
LANE_B_CK take 50 ps for setup too. A lane's data and clock leave on the same DCO edge, so that
edge's jitter is common to both. The 0.6 ns of DCO jitter is taken off the setup and hold that the
DAC sees instead (*Dunstable-MDL ports and registers*, section Data sheet). Insertion delay from
the pad is at most 3.5 ns on CORE_CLK, DCO and MON_CLK, and skew at most 0.6 ns on CORE_CLK and
0.5 ns on the others. The clocks are asynchronous to each other. Every crossing is a two-flop
synchronizer, a Gray pointer, or data held still while a synchronized toggle qualifies it:

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Crossing
     - What
     - How
   * - SCK to CORE
     - write frame ``{addr, data}``, read request ``{addr}``
     - held registers, toggle through ``sync2``
   * - CORE to SCK
     - read data and its acknowledge
     - held data, toggle through two SCK flops
   * - CORE to DCO
     - DAC FIFO entries
     - entries in flops, Gray write pointer through two DCO flops
   * - DCO to CORE
     - read pointer, read-side release, ``fifo_ready``, underrun
     - Gray pointer, ``sync2`` for the three levels
   * - CORE to MON_CLK
     - capture arm with C
     - toggle, C held until the acknowledge
   * - DCO to MON_CLK
     - light toggle (shot marker and record start)
     - ``sync2`` on the rising and on the falling edge
   * - MON_CLK to CORE
     - monitor samples with the marker flags, acknowledge, MON release (``mon_ready``)
     - 8-entry Gray-pointer FIFO, toggle, ``sync2``
   * - pad to CORE
     - ``trigger``
     - ``sync2``, then a rising-edge detector

The monitor FIFO is filled at 50 M entries/s and drained by the core at up to 115 M entries/s, so it
never holds more than the pointer crossing's few entries and needs no flow control.

Held data
---------

Three crossings carry words that are not synchronized themselves. Each word is loaded on the same
edge that flips its toggle, the toggle passes two flops of the receiving clock, and the receiver
takes the word only when the synchronized toggle allows it. The constraints bound every path
between the clocks to 8.695 ns, so a word is safe if it is still for longer than that before the
edge that takes it and until after that edge.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 20 20

   * - Word
     - Clocks
     - Qualified by
     - Still before the taking edge
     - Still until
   * - ``held_addr``, ``held_data``
     - SCK to CORE_CLK
     - ``wr_toggle``, ``rd_toggle`` through ``sync2``
     - two core periods (17.4 ns)
     - the 24th edge of the next frame
   * - ``held_rdata``
     - CORE_CLK to SCK
     - ``ack_toggle`` through ``u_ack_sync``
     - two SCK periods (100 ns at 20 MHz)
     - the next read request
   * - ``arm_delay_q``
     - CORE_CLK to MON_CLK
     - ``arm_req_q`` through ``u_arm_sync``
     - two MON_CLK periods (40 ns)
     - the acknowledge has come back

The held SPI frame is the plain case. It changes only at the 24th edge of a read frame or the 64th
edge of a write frame, and the core has taken it within three core cycles of that edge.

**SPI read data.** The core loads ``held_rdata`` and flips ``ack_toggle`` on the same CORE_CLK edge,
when ``rd_done`` answers a read. ``ack_sck`` is the second SCK flop after ``ack_toggle``, so it can
show the new value only after the second rising SCK edge that follows the core edge. The transmit
register loads at the 32nd edge, and only if ``ack_sck`` equals ``rd_toggle`` before that edge, so
``held_rdata`` has been still for at least two SCK periods when it is taken. It changes again only
on the next ``rd_done``. The CSR serves one request at a time, only reads give ``rd_done``, and the
next read request comes at the 24th edge of a later frame, after the load.

The comparison holds only while every read request gets exactly one acknowledge before the next
request. The core answers every read, a refused one too, within the 30 core cycles (261 ns) that
*Dunstable-MDL ports and registers* allows, and two requests are at least 24 SCK periods (1.2 us at
20 MHz) apart. An acknowledge that misses the 32nd edge makes the frame read 0, and it still lands
long before the next request, so the toggles agree again. A chip reset clears both toggles.

**Monitor arm delay.** The core loads ``arm_delay_q`` (C, from ``mon_delay``) and flips ``arm_req_q``
on the same CORE_CLK edge. The MON side reads ``arm_delay_q`` only in CAPTURE_IDLE, on the edge after
``arm_mon``, the second flop of ``u_arm_sync``, has come to differ from ``ack_q``. ``arm_mon`` changes
at the second MON_CLK edge after the core edge at the earliest, so the delay has been still for at
least two MON_CLK periods when it is read.

``arm_delay_q`` changes again only at the next arm, and an arm needs ``capture_outstanding`` low. The
flag is cleared only when ``ack_q`` has come back through ``u_ack_sync``, and a dropped capture keeps
it set until then. The MON side flips ``ack_q`` in one of two ways. It does so after the last capture
write, long after it read the delay. Or it does so while the MON side is held in reset, in which case
the state machine sits in CAPTURE_IDLE and after release sees ``arm_mon`` equal to ``ack_q``, so it
never reads the delay of that arm. A chip reset clears both sides at once. The delay therefore cannot
change between the arm and the edge that reads it.

Resets
======

All resets are active low, asserted asynchronously and released through a synchronizer on the clock
of the logic they reset. The chip reset ``rst_n`` resets everything. CSR bits reset the core
datapath, the DCO domain and the MON_CLK domain one at a time. The SCK domain is reset by the chip
reset alone, because SCK runs only during frames, and chip select clears only the frame in progress.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - What it does
   * - chip (``rst_n``)
     - Everything, including registers, coefficient sets, counters and the integrator. The lane
       clock and lane data registers take it as a synchronous reset on DCO edges, so the lane clock
       stops high after a whole phase and the lane data show the idle code. The SRAM contents
       (table, wave banks, captures) are not reset, and after power-up they are undefined until the
       host loads them (the captures until a capture writes them).
   * - core datapath (RESET[0])
     - Aborts the shot and any LMS pass, clears the pipeline, the FIR history, the bias window and
       the drive capture state, and resets the DAC FIFO as one unit (as a DCO reset does).
       Registers, both coefficient sets and the integrator value are kept. A pass that it aborts
       commits nothing and sets no ``capture_dropped``, since both captures were complete when the
       pass started.
   * - DCO domain (RESET[1])
     - Aborts the shot and resets the DAC FIFO as one unit. Issue stops, samples reaching P12 are
       dropped, the core side is cleared and the read side is held. The credit (64) returns only
       after the read side's release has been synchronized back to the core. The lane clock keeps
       running, and the lane data show the idle code while the read side is in reset or not ready.
       A running LMS pass finishes and commits, since its captures are complete before it starts.
   * - MON_CLK domain (RESET[2])
     - Aborts the shot, drops any capture, resets the monitor FIFO as one unit and the MON side
       capture state machine, and aborts the bias window. Monitor samples resume after the MON
       side's release has been synchronized back (``mon_ready``). A running LMS pass finishes and
       commits, as in a DCO reset.
   * - SCK (``spi_cs_n`` high)
     - Clears the bit counter, the shift registers and MISO at once. The held frame, the toggles and
       their synchronizers are not touched, so a frame that reached its last edge is carried out.

The lane registers are kept out of the CSR resets, and the chip reset reaches them synchronously, so
no reset can cut a lane clock phase short. Every CSR reset and the datapath reset drops an
outstanding capture, as described under Captures. In ``test_mode`` the reset synchronizers pass
``rst_n`` straight through, and the CSR resets and the chip-select clear are masked.

No port accepts a transfer while the logic behind it is in reset. SPI frames are ignored while the
SCK domain is in reset. Memory accesses are refused (sticky ``access_refused``, reads return 0)
while the datapath is in reset. Triggers are ignored and counted while the datapath is in reset,
while a CSR reset is held and until ``fifo_ready``. Monitor samples are discarded while the MON side
is in reset, and the lanes carry only the idle code while the DCO side is in reset. The behaviour at
each port is listed in *Dunstable-MDL ports and registers*, section Resets at the ports.

Minimum lengths
---------------

Each reset must be held long enough for every clock, pipeline and handshake it has to clear.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Reset
     - What must happen while it is held
     - Needs
     - Minimum
   * - chip
     - lane registers see one rising and one falling DCO edge with the synchronous reset (at most
       1.5 DCO cycles), plus pad and tree delay
     - 35 ns
     - 100 ns, with DCO and MON_CLK running
   * - core datapath
     - DAC FIFO read side shows the idle code from the next DCO edge (20 ns), the capture drop is
       seen
     - 30 ns
     - one SPI frame
   * - DCO domain
     - samples issued before the reset drain through P12 and are dropped: 12 cycles plus 2 for the
       synchronizer
     - 122 ns
     - one SPI frame
   * - MON_CLK domain
     - the pending request is synchronized and acknowledged (3 MON_CLK cycles), the acknowledge
       crosses back (3 core cycles)
     - 86 ns
     - one SPI frame
   * - chip select
     - the asynchronous clear and its recovery before the next SCK rising edge
     - a few ns
     - 50 ns high between frames

For the chip reset we ask five cycles of the 50 MHz clocks, about three times what the lane
registers need. The lanes are defined only after such a reset with DCO running. After ``rst_n``
rises, the SCK domain is released on the fourth CORE_CLK edge while ``spi_cs_n`` is high, or on the
fifth if ``u_cs_sync`` misses the first, which is within about 4 core cycles (35 ns), so the first
frame may start 50 ns after ``rst_n`` rises.

The CSR resets are level bits. A host sets one with a frame and clears it with a later frame, and
the two writes take effect at least 64 SCK periods apart, 3.2 us at 20 MHz. That is more than 25
times the longest requirement above, so every CSR reset is long enough by construction. Tests apply
each reset at exactly one frame's length.

Test
====

Scan is full. Every flop becomes ``sg13g2_sdfrbp_1`` and is stitched into four chains,
``scan_in[k]`` to ``scan_out[k]``, in placement order. Falling-edge registers come first in their
chain, and a lockup latch (``sg13g2_dllrq_1``) joins two clock trees wherever a chain passes from
one to the other. The design has 4,972 flops with 6 taps, so each chain holds 1,243 (run record
*First runs of the project checks*) and one load takes about 50 us at the 25 MHz shift clock.

``test_mode`` selects the ``core_clk`` pad in the three test clock muxes (``cell_clock_mux``) of
DCO, MON_CLK and SCK, so every domain shifts and captures on one clock. It also holds the reset
synchronizers transparent and masks the CSR resets and the chip-select clear, so no flop is held in
reset by its own logic during shift. Register banks that load rarely (coefficient sets, LMS
accumulators, CSR configuration, lock-in accumulators) sit behind ``cell_clock_gate``
(``sg13g2_slgcp_1``) with SCE on ``scan_en``, so every gate is open during shift. Each gate takes
its enable from flops.

The ``shift`` mode has one clock, CORE_CLK at 40 ns on ``core_clk``, with 1.2 ns setup uncertainty.
Capture is at the same rate with ``scan_en`` low, for stuck-at faults. The SRAM macros are not in
the chains. Their outputs are observed through the registers at their pins, and their contents are
tested over SPI.

Floorplan
=========

Die and pad ring
----------------

Every signal passes an IHP pad cell, 80 um wide and 180 um deep, and the corners are 180 um square.
The pads stand on the sides that the board fixes:

=======  =======  ========  ============================================================
Side     Signals  Supplies  Contents
=======  =======  ========  ============================================================
west     17       4         clock, reset, trigger, SPI, test and scan
east     14       8         ``dco`` and lane A with three IO supply pairs
north    13       8         lane B with three IO supply pairs
south    13       4         monitor ADC
=======  =======  ========  ============================================================

The east side is the fullest with 22 pads, which fixes the die at 22 * 80 + 2 * 180 = 2,120 um
square, with pads abutting. A filler gap of g between pads adds 23 g (2,166 um with 2 um gaps). The
ring has 88 slots for 81 pads. Between the pad ring's inner edge (1,760 um) and a 1,570 um core
there are 95 um on each side for the core ring and the pad connections.

The built ring keeps at least 2 um of IO filler between two pads, so the die is 2,166 um square
(run record *First placement of the full RTL*). The other sides spread their n pads evenly over the
1,806 um between the corners, (1,806 - 80 n) / (n + 1) apart: 5.7 um on the west and north sides and
24.8 um on the south side. The core ring takes 35 um outside the core (a 10 um offset and two 10 um
rings 5 um apart, the kit's space beside a TopMetal2 line wider than 5 um, rule TM2.bR), and the flow refuses a core that leaves less than 45 um to the pad ring. The built
core leaves about 77 um on each side.

Core
----

The core is square at 52% utilization, counted as cell area plus macro area over the core area less
the keep-out, without fill cells. The routed chip must land within half a point of the target, at
51.5% to 52.5%: a larger core costs die area and wire length, a smaller one routing room and the
room that the last repairs need. The placed database, which the tree and the repairs have still to
grow, is held only under 52%. The keep-out is a square at the southwest corner, a fifth of the core
width on a side. From the first estimate:

::

   macros   6 x 416.64 x 191.34 + 685.49 x 219.77  = 628,970 um2
   cells    32,000 cells, estimated                 = 600,000 um2
   needed   (600,000 + 628,970) / 0.52               = 2,363,400 um2
   side     s^2 (1 - 1/25) = 2,363,400  ->  s        = 1,569 um, taken as 1,570 um
   keep-out 1,570 / 5                                = 314 um square
   check    1,228,970 / (1,570^2 - 314^2)            = 51.9%

The planned size is corrected to the synthesized design: 36,798 logic cells at FIR_TAPS = 6
(41,024 at 8 taps, run record *FIR taps*), against the 32,000 of the first estimate. The design keeps
6 taps and its function as specified; nothing was added or cut to meet the estimate.

The outline is drawn again from each synthesis: the synthesized cell area without buffers, the
growth of the scan swap, and a growth factor on both for the clock trees, the repairs, the hold
buffers and the antenna diodes, with the core snapped to whole rows (3.78 um) and sites (0.48 um).
The factor is measured, not assumed. The third pass grew 27% from the scan netlist to the routed
chip, 1,922 hold buffers of it, and ended at 54.40%. With the hold margins cut at their cause (run
record *Fourth pass to GDS*) the factor is 1.25. For the netlist of the fourth pass (535,600 um2
of logic and 99,393 um2 of scan swap, as the floorplan step reports them):

::

   cells    (535,600 + 99,393) * 1.25                = 793,741 um2
   needed   (793,741 + 628,970) / (0.52 * 24/25)     = 2,850,063 um2
   side     sqrt(2,850,063) = 1,688.2 um            -> 447 rows = 1,689.66 um
   keep-out 1,689.66 / 5 = 337.9 um                 -> 90 rows  = 340.20 um

The keep-out gets no cells and no signal or clock wiring, on Metal1 to Metal5. The TopMetal grid
passes over it.

Regions and macros
------------------

Every macro has its pins on its bottom edge, so R0 faces them south and MX north. Macros keep a
40 um halo and stand on the core edges where they can. Strips 60 um deep are kept free of macros
along the north and east core edges for the lane registers, and along the south edge east of the
keep-out for the ADC capture registers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - north and east edges
     - the 60 um lane strip: lane B registers along the north edge, lane A registers along the east
       edge, each in a fence under its pad
   * - south edge, east of the keep-out
     - the 60 um ADC strip: the capture registers of each ``mon_d`` bit in a fence beside its pad
   * - northwest
     - the four wave banks in two rows facing one channel, with the bank registers and the bank
       select in it
   * - north, middle
     - the table macro at the channel's east end, pins facing the linearizer
   * - northeast
     - DCO domain: FIFO read side near the ``dco`` pad
   * - centre
     - linearizer, FIR, CSR, bias tracker
   * - south
     - monitor capture east of the keep-out and above the ADC strip, pins facing the south pads,
       with the MON_CLK capture logic between it and the pads
   * - southeast
     - drive capture above the ADC strip, pins facing the LMS engine above it
   * - west, above the keep-out
     - SPI, trigger and reset synchronizers

Positions in um from the core's southwest corner, planned for the first 1,570 um core (before
snapping to rows and sites) and as built on the 1,651.86 um core. They follow from the rules, so they
move with the outline:

.. list-table::
   :header-rows: 1
   :widths: 13 9 10 10 10 10 38

   * - Instance
     - Orient.
     - x, planned
     - y, planned
     - x, built
     - y, built
     - Rule
   * - ``u_wave0``
     - R0
     - 0
     - 1,278.66
     - 0
     - 1,357.02
     - top at the strip (60) and halo (40) below the north edge
   * - ``u_wave1``
     - R0
     - 496.64
     - 1,278.66
     - 496.32
     - 1,357.02
     - next column, macro width plus two halos
   * - ``u_wave2``
     - MX
     - 0
     - 947.32
     - 0
     - 1,028.16
     - 140 um channel below the upper row: two halos and 60 um of cells
   * - ``u_wave3``
     - MX
     - 496.64
     - 947.32
     - 496.32
     - 1,028.16
     - as ``u_wave2``
   * - ``u_lintab``
     - R0
     - 993.28
     - 1,278.66
     - 993.12
     - 1,357.02
     - third column of the upper row, at the channel's end
   * - ``u_moncap``
     - R0
     - 317.52
     - 100
     - 332.64
     - 98.28
     - at the keep-out's east edge, strip and halo above the south edge
   * - ``u_drvcap``
     - MX
     - 1,053.36
     - 0
     - 1,134.72
     - 98.28
     - strip and halo from the east edge; built strip and halo above the south edge as well

The floorplan check (``make -C flow check``) holds the placed database to these rules. The drive
capture is where the build departs from the plan. On the south edge it covered the fences of
``mon_d[7]`` to ``mon_d[11]``, so it was lifted by strip and halo like the monitor capture, and the
check now keeps every macro out of the south strip east of the keep-out (run record *Port registers
fenced by their pads*).

The bank registers stand in the channel, about 40 um from the ``A_DOUT`` pins, and the select logic
then drives the table address across at most about 1,000 um, well inside a cycle because the table's
address setup is negative. The monitor capture leaves 60 um of rows below its halo for the capture
registers.

Port fences
-----------

The placer does not put the port registers under their pads by itself. In the first placement of the
6-tap netlist the lane pads spread by up to +2.96 ns, and the worst setup endpoint was an ADC capture
register (-0.065 ns). Every lane pad (clock and data, 26 in all) and every ``mon_d`` pad (12) is
therefore given an exclusive fence at the core edge facing it, centred on the pad's pin. A fence is
28.8 um wide and four rows (15.12 um) deep, well inside its strip. The size is set by the lane
clock's fence, the fullest, where two scan flops, the XNOR, the pad driver and two scan buffers take
about 50 um of the 115 um of rows.

A lane fence holds the pad's launch register (two for the lane clock), its ``cell_lane_gate`` with
a tie cell of its own, and the ``sg13g2_buf_8`` that drives the pad. An ADC fence holds the rising-
and falling-edge capture registers of its bit. Every fenced register passes the scan chain on
through a ``sg13g2_buf_1`` in its fence (52 in all), so the chain wire does not load the launch.
With the fences the worst ADC capture setup slack went from -0.065 to +0.61 ns at placement (run
record *Port registers fenced by their pads*).

The keep-out's placement blockage is lifted for global placement and put back after it, because the
placer counted it inside every fence and diverged. The keep-out has no rows, so no cell can land in
it meanwhile.

Power grid
----------

The core ring is on TopMetal1 and TopMetal2, 10 um wide with 4 um spacing, 10 um outside the core,
and connects to the supply pads. Straps 4 um wide at 75.6 um pitch run on TopMetal1 (vertical) and
TopMetal2 (horizontal) and reach the Metal1 followpins through via stacks. The SRAMs' supply pins
are upright Metal4 stripes (``VDD!``, ``VDDARRAY!``, ``VSS!``, the array supply tied to VDD), so
Metal5 straps 3 um wide at 15 um pitch cross them and connect up to TopMetal1. Signals are routed on
Metal2 to Metal5, inside the allowed Metal1 to Metal5.

The static IR drop must stay within 3% of VDD (36 mV) on each rail under the sustained workload, fed
at the supply pads. A first estimate shows a wide margin. The core draws about 50 mW (estimate:
about 35 mW of logic and clock tree, and about 15 mW in the SRAMs, from a read energy of 36 pJ in
the macro's typical model for one wave and one table read per sample and two reads per cycle during
an LMS pass), so about 42 mA, or 17 mA/mm2 over the core. A TopMetal1 strap (0.021 ohm/sq) fed from
both ends drops J p L^2 R / (8 w) = 1.7e-8 * 75.6 * 1570^2 * 0.021 / (8 * 4) = 2.1 mV at its middle,
a Metal1 rail between straps drops under 0.1 mV, and the ring from four VDD pads adds about 2 mV.
That is about 5 mV against 36 mV, and a hot spot three times as dense still passes.

Lane clock launch and pad spread
================================

Each lane clock is launched like its data. A rising-edge toggle register and a falling-edge register
that copies it are combined in one XNOR (``cell_lane_gate``), so the lane clock is DCO inverted. Its
falling edge leaves with the data from the rising DCO edge, and its rising edge lands in the middle
of the 20 ns eye. Each data bit passes the same XNOR cell with its second input tied high, and all
13 pads of a lane are ``sg13g2_IOPadOut30mA`` driving 5 pF. The toggle register drives input A like
the data bits.

Each lane's data pads must switch within 0.6 ns of its clock pad, at the slow and fast corners. The
budget below is data edge minus clock falling edge at the pads (estimate, from the kit's Liberty at
0.15 ns clock slew, 0.057 pF at the pad input and 5 pF on the pad):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Contribution
     - Slow
     - Fast
   * - launch flop, XNOR and pad, data rising against the clock
     - +0.04 to +0.09 ns
     - +0.27 to +0.29 ns
   * - same, data falling (the XNOR's two arcs of the clock edge differ)
     - 0 to +0.05
     - 0 to +0.02
   * - 5% OCV on both paths after the DCO spine (about 4.6 ns and 1.8 ns each)
     - +/-0.46
     - +/-0.18
   * - window before any offset
     - -0.46 .. +0.55
     - -0.18 .. +0.47
   * - clock launch delayed by 0.05 ns (0.02 ns at fast)
     - -0.51 .. +0.50
     - -0.20 .. +0.45
   * - left for the spine skew, placement and wire within a lane
     - +/-0.09
     - 0.15 late, 0.40 early

The pad's rise is slower than its fall (0.10 ns at slow, 0.32 ns at fast into 5 pF), and the XNOR's
rising output is faster than its falling one, which recovers part of it at the slow corner. An
inverter-forwarded clock would add the flop's clock-to-output, about 0.45 ns, on one side only,
which is why the lane clock takes the same path as the data. The clock launch is therefore set about
0.05 ns late, and the clock-to-data mismatch inside a lane must stay within about 0.09 ns. This is
the tightest margin in the design. Each lane's registers stand under their own pads in the 60 um
strip, fed by a balanced DCO spine of their own, so the 13 wires from register to pad are alike.
Lane B launches at the north pads from the DCO that enters on the east side, and its spine is
balanced to the north strip as its own tree. The pad-spread script measures each lane at both
corners from the first placement on.

As built
--------

Every lane pad, clock and data alike, is driven by its own ``sg13g2_buf_8`` in its fence. The 30 mA
pad's rising delay at the slow corner into 2 pF grows from 3.07 to 3.36 ns as its input edge slows
from 0.02 to 0.64 ns, and ``sg13g2_xnor2_1`` on its own gave 0.3 to 0.9 ns edges (run record *Port
registers fenced by their pads*). Each lane's spine is a feed buffer at the DCO test clock mux, a
trunk buffer at the middle of the lane and an ``sg13g2_buf_8`` tap for each pair of lane
registers, or an ``sg13g2_buf_16`` for a pair wider than 150 um or a tap further than 500 um from
the trunk. The lane clock's toggle register and its copy hang on an ``sg13g2_buf_1`` tap with no
launch buffer, which places the clock pad's fall near the middle of the data edges (run record
*Fourth pass to GDS*). A scan lockup latch behind a lane register hangs on a latch trunk beside the
lane's trunk, with an ``sg13g2_buf_8`` tap of its own, so that it closes with its register and the
lane taps drive only lane registers. The lane trim stage then sizes the cells that load the lane registers for
the window at every corner, and moves lane B's clock tap out along its trunk as an
``sg13g2_buf_8``, trading cell delay for wire delay so that lane B stays centred at slow and
typical (run records *Fifth pass: the flow times as the sign-off does* and *Sixth pass: the lane
window across corners, own checks on the routed chip*).

Sign-off takes the lane clocks' 50 ps of uncertainty off each side of the window, so the pads are
held to +/-0.55 ns at every corner. The table gives the window as built, on release 1.5's database
with the sign-off's extraction (release 1.5 run, commit 7c88085), as the earliest and the latest
data edge against the clock pad's fall, in ns:

=====  ================  ================
Lane   Slow              Fast
=====  ================  ================
A      -0.546, +0.531    -0.193, +0.504
B      -0.549, +0.539    -0.198, +0.508
=====  ================  ================

Both lanes meet the window. The least room is at slow, 1 ps on lane B's earliest edge and 4 ps on
lane A's, and sign-off finds 0.6 ps on lane B at the typical corner (``lane_b_d[11]``, setup) and
0.7 ps at slow (``lane_b_d[6]``, hold). Every pad is listed in the
lane table of *Dunstable-MDL ports and registers*, section Data sheet.

Monitor ADC capture
===================

The ADC data are valid from 2.5 ns before to 2.5 ns after each MON_CLK edge at the pads. Rising- and
falling-edge registers stand in a fence beside each ``mon_d`` pad (section Port fences) on a short
MON_CLK branch. The input pads rise in about 0.13 ns and fall in about 0.68 ns at the slow corner,
so a falling MON_CLK edge reaches its registers about 0.55 ns later than a rising data edge. Hold
binds for the falling-edge registers: the clock latency to them minus the data delay must stay under
about 1.7 ns. Setup binds for the rising-edge registers, whose data delay may exceed the clock
latency by at most about 1.2 ns. A branch latency of about 0.5 ns from the pad meets both, and hold
repair adds data delay only where needed.

As built, the rising-edge registers hang on the MON_CLK tree, and the pad's slow falling edge
(0.85 ns against 0.22 ns rising at slow) put the falling-edge registers, behind the whole tree and
an inverter, 0.75 ns after them. That broke the 0.5 ns skew between port registers. The
falling-edge registers now take a branch of their own from the MON_CLK test mux: one
``sg13g2_buf_16`` beside the mux and an ``sg13g2_inv_4`` at each pair of registers. On the placed
wiring estimate the branch reaches its registers at 2.39 ns against the tree's median of 2.30 ns,
both counted from the edge that each register takes (run record *Third pass to GDS*). The light
toggle's falling-edge synchronizer takes the same branch, on a tap of its own that is balanced
after the trunk, since it stands near the mux and well ahead of the ADC fences.

Release 1.5's tree reaches the rising-edge registers 2.96 ns after the edge at slow, and the data
missed hold there by 48 ps once routed, where no repair step reaches (run record *Release 1.5,
first pass*). Each ``mon_d`` bit therefore passes one ``sg13g2_dlygate4sd3_1`` in its pad's fence
before its two registers, which moves the sampling point back towards the middle of the window.
