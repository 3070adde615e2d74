Uplink echo canceller specification
===================================

The uplink echo canceller removes the echo of its own uplink from four
carriers of one antenna branch in a DAS remote unit. A remote that is mounted
near the master unit's donor antenna hears its own uplink again: the donor
rebroadcasts what the remote sent over fiber, and that signal couples back into
the service antenna after the fiber delay plus the master's processing. The
fiber delay drifts with temperature, so the loop delay is measured all the
time.

The design has two levels. The top level, ``echo_canceller``, takes the
wideband uplink from the converter block, feeds it to four identical hardened
partitions, ``carrier_canceller``, and collects their cleaned carriers for the
framer. Between the partitions sits the delay estimator, which finds the loop
delay from a low-level pilot that every partition adds to its output. The
process is IHP SG13G2 and the core clock is 118 MHz.

Each partition mixes its carrier to zero frequency, decimates by 8, rejects
the neighbouring carriers in a channel filter and cancels the echo with a ``TAPS``-tap complex normalized-LMS filter (``TAPS`` = 8).
The filter's reference is the partition's own output, delayed in a
1,024-sample buffer by the bulk delay that the estimator commands. When the
bulk delay changes, every partition shifts its taps by the same step in the
same carrier sample, so the filter does not have to converge again.

This document defines the behaviour exactly enough for a bit-exact reference
model. The ports, registers and packet formats are in the interface
description. The review of this plan is in the design review table.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 8.47 ns (118 MHz)
     - every datapath register of both levels
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - the ring node and the ring side of the register bridge, top only

The two clocks are asynchronous. The only crossings are in the register
bridge, and each is a two-flop synchronizer behind the ``synchronizer``
wrapper or a holding register that a synchronized toggle qualifies.

A carrier sample slot is 16 ``core_clk`` cycles, which is eight wideband
samples. The top's slot timer is a free-running 16-cycle counter. It is
aligned once after reset to the first ``conv_valid`` that it sees, and from
then on it runs until the next core reset. Top slot *t* is numbered from 0 at
that alignment. If wideband sample 8\ *t* is at the ``conv_data`` pins in cycle
*c*, cycle 0 of top slot *t* is cycle *c* + 2. Each partition sees the same
slot two cycles later at its input registers. Its own slot *t* starts in the
cycle in which its registered ``slot_start`` is high, and its slot cycles
count 0 to 15 from there.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
synchronized in the top by a ``reset_synchronizer`` wrapper (asynchronous
assertion, release after two clock edges). The partition's ``core_rst_n`` is
driven from the top's core reset root and is synchronized again inside the
partition. ``test_mode`` bypasses every reset synchronizer at its output,
which is the reset root of its domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does alone
   * - ``core_rst_n``
     - 160 ns (4 ``ring_clk`` cycles, 19 ``core_clk`` cycles)
     - Every core register of both levels returns to its reset value:
       registers, taps, fill counts, estimator state, FIFOs and counters. The
       slot timer waits for a new ``conv_valid``. The ring node keeps
       forwarding packets. A packet for this node whose byte 2 the node takes
       at the fourth ring edge after the fall or later is marked busy and not
       performed. A request that the
       ring side accepted earlier, and an access that the reset cuts short,
       is performed once after the reset.
   * - ``ring_rst_n``
     - 160 ns (4 ``ring_clk`` cycles)
     - The ring node and the ring side of the bridge return to reset.
       ``ring_out_frame`` and ``ring_out_data`` are 0 during the reset. The
       core logic and its registers keep running and keep their values. The
       core side of the bridge completes an access that it has started,
       drops a request that it has not yet started, and realigns its
       handshake register to the ring side's reset value.

Each side of the register bridge runs on the reset of its own domain alone,
so every register of a side changes at an edge of its own clock and the
logic that samples it sees one state. A side sees the other side's reset as
data, through a two-flop synchronizer of the other side's active flag. The
ring side marks packets busy while it sees the core side in reset. The core
side's handshake registers have no reset, so a core reset alone keeps a
request that the ring side has accepted. While the core side sees the ring
side in reset, it starts no access and sets its acknowledge toggle to the
ring side's reset value. A ring reset clears the request toggle together
with the ring side's active flag, and the toggle passes one flop more on its
way to the core, so the core sees the flag fall no later than the change
that the reset makes to the toggle, and never takes it for a request. The
bridge reset skew bench holds these rules with the clears of one reset
spread by 30 ps and 5 ns (verification notes, Register bridge reset skew).
The minimum length is three cycles of the slower clock plus one for margin, so
that the synchronizer of the other domain always sees it.

A partition does nothing until the first ``slot_start`` after its reset ends.
Its reset root releases before the first ``slot_start`` of the top can reach
it, so all four partitions start on top slot 0.

The core reset root reaches its loads, every core register of the top and
the four partitions' ``core_rst_n`` pins, through a buffer tree that the
layout builds from the placement. Each buffer drives at most eight loads,
every load sits the same number of buffers from the root, and no repair
changes the tree. The release reaches every load in the cycle in which the
root releases, which is checked as recovery at the slow corner and removal
at the fast corner in ``func``. In ``shift`` the root follows the pin, and
the pin reaches every load within one tester period.

Modes
~~~~~

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1, and
both clocks run at 40 ns from the tester, in phase. Scan uses mux flip-flops on
every register. The spare flip-flops (Spare cells) stay plain and outside the
chains. Every clock gate is an ``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper, with its test enable on ``scan_en``. Each partition has
4 chains and the top has 4 chains of its own. The ring-domain flip-flops are at
the end of top chain 3, behind a lockup latch. No chain ends on the first
stage of a synchronizer. ``core_rst_n``, ``scan_en`` and ``test_mode`` are
never registered between the pins and their roots.


Data flow
---------

Wideband input
~~~~~~~~~~~~~~

The converter block's transport layer delivers the uplink band as signed
16-bit I and Q (I in ``conv_data[31:16]``, Q in ``conv_data[15:0]``) with
``conv_valid``, one complex sample every two cycles (59 Msps). After
alignment, samples are expected in the even cycles of the slot timer. The
converter input handles each expected cycle as follows.

The even and the odd cycle of each pair are judged apart.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``conv_valid``
     - result
   * - even
     - 1
     - the sample is passed on
   * - even
     - 0
     - a zero sample is passed on, the missing-sample count is incremented
       and its sticky status bit is set
   * - odd
     - 1
     - the sample is dropped, the out-of-phase count is incremented and its
       sticky status bit is set
   * - odd
     - 0
     - nothing

A valid in the odd cycle alone therefore counts as both a missing and an
out-of-phase sample.

The slot timer never waits for the converter, so every slot carries exactly
eight wideband samples. The samples are broadcast with equal register depth
to every partition. At a partition's input registers, ``wide_valid`` is high
in slot cycles 0, 2, ..., 14, and the sample in cycle 0 is the first of the
slot. Wideband samples are numbered *u* = 0, 1, 2, ... from the first sample
of top slot 0.

Realign command
~~~~~~~~~~~~~~~

Writing 1 to bit 2 of the top's ``control`` register is a realign command.
Every partition expects a slot start exactly every 16 cycles once it has
started, and only a core reset starts the partitions afresh, so from release
1.1 the slot timer never moves its slots on a realign. The command only checks
that the stream is still in phase with the timer, and reports a stream that is
not. The timer runs from cycle 0 of top slot 0 to the next core reset.

The command takes effect in the cycle after the register write. It is judged
at the end of the top slot that contains that cycle, on ``conv_valid`` at the
pins in cycle 14 of that slot, even where that cycle came before the command.
A command that takes effect in cycle 15 is therefore judged at once.

.. list-table::
   :header-rows: 1

   * - when the command takes effect
     - ``conv_valid`` at the pins in cycle 14
     - outcome
   * - before cycle 0 of top slot 0 (after a core reset, before the stream
       or in the two cycles between the first ``conv_valid`` and slot 0)
     - any
     - dropped, and nothing is set, because the first ``conv_valid``
       aligns the timer anyway
   * - in a slot of the running timer
     - high
     - accepted, and the timer runs on unchanged
   * - in a slot of the running timer
     - low
     - refused, the timer runs on unchanged and status bit 5 is set in
       cycle 0 of the next slot

Bit 5 therefore records that no sample was at the pins in cycle 14 of the
judged slot. A pause that spans cycle 14 and a stream in the odd cycles both
set it, and so does a single missing sample in that cycle. Bits 0 and 1 and
their counts tell these apart. A stream that is valid in every cycle is
accepted, and bit 1 shows its dropped samples. To take up a new phase of the
stream, you must apply a core reset, which also clears the taps and the
estimator's state.

A core reset clears a command that waits for its slot's end, and bit 5. A ring
reset leaves both as they are. A ring reset during the packet that carries the
command performs the register write once or not at all, as for any register
write. The cycle of the register write cannot be seen at the ports, so seen
from the ring the outcome is defined where ``conv_valid`` in cycle 14 is the
same in every slot that the write can land in, and either outcome can occur
otherwise. A realign written alone (``control`` = 0x04) also clears the
estimator enable. Write the current value of ``control`` with bit 2 set.

Release 1.0 handled a refused command instead by stopping the timer until the
next ``conv_valid``. That gave the partitions a slot longer than 16 cycles,
after which their outputs were not defined until the next core reset (design
review F2). From release 1.1 no register write and no converter gap can
change the length of a slot.

Carrier mixer
~~~~~~~~~~~~~

The mixer has a 32-bit phase accumulator φ, cleared by reset. For each
wideband sample *u*, the mixer uses the current φ and then adds the phase
increment register (``phase_increment``). The sine and cosine come from a
quarter-wave table of 256 signed 16-bit entries::

    Q[i] = round(32767 * sin(pi/2 * (i + 0.5) / 256)),   i = 0 .. 255

with Python's ``round`` (half to even; no entry is a tie). With quadrant
``q = φ[31:30]`` and index ``a = φ[29:22]``:

.. list-table::
   :header-rows: 1

   * - q
     - sine s
     - cosine c
   * - 0
     - Q[a]
     - Q[255 - a]
   * - 1
     - Q[255 - a]
     - -Q[a]
   * - 2
     - -Q[a]
     - -Q[255 - a]
   * - 3
     - -Q[255 - a]
     - Q[a]

The mixer multiplies the sample x = I + jQ by c - js::

    m_re = sat16((I*c + Q*s + 2^14) >> 15)
    m_im = sat16((Q*c - I*s + 2^14) >> 15)

Here and below, ``>>`` is an arithmetic shift of a two's-complement integer
(floor division by a power of two), and ``satN`` limits a value to the signed
N-bit range.

A new phase increment is written in four bytes. Bytes 0 to 2 are held, and
the whole increment takes effect on the write of byte 3. A write of byte 3
with ``cfg_select`` at the pins in cycle *c* changes the increment that is
added after every wideband sample at the ``wide_data`` pins from cycle
*c* + 1 on.

Carrier decimator
~~~~~~~~~~~~~~~~~

Three half-band stages each decimate by 2, from 59 to 29.5, 14.75 and
7.375 Msps. Each stage has an integer impulse response ``h`` with gain
``2^S`` and computes, for stage output *i* from stage inputs *x*::

    out[i] = sat16((sum over k of h[k] * x[2i + 1 - k] + 2^(S-1)) >> S)

where inputs before the partition's start are 0. I and Q are filtered alike.

.. list-table::
   :header-rows: 1

   * - stage
     - rate out
     - h
     - S
   * - 1
     - 29.5 Msps
     - -1, 0, 9, 16, 9, 0, -1
     - 5
   * - 2
     - 14.75 Msps
     - 3, 0, -28, 0, 153, 256, 153, 0, -28, 0, 3
     - 9
   * - 3
     - 7.375 Msps
     - -14, 0, 122, 0, -434, 0, 1151, 0, -2826, 0, 10193, 16384, 10193, 0,
       -2826, 0, 1151, 0, -434, 0, 122, 0, -14
     - 15

The stage 3 output whose last input comes from wideband sample 8\ *n* + 7,
the last sample of slot *n*, is called x[n]. The half-band passband is
+-2.5 MHz, and stage 3 attenuates by at least 47 dB above 4.875 MHz. The
channel filter below turns x[n] into carrier sample *n*, called d[n], which
both the canceller and ``received_data`` use.

Channel filter
^^^^^^^^^^^^^^

The partition serves one carrier up to 5 MHz wide. You should take that as a
5 MHz channel whose occupied band is +-2.25 MHz, as for a 5 MHz LTE channel,
with neighbouring carriers at 5 MHz spacing whose occupied band starts
2.75 MHz from the carrier's centre. The whole chain from the mixer's output to
d[n] (stages 1 to 3 with their aliasing, and the channel filter) must meet the
following, measured with tones at the decimator's input.

.. list-table::
   :header-rows: 1

   * - figure
     - requirement
     - design
   * - passband ripple over +-2.25 MHz
     - at most 0.5 dB peak to peak
     - 0.40 dB
   * - adjacent-carrier rejection, any tone from 2.75 to 7.25 MHz on either
       side, against the largest passband gain
     - at least 40 dB
     - 49.3 dB, least at 2.75 MHz
   * - gain at zero frequency
     - no requirement
     - exactly 1
   * - group delay of the channel filter
     - no requirement
     - 15 carrier samples (2.03 us)

The half-band stages alone cannot meet this. Tones from 2.5 to 3.69 MHz pass
them, and tones from 3.69 to 4.875 MHz fold back to between 2.5 and 3.69 MHz
at 7.375 Msps. The channel filter removes both at the carrier rate, and
stage 3 keeps what lies above 4.875 MHz from folding into the passband. The
filter also lifts the half-band droop at the passband edge. This replaces the
earlier rule that carriers on one branch be spaced so that no neighbour falls
between 2.5 and 4.875 MHz from a carrier's centre. Carriers may now sit at
5 MHz spacing.

The chain's gain is exactly 1 at zero frequency, but its ripple lifts it to
+0.40 dB at 2.16 MHz, and almost as much at 1.73 MHz. Stages 1 to 3 alone
reach +0.06 dB. A passband tone above about -0.40 dBFS at the converter
therefore clips at d[n]. For a full-scale complex tone at 2.1588 MHz, the
model's test of the headroom (``test_passband_tone_clips_at_d``) finds the
filter's rounded sums at up to +-34,139 before sat16, and d[n] at a rail, in I
or Q, in 203 of 536 samples, against 82 for x[n]. The largest such tone that
d[n] carries without a clipped sample is 31,305 (-0.40 dBFS). The sums
saturate and never wrap. The requirements set no headroom, so you should keep
the converter's passband tones 0.4 dB under full scale where d[n] must not
clip. The ``full_scale_tone`` case checks the RTL's d[n] against the model
for that tone.

The filter is symmetric with 31 taps, an integer impulse response ``h`` with
gain ``2^S`` and S = 14, and computes for each carrier sample *n*::

    d[n] = sat16((sum over k = 0 .. 30 of h[k] * x[n - k] + 2^(S-1)) >> S)

where x before the partition's start is 0. I and Q are filtered alike. The
16 distinct coefficients are h[0] to h[15], and h[30 - k] = h[k].

.. list-table::
   :header-rows: 1

   * - k
     - h[k]
     - k
     - h[k]
   * - 0
     - -121
     - 8
     - 502
   * - 1
     - -157
     - 9
     - 7
   * - 2
     - 147
     - 10
     - -811
   * - 3
     - -5
     - 11
     - 1049
   * - 4
     - -212
     - 12
     - 13
   * - 5
     - 266
     - 13
     - -2248
   * - 6
     - 2
     - 14
     - 4588
   * - 7
     - -409
     - 15
     - 11162

``scripts/generate_channel_filter.py`` designs the filter and writes the
coefficient table ``rtl/channel_coefficients.sv``. It designs by iteratively
reweighted least squares with a stopband weight, corrects the half-band
droop, and picks the fewest taps whose unrounded design keeps 0.1 dB of
margin on the ripple and 7 dB on the rejection. It then picks the smallest S
that keeps the ripple margin and loses no more than 1 dB of rejection to
rounding, which leaves 6 dB of margin. No design with 29 taps or fewer meets
these margins.

The filter has two multipliers, one for I and one for Q, each time-shared
over the 16 cycles of a sample. Each cycle it registers one symmetric pair
of the delay line, x[n - k] + x[n - 30 + k], or the centre sample, and
multiplies the 17-bit sum by h[k] in two register stages: the products of the low 8 and
the high 8 bits of the coefficient, then their sum with the accumulator. The
15 products of the older samples of d[n] run before x[n] arrives, and only
the pair of x[n] and x[n - 30] runs after it. The slot schedule below gives
the cycles. d[n] is therefore ready four cycles after x[n], and the filter
adds no slot of latency. It does add 15 samples to the loop delay that the
estimator measures, and d[n] is centred on wideband sample 8\ *n* - 170
instead of 8\ *n* - 50.

The words of each part (I or Q) are as follows. Σ|h| is 32,236, so the sum
can reach 1.97 times full scale, and the widths hold it without a wrap. A
30-bit accumulator would wrap on a full-scale passband tone, and a signed low
byte would give 13 of the 31 coefficients wrong.

.. list-table::
   :header-rows: 1

   * - word
     - width
     - range
   * - delay line
     - 30 words of 16 bits, x[n - 1] to x[n - 30]
     - full scale
   * - pair
     - 17 bits, signed
     - -65,536 to 65,534
   * - coefficient
     - 16 bits, h[k] = 256 * high + low
     - low byte unsigned, 0 to 255, high byte signed, -9 to 43
   * - low product, pair times low byte
     - 26 bits, signed
     - magnitude at most 65,536 * 255
   * - high product, pair times high byte
     - 25 bits, signed
     - magnitude at most 65,536 * 43
   * - accumulator, starting at 2^13 and adding low + 256 * high
     - 31 bits, signed
     - magnitude at most 32,768 * 32,236 + 2^13 = 1,056,317,440, below 2^30
   * - sum >> 14, before sat16
     - 17 bits, signed
     - -64,472 to 64,471

The pilot is white across the 7.375 MHz of the carrier rate, and its echo
now passes the channel filter. The filter keeps 68% of the pilot's power,
and its centre tap of 11162 / 16384 lowers the correlation peak by up to
3.3 dB, while the mean magnitude of a search comes mostly from the wanted
signal inside the passband. A search's peak-to-mean ratio therefore falls,
in the last search of the ``estimator_move`` case from about 13 to about 12
quarters of the mean, which you should allow for when you set
``threshold``.

Every partition adds the same pilot, so at 5 MHz spacing a neighbour's pilot
echo also falls partly inside this carrier's band, where the channel filter
passes it. If it returns white across the neighbour's carrier rate, with the
same pilot level and echo coupling, 0.159 of its power reaches d[n], which
is -6.3 dB against the carrier's own pilot echo for one neighbour and
-3.3 dB for two. It moves neither the estimator's peak nor the taps, but it
cannot be cancelled. The integration notes (Carrier spacing and the pilot)
make it an integration condition: the master limits each carrier's echo to
+-2.5 MHz, which lowers it to -26.4 dB, or the system accepts it.

Canceller
~~~~~~~~~

The canceller keeps ``TAPS`` complex taps w[k], each a pair of signed 24-bit
numbers in units of 2^-22, and a bulk delay D in carrier samples. The
reference signal is the partition's own output y, delayed by D. The window
of sample *n* is

    r_n[k] = y[n - D - k],   k = 0 .. TAPS - 1,

where y[j] is 0 for every j < 0, meaning any sample not written since the
partition's reset. The reference buffer holds 1,024 samples, so D runs from
2 to 1,024 - ``TAPS`` (1,016 with 8 taps, 138 us).

For each sample *n* the canceller computes, with the taps w that are current
for sample *n*::

    t[k]   = w[k] >> 8                                  (16-bit I and Q)
    acc    = sum over k of t[k] * r_n[k]                (complex product)
    est    = (acc + 2^13) >> 14                         (I and Q apart)
    e[n]   = sat16(d[n] - est)
    y[n]   = sat16(e[n] + pilot[n])
    P[n]   = sum over k of (re(r_n[k])^2 + im(r_n[k])^2)

If cancelling is disabled in the control register, est is 0. If the pilot is
disabled, pilot[n] is 0. y[n] goes to ``cleaned_data`` and into the reference
buffer. d[n] goes to ``received_data``.

Normalized step
^^^^^^^^^^^^^^^

The step for e[n] uses the power of the same window::

    P'  = P[n] + 2^8 + (epsilon << 16)
    p   = floor(log2(P'))                   (8 .. 36)
    m   = P' >> (p - 8)                     (256 .. 511)
    rcp = floor((2^24 - 1) / m)             (32,832 .. 65,535, a table)
    a   = p + mu_shift - 14
    g   = sat16(shift(e[n] * rcp, a))       (I and Q apart)

where ``shift(v, a)`` is ``(v + 2^(a-1)) >> a`` for a > 0, v for a = 0 and
``v << -a`` for a < 0. ``epsilon`` and ``mu_shift`` are registers. g is
therefore e[n] * 2^(30 - mu_shift) / P' to within the table's precision.

Tap update
^^^^^^^^^^

The update for e[n] is computed on the window of sample *n*, as the lanes
hold it (see delay steps below), and for each k::

    u_re[k] = (re(g) * re(r[k]) + im(g) * im(r[k]) + 2^7) >> 8
    u_im[k] = (im(g) * re(r[k]) - re(g) * im(r[k]) + 2^7) >> 8

which is g times the conjugate of r[k]. The update is added, with 24-bit
saturation of each part, to the taps used for sample *n* + 2 (32 cycles
later). The filter of sample *n* + 2 therefore uses taps that contain e[n],
and no filter reads a mix of old and new taps. If adaptation is disabled in
the control register, the update is 0.

Bulk delay and tap shift
^^^^^^^^^^^^^^^^^^^^^^^^

The delay register D is 2 after reset. A command (``delay_value`` with a
one-cycle ``delay_load``) is held in the partition's input register and
taken at the next slot start. A ``delay_load`` at the pins in the cycle of a
``slot_start`` is taken at that slot start, and of two commands before one
slot start the later is taken. The partition clamps the value to 2 to
1,024 - ``TAPS`` and sets a sticky status bit when it does. With
s = D_new - D_old and s not 0, the order of events for the sample *m* whose
window is read first with D_new is as follows.

1. The update for e[m - 2] is added to the taps as the lanes hold it.
2. The taps shift: w[k] takes the value of w[k + s], and a tap whose source
   k + s lies outside 0 to ``TAPS`` - 1 is cleared.
3. The window of sample *m* - 1, which the lanes keep for the update of
   e[m - 1], shifts in the same way, r[k] taking r[k + s] or 0.
4. The window of sample *m* is read with D_new, and the filter of sample *m*
   uses the shifted taps.

The update for e[m - 1] is therefore written to tap k - s, and dropped where
k - s is out of range. A step of ``TAPS`` or more clears every tap. The
first sample with the new D is filtered with taps that match its window.

A command with s = 0 changes nothing. The clear-taps command of the control
register clears every tap and drops the update for e[m - 2] at the next slot
start (slot *m*), before a delay command of the same slot start is taken.
The update for e[m - 1] is added to the cleared taps.

The figure ``step_recovery_samples`` is the number of carrier samples after
a one-sample delay step until the echo residual is again within 1 dB of its
settled level. The limit is 200.

The echo residual of a sample is \|e[n] - d0[n]\|\ :sup:`2` summed over the
four carriers, with d0[n] as under echo suppression below. Its settled level
is the level at which it settles with the new delay: the mean residual over
the 512 samples before the next delay command, or before the end of the
stream, which must begin at least 400 samples after the step. From the step
on, the residual is averaged in blocks of 16 samples. The recovery is the
start of the first block from which four blocks in a row, all before the
settled window, lie at most 1 dB above the settled level. A block below the
settled level counts as recovered, because the residual there is lower than
it will stay. A step without such a block has no recovery and misses the
limit.

The limit holds for ``mu_shift`` from 0 to 5, for an echo path that holds
still during the recovery. The settings 0 to 5 include the reset value 4,
and you should not set ``mu_shift`` above 5 while steps must recover within
it. The channel filter spreads the echo over about +-5 samples, so
the residual that lies outside the window changes with the window's place on
the echo. With a reference dominated by the white pilot, a step of +1 that
moves the echo peak from tap 4.4 to tap 3.4 lowers the settled level by
2.2 dB. The new last tap must then converge, and it converges at the rate
that ``mu_shift`` sets. The table gives the reference model's recovery for
the echo of the ``delay_step`` case (loop delay 100.4 samples, D from 96
to 97), against the level at which the residual settles with the new delay,
from run ``step-recovery``.

.. list-table::
   :header-rows: 1

   * - ``mu_shift``
     - pilot alone (``pilot_level`` 255, no traffic)
     - traffic of the ``delay_step`` case
   * - 0, 1, 2
     - 16 samples
     - 0
   * - 3
     - 32
     - 0
   * - 4 (reset)
     - 64
     - 0
   * - 5
     - 128
     - 0
   * - 6
     - 272
     - 0
   * - 7
     - 544
     - 0
   * - 8
     - 1,072
     - 0
   * - 9
     - 2,096
     - not run
   * - 10 to 15
     - not run
     - not run

Settings 6 and above miss the limit with the pilot alone. Each step of
``mu_shift`` halves the update, and the measured recovery doubles from 5 to
9, so 10 to 15 were not run. With the traffic of the ``delay_step`` case,
the wanted signal in the error sets the residual, the levels before and
after the step differ by less than 0.2 dB, and the residual recovers at once
at every setting measured. At ``mu_shift`` 5 with the pilot alone, an echo
peak at tap 4.2, 4.3, 4.4, 4.5, 4.5625 or 4.625 before the step gives 64 to
128 samples, and one at tap 4.75, where a tracking step at the reset
``hysteresis`` of 3 takes place, gives 0. A step of -1 that moves the peak
off centre raises the settled level by up to 2.2 dB, and the residual
reaches the new level at once (0 samples at ``mu_shift`` 4 to 6). Against
the level before the step, such a residual never comes back within 1 dB,
whatever ``mu_shift`` is, so the settled level is the one with the new
delay.

Echo suppression
^^^^^^^^^^^^^^^^

The echo suppression S of a stream is the power of the echo in d[n] over the
power of what is left of it in e[n]::

    S = 10 log10(sum |d[n] - d0[n]|^2 / sum |e[n] - d0[n]|^2)

d0[n] is the d[n] that the partition forms from the wanted carriers alone,
without the echo and the converter noise, so the noise counts as echo. The
sums run over the four carriers and over 512 consecutive carrier samples
that begin at least 400 samples after D last changed or the taps were last
cleared. While nothing saturates, e[n] - d0[n] equals
y[n] - sat16(d0[n] + pilot[n]), which you can take from the framer words.

The taps model the echo as y delayed by D to D + 7. In the testbench's echo
streams the echo is y at a fractional delay, band-limited to 0.42 of the
carrier rate, and it passes the decimator and the channel filter on its way
to d[n]. The echo of the white pilot keeps the whole impulse response of
that path, which spreads over about 13 samples around its peak. With
``lead`` = 4 the peak lies between taps 3.5 and 4.5, and 1.24% to 2.20% of
the energy falls outside the window. The suppression of a white output is
therefore at most 16.6 dB for a peak near tap 4.3 and 19.1 dB for one on
tap 3.5. At 135 us the peak falls on tap 3.69 with 1.37% outside, which
gives 18.6 dB. The traffic part of y is already band-limited, and a fit of
8 taps leaves its echo about 33 dB down. When traffic dominates y, however,
the wanted signal in d[n] enters every tap update as noise, and the step
size sets the suppression rather than the window. An echo path that spreads
the echo further loses more outside the window, so the figures below hold
for echo streams like those of the testbench.

.. list-table::
   :header-rows: 1

   * - output y
     - settled echo suppression
     - model, least and typical
   * - pilot about 14 dB above the wanted signal (``pilot_level`` = 255,
       wanted carriers at -30 dBFS), echo 6 dB under y, ``mu_shift`` and
       ``epsilon`` at their reset values, no neighbour's echo inside the
       carrier's band (each carrier's echo limited to +-2.5 MHz, integration
       notes, Carrier spacing and the pilot)
     - at least 14 dB
     - 14.9 dB with the peak on tap 4.31, 17.6 dB at 135 us
   * - wanted signal about 26 dB above the pilot (``pilot_level`` = 8,
       wanted carriers at -20 dBFS), echo 6 dB under y, ``mu_shift`` and
       ``epsilon`` at their reset values
     - at least 4 dB
     - 4.8 dB, 5.9 dB at a loop delay of 100.4 samples

The least figures are those of the model over every such window of eight
seeds of each stream, the ``loop_limit`` setup at loop delays of
1,019.6875, 1,019.3125, 123.6875 and 123.3125 samples and the ``workload``
at 100.4 samples. The typical ones are those of the two committed cases.
The specified figures leave 0.9 dB and 0.8 dB under the least.

Slot schedule of the canceller
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each lane has one 16 x 16 multiplier with two register stages (partial
products and compression, then the final adder), because a multiply takes
nearly 7 ns at the slow corner and a scan flip-flop's clock-to-output and
setup leave 7.0 ns of the period. In one slot a lane computes its tap's four
filter products and the four update products. The two products of the window
power are computed by the lanes of positions 0 and ``TAPS`` - 1 alone, or by
every lane in the slots listed under Window power below. In the table, slot
*n* is the canceller slot in which the window of sample *n* is read, which is
partition slot *n* + 1. The wideband samples of d[n] end in partition slot
*n*, and d[n] leaves the channel filter in cycle 12 of partition slot
*n* + 1. Cycles are partition slot cycles.

.. list-table::
   :header-rows: 1

   * - slot
     - cycles
     - work
   * - n - 1 and n
     - 9 to 15, then 0 to 7
     - channel filter products of the older pairs and the centre sample of
       d[n]
   * - n
     - 0
     - delay command and the registers ``control``, ``mu_shift``,
       ``epsilon`` and ``pilot_level`` taken, for sample n; read addresses
       set with the new D
   * - n
     - 1 to ``TAPS`` / 2
     - window reads, one from each SRAM per cycle, captured a cycle later
       and loaded into the current samples of their two lanes a cycle after
       that, in cycles 3 to 2 + ``TAPS`` / 2
   * - n
     - 1
     - lanes whose source tap lies outside the window marked, in a slot that
       takes a delay step
   * - n
     - 8
     - x[n] from stage 3, product of its pair with x[n - 30]
   * - n
     - 11 to 14
     - tap reads and filter products
   * - n
     - 12
     - d[n] from the channel filter, held for the error
   * - n + 1
     - 0 to 2
     - adder tree, error e[n] (I, then Q)
   * - n + 1
     - 2
     - every lane's current sample, window n, copied to its previous sample
       at the end of the cycle
   * - n + 1
     - 3
     - output y[n] and d[n]
   * - n + 1
     - 3 to 4
     - power products of window n, on the lanes' previous samples
   * - n + 1
     - 6 and 7
     - adder tree, P'[n] in cycle 6 and the running sum S[n] in cycle 7,
       each added a cycle later
   * - n + 1
     - 8 to 15
     - leading one, mantissa, reciprocal, step multiply and rounding shift;
       step g for e[n] to the lanes in cycles 15 and 0
   * - n + 1
     - 9
     - SRAM write of y[n]
   * - n + 1 and n + 2
     - 15, then 0 to 2
     - update products for e[n], on the lanes' previous samples
   * - n + 2
     - 2 and 4
     - taps written (I, then Q), before the tap reads at 11, zero in the lanes
       marked in slot n + 1 or n + 2

The power products run on the previous samples in slot *n* + 1 rather than
in slot *n*, because with 16 taps the window is complete only in cycle 11 and
the lanes' multipliers are busy from then on. Every lane copies its
current sample to its previous sample in the same cycle, at the end of
cycle 2, once the last update product of e[*n* - 1] has taken the previous
sample. A new window sample is loaded into the current sample alone. From
cycle 3 on, every previous sample therefore holds window *n*, whichever cycle
its lane loads in, and that window is the one that the power products of
cycles 3 and 4 and the update products of e[*n*] use. With 16 taps the reads
take eight cycles, the last lanes load in cycle 10, and the schedule still
fits, because each SRAM then makes at most nine accesses in a slot.

A delay step moves no tap data. Lane *L* holds tap (*L* - offset) mod
``TAPS``, and a step of s adds s to the offset in cycle 1 of slot *m*. In
the same cycle the lanes whose new source tap lies outside the window are
marked. A marked lane writes zero to its taps in cycles 2 and 4 of slots *m*
and *m* + 1, so it takes neither the update for e[*m* - 2] nor the one for
e[*m* - 1], and its filter of sample *m* already uses the cleared tap. This
gives exactly the shift rules above at a cost of a few gates per lane
instead of a shifter across all lanes. The marked lane keeps its previous
sample, and the update products on it are computed but never written. Every
lane therefore writes its previous sample and its taps in the same cycles,
on the shared enables alone.

Window power
^^^^^^^^^^^^

While D holds, window *n* is window *n* - 1 moved by one position,
r_n[k + 1] = r_(n-1)[k], so its power follows from the power of the window
before. The core keeps the running sum S[*n*], the squares of positions 0 to
``TAPS`` - 2 of window *n*, without the regularization::

    P'[n] = S[n - 1] + |r_n[0]|^2 + 2^8 + (epsilon << 16)
    S[n]  = S[n - 1] + |r_n[0]|^2 - |r_n[TAPS - 1]|^2

In slot *n* + 1 the lane of position 0 squares its previous sample, and the
lane of position ``TAPS`` - 1 squares its own and negates the result. The
other lanes compute no power product and keep their operands, and their rows
of the adder tree are zero in cycles 6 and 7. S[*n* - 1] takes the row of
lane 0 in both cycles, or the row of lane 2 when lane 0 holds position 0 or
``TAPS`` - 1. The negated square is left out of P'[*n*] in cycle 6 and taken
into S[*n*] in cycle 7, and the regularization is added in cycle 6 only. The
squares are exact integers, so both forms of P'[*n*] are equal bit for bit.

Every lane squares its sample, and the tree sums all of them with the
regularization, when P'[*n*] cannot follow from S[*n* - 1]:

- in the first slot after a reset,
- for the windows *m* - 1 and *m*, where *m* is the first window read with a
  new D, because the lanes' positions turn in cycle 1 of slot *m*,
- in the slot that takes a clear-taps command.

A clear changes no window sample, so the last rule is a choice that keeps
the taps and the power restarting together. The tree then forms S[*n*] in
cycle 7 from every lane but the one of position ``TAPS`` - 1. In a slot that
takes a delay step that lane is the one of the new positions, so the S formed
there is wrong, but the next slot also sums in full and does not use it.

Reference buffer
^^^^^^^^^^^^^^^^

Sample y[j] is kept at buffer position j mod 1,024, in the even SRAM for even
j and the odd one for odd j, at address (j mod 1,024) >> 1. Every slot, the
buffer reads the whole window of the next sample and writes y[n]. Because
the whole window is fetched every slot, a change of D only changes the read
address. A fill count, cleared by reset, records how many samples have been
written since. A window sample older than the count reads as zero, so SRAM
contents from before the reset never reach the filter.

Pilot
~~~~~

The pilot is a QPSK sequence from one 11-bit linear feedback shift register in
the slot timer, with feedback x^11 + x^9 + 1 and a period of 2,047 slots. The
register is all ones after reset. In top slot *t* the symbol is
p[t] = (b1, b0) = (state[1], state[6] ^ state[5]), then the register steps
once::

    state = {state[9:0], state[10] ^ state[8]}

b1 is the I bit and b0 the Q bit. The sum of two delayed copies of the
register's sequence is the same sequence at another offset, so the Q bit
runs m = 1,024 symbols ahead of the I bit. The Q bit of slot *t* equals the I
bit of slot *t* + 1,024. Over one period the complex pilot's autocorrelation is 4,094 at
lag 0 and -2 at every other lag except +-1,023, where its imaginary part is
+-2,048. These two lags lie farther from the peak than a search of 512 lags
reaches, so no search sees that sidelobe.

p[t] is sent with ``slot_start`` as ``pilot_symbol``. The pilot value is
I = -A if b1 else +A, Q = -A if b0 else +A, with A = 16 times the partition's
``pilot_level`` register. The symbol latched with the ``slot_start`` of the
partition slot in which y[n] is formed, partition slot *n* + 2, is the one
that y[n] carries, so y[n] carries p[n + 2]. Indices before 0 continue the
periodic sequence backwards.

Delay estimator
~~~~~~~~~~~~~~~

The estimator correlates one carrier's received samples, selected by the
``carrier_select`` register, against the pilot. The loop delay is common to
every carrier and the echo phase differs between them, so carriers are not
summed. The partition sends d[n] on ``received_data`` in partition slot
*n* + 2, and it arrives at the estimator within top slot *n* + 2. The
estimator calls the sample that arrives in top slot *t* r_t = d[t - 2].

If the echo of y[n] appears in d[n + L], r_t contains the echo of p[t - L],
so a correlation peak at lag λ means a loop delay of L = λ carrier samples.
L includes the processing and filter delays of both directions, 15 samples
of them in the channel filter.

Loop delay range
^^^^^^^^^^^^^^^^

The requirements (Function) hold the 1,024-sample buffer to loop delays up
to 135 us, about 25 km of fiber. That figure is the delay outside this block,
from the cycle in which a word of y[n] is in the framer output registers to
the cycle in which its echo is at the ``conv_data`` pins. It contains the
fiber, the master's processing, the air path and the converter's and
framer's own transport. The lag L also contains the block's own latency,
which is listed below in core cycles for carrier 1 with a grant in every
framer cycle. Wideband sample 8\ *n* is at the pins in cycle *k*.

.. list-table::
   :header-rows: 1

   * - part of L
     - cycles
     - carrier samples
   * - centre of d[n], wideband sample 8\ *n* - 170, to sample 8\ *n* at
       the pins (50 wideband samples in the half-band stages and 120 in the
       channel filter)
     - 340
     - 21.25
   * - sample 8\ *n* at the pins to d[n] leaving the channel filter in
       cycle 12 of partition slot *n* + 1 (cycle *k* + 32)
     - 32
     - 2
   * - d[n] to y[n] in the partition's output register (cycle *k* + 40)
     - 8
     - 0.5
   * - partition output to the framer output registers for carrier 0 (top
       capture, band stage, FIFO entry, output register)
     - 4
     - 0.25
   * - carrier 1 one word after carrier 0
     - 1
     - 0.0625
   * - total
     - 385
     - 24.0625

The bench's ``loop_limit`` run measures 44, 45, 46 and 47 cycles from the
converter pins to the framer output registers for carriers 0 to 3 with a
grant in every cycle. Two runs of the same case with the framer model's
random legal pacing instead (seeds 14 and 21) measured 45 to 57 cycles for
carrier 1 and up to 59 for carrier 3. A sample that arrives just after a
burst of four grants waits 12 cycles for the next burst under the rule of
four grants in every 16 cycles. The cycles *k* + 32 and *k* + 40 were read
inside the partition in a simulation of the same run.

With the external delay τ in core cycles at 118 MHz, L = (τ + 385) / 16. For
135 us, τ is 15,930 cycles (995.625 samples) and L is 1,019.6875 samples.
The run measures T = 16,316 and commands D = ((T + 8) >> 4) - 4 = 1,016, the
largest D with 8 taps, and the echo peak falls on tap 3.69. The table takes
T = 16 L.

.. list-table::
   :header-rows: 1

   * - peak position
     - largest T
     - largest L
     - longest external delay
   * - tap 4 (``lead`` = 4)
     - 16,327 (D = 1,016)
     - 1,020.4375 samples
     - 15,942 cycles, 135.10 us
   * - last tap, tap 7 (``lead`` = 7)
     - 16,375 (D = 1,016)
     - 1,023.4375 samples
     - 15,990 cycles, 135.51 us

With ``lead`` = 4 the margin over the requirements is 12 cycles (0.10 us,
about 20 m of fiber). The slowest legal framer pacing takes all of it for
carrier 1, and one or two cycles more for carriers 2 and 3. Beyond it, the
partitions clamp the command to 1,016 and set ``delay_clamped``, and the
peak moves towards the end of the window. A peak on the last tap loses the
echo's samples after it, as a peak on tap 0 loses those before it.

Search
^^^^^^

A search covers G groups of 16 lags (G = ``group_count`` + 1, at most 32, so
512 lags) from the base lag B. Group *g* covers lags B + 16\ *g* + *i* for
*i* = 0 to 15, held as accumulators A[16\ *g* + *i*]. Each group takes
16 fill slots and then N dwell slots (N = 16 times (``dwell_length`` + 1)).
In the fill slots a second copy of the pilot generator is moved to run
behind the first by B + 16\ *g*, and a 22-symbol shift register refills,
which holds state bits 1, 5 and 6 of each of the 16 lags. No longer pilot
history is stored.

The dwell slots of a group are taken in blocks of K = 16 slots, so a group
has N / 16 blocks. Each of the 16 lags has a partial sum P[*i*] in
registers, which collects the first 15 products of a block. The block's
last slot adds P[*i*] and its own product into the lag's accumulator. In
dwell slot *j* (top slot *t*), for each *i*::

    s      = p[t - B - 16g - i]             (+-1 +-j, as the pilot)
    ar, ai = re(r_t) >> 4, im(r_t) >> 4
    c_re   = sr*ar + si*ai                  (sr, si = +-1)
    c_im   = sr*ai - si*ar
    P[i]   = c                              if j mod 16 = 0
    P[i]   = P[i] + c                       if 0 < j mod 16 < 15
    A[16g + i] = P[i] + c                   if j = 15
    A[16g + i] = sat24(A[16g + i] + P[i] + c)   if j mod 16 = 15, j > 15

I and Q are added apart. The first block writes A without reading it, so
accumulator contents from before a reset or an earlier dwell never enter a
sum, and a partial sum is always started in the first slot of its block
before it is read. The parts of c lie in -4,096 to 4,096, because
``ar + ai`` can be -4,096 and a negated product then gives 4,096. P holds at
most 15 products, -61,440 to 61,440, so it is 17 + 17 bits for each lag and
never saturates. A whole block's sum, up to 65,536, exists only inside the
fold's adder.

Even window indices sit in one ``sram_256x48`` and odd ones in the other, at
address index >> 1. An SRAM is read and written only in a block's last
slot: one read (none in the first block) and one write (none in the last
slot of the group, whose sums go to the peak tracker) for each lag pair.
With N / 16 = ``dwell_length`` + 1 blocks, a group makes
8 (``dwell_length``) reads and as many writes in each SRAM, against
8 (N - 1) with a read and a write in every slot. A group with
``dwell_length`` = 0 uses the SRAMs not at all.

The sums equal those of a read, add and write in every slot with ``sat24``
each time, as long as no such running sum would reach the limit. They
differ only when the sum of one lag reaches -2\ :sup:`23` or
2\ :sup:`23` - 1 before a block's last slot. A running sum reaches the limit
only after about 2,048 products near 4,096, that is full-scale input that
correlates with the pilot at that lag in nearly every slot, so the sums can
differ only with ``dwell_length`` of 128 or more. The block's sum is then
saturated once instead of slot by slot, and the result lies nearer the true
sum. The decision can differ in such a search. The model's test
``test_block_saturation_can_move_the_peak`` gives two lags whose sums put
the peak on the second lag with saturation in every slot and on the first
with saturation once a block, and the measured delay moves by 2/16 of a
sample. Its products are chosen for the rule, not made from a received
signal: the pilot's I bit never holds for more than 11 symbols, so products
of exactly 4,096 in 2,049 slots in a row cannot occur, although products of
4,094 and 4,095 can.

Values written to ``base_lag``, ``group_count`` and ``dwell_length`` while a
search runs take effect at the next search, and a search restart, a
disabled estimator or a core reset starts the next group at the first slot
of a block. A block is therefore never split, and no partial sum is carried
from one group or search into the next.

Peak, interpolation and acceptance
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the last dwell slot of each group, the 16 final sums pass, in order of
lag, through a peak tracker that runs over the whole search::

    mag(w) = max(|re|, |im|) + (min(|re|, |im|) >> 1)
    sum    = sum over every w of mag(w)

The peak is the first index wp with the largest magnitude mp. ml and mr are
the magnitudes of indices wp - 1 and wp + 1, or 0 where they lie outside the
search. Then::

    den  = 2 * (2*mp - ml - mr)
    frac = 0 if den = 0, else trunc(16 * (mr - ml) / den), limited to -8 .. 8
    M    = max(0, 16 * (B + wp) + frac)          (sixteenths of a sample)

trunc rounds toward zero. The search is accepted if mp is not 0 and
``mp * 64 * G >= threshold * sum``, that is if the peak is at least
``threshold`` / 4 times the mean magnitude. A search of all-zero sums is
never accepted. A search that is not accepted
sets the weak-peak sticky bit, clears any candidate and changes nothing else.

Tracking and decision
^^^^^^^^^^^^^^^^^^^^^

The tracker holds a tracked delay T in sixteenths of a sample, a flag that T
is valid, and a candidate C with its own flag, all cleared by reset. For an
accepted M:

1. If T is valid and ``|M - T| <= move_limit``, T becomes
   ``T + ((M - T) >> track_shift)`` and the candidate is cleared.
2. Otherwise, if a candidate is held and ``|M - C| <= 16``, T becomes M and
   is valid, and the candidate is cleared. A large move, or the first
   acquisition, is therefore confirmed by a second search.
3. Otherwise C becomes M and a candidate is held.

If T is valid, in tracking mode, the estimator then commands
``D_new = limit(((T + 8) >> 4) - lead)`` when
``|T - 16 * (D_cur + lead)| > 8 + hysteresis`` and D_new differs from D_cur.
``limit`` keeps the value in 0 to 1,023, and D_cur is the last commanded
value (2 after reset). ``lead`` places the echo peak inside the window
rather than at its first tap. Its reset value is ``TAPS`` / 2 = 4, so the
peak falls on tap 4 and a fractional echo keeps its samples on both sides.

The decision is made in top slot t_last + 2, where t_last is the last dwell
slot of the search, and the decision register is loaded in cycle 8 of that
slot. The next search starts in top slot t_last + 1, so searches follow each
other without a gap. After a core reset the first search starts in top
slot 0. Values written to ``base_lag``, ``group_count``,
``dwell_length`` and ``carrier_select`` take effect at the start of the next
search. When the estimator is disabled it finishes nothing and starts a new
search in the slot after it is enabled again.

Every completed search updates the measured delay M in the status
registers, accepted or not, and only an accepted search can lead to a
command. Disabling the estimator drops the search in progress and any
decision still due. A search whose decision a disable drops updates nothing,
and ``search_count`` does not count it. The top's delay registers show
D_cur, the last value sent, before the partitions clamp it. The sticky
delay-commanded bit is set by every command, tracking or direct.

In direct mode the estimator still searches and tracks, for the status
registers, but never commands. The direct value is held in two byte
registers and sent on the write of the high byte, so a command is never
torn. In tracking mode a write of the high byte is stored and not sent.

Delay broadcast
^^^^^^^^^^^^^^^

The decision register drives ``delay_value`` and ``delay_load`` through one
register stage in the top, next to each partition's pins, and the
partition's input register. A decision in top slot *t* is therefore taken at
the start of partition slot *t* + 1, and the first sample with the new D is
sample *t*. The worst case is 2 + 15 + 1 = 18 cycles from the decision
register to the cycle in which all four partitions' delay registers change,
against a limit of 24 (the figure ``delay_apply_cycles``). The slot timer
never waits for the converter, so the bound holds whatever ``conv_valid``
does.

Framer interleave
~~~~~~~~~~~~~~~~~

All four partitions emit their cleaned sample of a slot in the same cycle.
The interleaver keeps one FIFO per carrier, four samples deep, and sends the
carriers of one sample in the order 0, 1, 2, 3, each as one word of
``framer_data`` (I in 31:16, Q in 15:0) with ``framer_index`` and
``framer_valid``. ``framer_slot`` is registered at its pin. The word for a
strobe in cycle *c* is in the output registers in cycle *c* + 2, for one
cycle, and ``framer_valid`` is low in every cycle that carries no word.

The framer must grant at least four slots in every 16 consecutive cycles.
Under that rule a sample waits at most two sample periods, so two samples
per carrier are the most that can be waiting, and a third entry covers the
cycles between a sample's arrival and its first grant. The FIFO has four
entries to leave one spare. If any carrier's FIFO has no room for a new
sample, the whole sample of all four carriers is dropped, so the carriers
stay aligned, the drop count is incremented and a sticky status bit is set.

The figure ``cycles_per_sample`` is the mean number of core cycles between
successive samples of each carrier at the framer port. The limit is 16.

Register ring
~~~~~~~~~~~~~

Configuration arrives on the 8-bit ring on ``ring_clk``. A packet is four
bytes in consecutive cycles, the first marked by ``ring_in_frame``. Every
byte passes through the node with a fixed delay of two ``ring_clk`` cycles,
whether the packet is for this node or not. A node never creates a packet.
It only changes the data and status bytes of packets addressed to it. The
packet format and the status bits are in the interface description.

A packet for this node with a register block number performs one register
access through the register bridge, or is marked busy if the bridge is still
busy with an earlier one. A read returns its data in a later packet, because
the ring cannot wait for the core domain. The host fetches it with a fetch
packet, which carries the data in its data byte.

The bridge uses a two-phase toggle handshake. The request's command, block,
address and data sit in holding registers that have no reset and load only
while the bridge is idle, so a request completes at most once and with its
own contents, even across a reset of either side. Each side sees the other
side's reset only through a synchronizer, as described under Resets. The
read data that the ring side takes sits in a holding register of the core
side that has no reset and loads one edge before the acknowledge, so an
acknowledged read always has its own data. Packets for one node
whose data bytes are at least 8 ``ring_clk`` cycles apart are never refused.
The node number comes from ``ring_node_id``, because the chip carries two of
these subsystems on one ring.


Sizes
-----

The first synthesis replaced the plan's estimates. ``TAPS`` was set to 8,
the value within 8 to 16 that comes nearest the planned 18,000 cells per
partition, and the planned sizes were corrected to the measured ones. The
implementation notes give the figures for 12 and 16 taps. The channel filter
was added before RTL freeze and raised the partition from 30,016 to 35,127
cells in synthesis. The figures below are those of the frozen RTL.

.. list-table::
   :header-rows: 1

   * - item
     - planned at first
     - now
     - basis
   * - partition cells
     - about 18,000
     - about 35,100
     - 8 lanes of about 1,870 cells each (a two-stage multiplier of 1,343),
       the canceller core, the decimator (5,800), the mixer (3,800) and the
       channel filter (5,100, of which 1,218 registers)
   * - top cells of its own
     - about 15,000
     - about 12,100
     - the estimator (about 7,500 before release 1.3, whose block partial
       sums added 1,637 cells and 552 registers), FIFOs, port registers and
       the ring
   * - total as synthesized
     - about 87,000 cells and 10 SRAMs
     - about 155,200 cells and 10 SRAMs
     - four partitions of 35,729 and the top's 12,282 (release 1.5, run
       ``signoff-11``), of which 4 x 420 + 210 are spare cells (Spare
       cells). Release 1.4's top had 12,324, and release 1.3 had
       4 x 35,309 + 12,052 = 153,288.
   * - partition SRAM area
     - 0.160 mm2
     - 0.160 mm2
     - two 512x32 macros of 416.64 x 191.34 um
   * - partition core
     - about 1.1 mm2
     - 1.39 mm2 (1181.28 x 1175.58 um)
     - 0.57 mm2 of cells and the SRAMs at 52.29% starting utilization
   * - partition die
     - not planned
     - 1189.670 x 1189.670 um
     - the core with margins of 4.320 um (west), 4.070 um (east), 7.560 um
       (south) and 6.530 um (north), frozen
   * - die
     - about 2.2 x 2.7 mm
     - 2.44 x 2.80 mm
     - two rows of partitions and a band of 0.40 mm

RTL freeze
~~~~~~~~~~

The RTL of both levels is frozen, and with it the partition's outline of
1189.670 x 1189.670 um (core from 4.320, 7.560 to 1185.600, 1183.140 um). The
core was sized once from the frozen netlist for the requirements' 52%
starting utilization (the synthesized cells and the SRAMs over the core) and
is now fixed in the partition's flow settings, so that the top's floorplan,
the partition's views and all four instances keep one outline. It is 2,461
sites of 0.48 um wide and 311 rows of 3.78 um high. Its top edge lies 313
row heights above the die's origin rather than above the core's bottom edge,
so it has two rows fewer than 52.0% needs (313 rows give 51.97%). The cells
and SRAMs fill 566,661 and 159,440 of its 1,388,689 um2, or 52.29% (the
floorplan measure of run ``partition-signoff-3``), which the measure accepts
against the 52% target within a point. After freeze, the RTL changes
only for a reason from a report, a review or a failing test, and the change
is made as an ECO on the frozen database where it can be.

Floorplan
---------

The partitions sit in two rows with the top's logic in a band between them.
The band runs from the west edge, where the converter bus enters, to the east
edge, where the framer's registers must sit. The northern partitions are
placed R0 and the southern ones MX, so that every partition's pin edge faces
the band. The two plain channels between P0 and P1 and between P2 and P3 are
40 um wide and carry only the clock, reset and ring wires to the band. Each
partition's clock pin is at the middle of its pin edge, so all four are the
same distance from the band centre, where the clock root, the slot timer and
the estimator sit.

::

               north: clocks, core reset
         +-------------+----+-------------+
         |     P0      | ch |     P1      |
         |  pins south |    |  pins south |
    west +-------------+----+-------------+ east
    conv |  input   estimator  interleave | framer
    scan |  stages  2 SRAMs    and FIFOs  | scan out
         +-------------+----+-------------+
         |     P2      | ch |     P3      |
         | (MX) pins N |    | (MX) pins N |
         +-------------+----+-------------+
               south: ring

Inside the partition, the two 512x32 SRAMs sit side by side along the edge
opposite the pins, with their pins facing the logic. The lanes sit under the
SRAMs, and the mixer, decimator and port registers sit near the pin edge.
Signals use Metal1 to Metal5 and the grid uses Metal5 and TopMetal1, with
Metal5 straps across the SRAMs' Metal4 supply pins. The partition's supply
pins are its TopMetal1 straps.

The top's signals use Metal1 to TopMetal1 and its grid uses TopMetal1 and
TopMetal2, joining the partitions from TopMetal2. The estimator SRAMs'
supplies are 52 vertical Metal4 stripes of each net, 5.62 um apart. A
TopMetal1 strap with a via stack sits over every second or fourth stripe pair
only, so that TopMetal1 signal tracks remain over the macros for the wires
that cross the band.

The static drop limit of 3% per rail is shared out as 2.0% inside the
partition and 1.0% in the top, because the drops of the two levels add.


Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - external delay
     - left inside, after 0.25 ns uncertainty
   * - converter input
     - 3.80 ns
     - 4.42 ns to the first register
   * - framer input and output
     - 5.50 ns
     - 2.72 ns, so the registers sit at the east pins
   * - ring input and output
     - 20 ns of 40 ns on ``ring_clk``
     - 19.75 ns

Every partition port except ``core_rst_n``, ``scan_en``, ``test_mode`` and
the chain ends is registered inside the partition next to its pin, and the
top drives and captures it from a register next to the same pin. One set of
input and output delays then holds for all four placed instances. The
longest wire in the band, from a western partition to the interleaver, is
about 1.6 mm and gets one register stage on the way.

The external delays count from the mean arrival of each clock at the
registers of its level, because the chip distributes the same clock to the
converter and the framer with that latency. The registers on port paths must
then lie within 300 ps of that mean at every corner. This matters most for the
framer outputs, whose 2.72 ns leave no room for an early or late branch, so
the framer's output registers are balanced to the mean and not to the
partitions' deeper trees.

The crossings between ``ring_clk`` and ``core_clk`` are bounded with
set_max_delay and carry no clock groups. The design has no multicycle path.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - contents
   * - partition reference buffer
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2 per partition
     - 1,024 output samples
   * - estimator accumulators
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2 in the top
     - 512 complex accumulators of 24 + 24 bits

The read data arrives 6.45 ns (512x32) and 5.32 ns (256x48) after the clock at
the slow corner, so every read is captured in a register next to the macro's
pins with no logic in between. The wrappers tie the BIST inputs to 0, the bit
mask to all ones and ``A_DLY`` to 1.

Spare cells
-----------

Both levels carry spare cells, so that a later change in control logic can
be made in the metal layers alone, on a layout whose base layers are kept.
A spare serves no function until such a change connects it. Its inputs are
tied and its output is left open, so it never switches in normal operation.

Spares come in groups of 15 cells, placed close together so that a change
can be built from one group with short wires. The mix covers the gates that
small fixes in state machines, enables and register decodes are made of.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - tied
     - serves as
   * - ``sg13g2_nand2_1``
     - 2
     - both inputs low
     - NAND, AND with an inverter
   * - ``sg13g2_nor2_1``
     - 2
     - both inputs low
     - NOR, OR with an inverter
   * - ``sg13g2_inv_1``
     - 2
     - input low
     - inversion, polarity fixes
   * - ``sg13g2_mux2_1``
     - 1
     - all inputs low
     - a select or a hold path
   * - ``sg13g2_a21oi_1``
     - 1
     - all inputs low
     - AND-OR, a set or clear term
   * - ``sg13g2_xor2_1``
     - 1
     - both inputs low
     - a compare bit or a toggle
   * - ``sg13g2_buf_2``
     - 1
     - input low
     - a buffer for a longer new wire
   * - ``sg13g2_dfrbpq_1``
     - 1
     - ``CLK`` and ``D`` low, ``RESET_B`` high
     - a new register with reset
   * - ``sg13g2_tielo``
     - 3
     -
     - the low ties, at most eight inputs each
   * - ``sg13g2_tiehi``
     - 1
     -
     - the flip-flop's ``RESET_B``

The spare flip-flop's clock pin is tied low like its ``D``. It is not
swapped for a scan cell and stays outside the scan chains, so it adds no
clock sink, no load on ``scan_en`` and no clock power. A change that uses
it connects ``CLK`` to the clock of the logic beside it, besides ``D``,
``Q`` and, where the register must be reset, ``RESET_B``. The new register
is then outside the chains, and the change's own tests must cover it. Every
other flip-flop is in a chain, and the four chains of each level keep their
lengths without the spares. The scan checks (the chain item of the
floorplan check, the placed-design check and the scan shift simulation)
accept a flip-flop outside the chains only when its name begins with
``spare_``, and fail any other.

The tie was chosen over a clocked flip-flop in a chain on both designs laid
out in full (runs spare-cells and spare-cells-tied). Clocked and chained,
the 28 flip-flops of a partition added 28 sinks, 1,300 um of wire and 127
hold buffers to its clock tree, and 0.28 mW of clock power, because no
clock gate holds them. Tied, the partition's clock tree keeps release 1.3's
5,688 sinks. The tie alone did not bring back the setup slack, which both
variants lost with a whole new placement, as described below.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - share of the level's cells
     - area
   * - partition
     - 28 (20 spread, 8 dense)
     - 420
     - 1.2% of 35,309
     - 4,725 um2
   * - top
     - 14 (8 spread, 6 dense)
     - 210
     - 1.7% of 12,052
     - 2,362 um2

The shares follow the usual 1 to 2% of a level's cells. The partition's
count is bounded by its ceiling of 36,000 synthesized cells, which leaves
691 cells above release 1.3's netlist, and 420 of them leave room for the
netlist to move by a few hundred cells. A group takes 168.7 um2 and leaks
1.9 nW at the typical corner, 0.05 uW in a partition and 0.03 uW in the
top.

The spread groups stand in a regular pattern over the placeable part of the
core: a grid of 5 by 4 points in the partition, and two staggered rows of
four points along the band in the top. The dense groups sit beside the logic
that a change is most likely to touch.

.. list-table::
   :header-rows: 1

   * - level
     - dense groups
     - beside
   * - partition
     - 4
     - the canceller's control (slot schedule, delay shift and update control)
   * - partition
     - 4
     - the configuration registers
   * - top
     - 2
     - the estimator's control (search sequencer and delay tracker)
   * - top
     - 2
     - the delay command path to the partitions
   * - top
     - 1
     - the register bridge
   * - top
     - 1
     - the ring node

No spare sits inside an SRAM's halo, a placement keep-out, a port register
strip or a channel between partitions. The spares are added to the
synthesized netlist under names that begin with ``spare_``, and the
sign-off compares the layout's netlist with that one. The layout itself
starts from the netlist without them and adds the same groups after global
placement, each at its point, so that the placer sees the synthesized
netlist alone and the spares move only their neighbours. The layout keeps
the spares and their ties through every repair, and removes every other
cell that drives nothing. The placed-design check and the layout picture
give the spares' count by type and their spread.

The global placement does not keep its result when its netlist changes,
even by cells that connect to nothing. With the spares in the placer's
netlist the partition's registers moved by a median of 220 um (clocked
flip-flops) and 470 um (tied) from their release 1.3 places, and its setup
slack fell from +1.272 ns to +0.843 and +0.878 ns. Added after global
placement (run spare-cells-late), they leave the registers a median of
2.4 um from those places. The sign-off's figures of that run are these.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - with the spares
   * - partition setup and hold slack
     - +1.272 ns, +0.114 ns
     - +1.253 ns, +0.103 ns
   * - top setup and hold slack
     - +0.384 ns, +0.138 ns
     - +0.516 ns, +0.128 ns
   * - partition power, ``workload``
     - 24.76 mW
     - 25.09 mW
   * - block power, four partitions and the top's own
     - 105.79 mW
     - 106.96 mW

The partition's clock tree builder made 1,455 buffers for the same 5,688
sinks, against 1,204 in release 1.3, which accounts for 0.21 mW of the
0.33 mW more.

Power
-----

Power is the sign-off's figure: the routed netlist with its extracted wires
at the typical corner, on the activity of the ``workload`` case at the
8.47 ns period, with the partition counted once per instance. Release 1.0
drew 127.46 mW. The goal is at most 108.3 mW, 15% less, on the same case,
corner, mode and activity conditions, with every other target held.
Release 1.2 made a first plan of measures and missed the goal. Release 1.3
cuts the estimator SRAMs' traffic (Estimator SRAM traffic below).

The sign-off weighs an SRAM's clock energy with its three enables taken as
independent, while the RTL drives the read enable as the memory enable and
not the write enable. Its SRAM figures are therefore lower than the power
with the SRAMs weighed as their pins are driven, which the power breakdown
(``make power-breakdown``) also gives. A chip's power budget should take the
second figure.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown by unit and class is in the run record ``power-analysis``.
The figures that set the plan are these.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.0, mW
     - what the function needs
   * - partition, each of four
     - 27.90 (clock tree 4.71, clock gates 0.38, flip-flops 12.39, other
       logic 9.76, SRAMs 0.66)
     - 5,357 of its 5,640 flip-flops already sit behind 122 gates, each at
       the rate of its own stage. The lane multipliers take 10.02 mW for 80
       products a slot. The mixer and the channel filter are serial
       multiply-accumulates that work in every cycle.
   * - top's own logic
     - 15.86, of which 8.09 in the estimator's two SRAMs
     - Each estimator SRAM made one read and one write per lag pair and
       dwell slot, the accesses that a sum kept in the SRAMs alone needs.

The partitions thus hold 111.6 mW of the total. The requirements keep the
accumulators in the two ``sram_256x48``, but not how often a word is read
and written, which release 1.2's plan took as fixed.

Measures
~~~~~~~~

Each saving is estimated from the sign-off's power of release 1.0 and the
activity of its workload. A trial layout gives the clock tree's figure.

.. list-table::
   :header-rows: 1

   * - measure
     - saving per partition / block, mW
     - derivation
     - cost
   * - clock tree built from ``sg13g2_buf_2`` alone
     - 1.75 / 7.0
     - The stock tree used 417 buffers of sizes 8 and 16, which took 3.28 of
       the tree's 4.71 mW. A trial tree of ``sg13g2_buf_2`` alone on the
       release's placement drew 3.01 mW (run ``power-recovery``).
     - 109 more buffers, 0.4 ns more insertion delay, setup slack
       +1.05 ns in the trial against +1.19 ns
   * - window power as a running sum
     - 1.4 / 5.6
     - 12 of the lanes' 80 products a slot go, at the lanes' mean energy a
       product. A delay step, a clear and a reset take the whole sum again.
     - a running sum register and the masks of the tree's lane rows, fewer
       products
   * - operand selects held in cycles without a product
     - 0.34 / 1.4
     - 9 % of the Booth arrays' operand changes fall in cycles whose result
       no register takes, of their 3.64 mW.
     - none
   * - gates on flip-flops that rarely take new data
     - 0.43 / 3.6
     - 59 of the partition's and 283 of the top's ungated flip-flops take
       new data in fewer than one cycle in 16; each gate costs about 12 uW.
     - one gate for each group, fewer enable muxes
   * - one gate for the lanes' gates with a common enable
     - 0.25 / 1.0
     - 24 gates become 3, each gate and its tree branch about 12 uW.
     - a hold mux for each lane's own clear on a delay step, if cheaper
   * - clock tree of ``sg13g2_buf_2`` at the top
     - 0 / 0.5
     - The top's tree drew 1.89 mW in release 1.1's layout; the partition's
       trial gives about a third less.
     - deeper tree, balanced to the partitions' longer insertion delay

Together they come to 4.17 mW per partition and about 19.1 mW for the
block, 108.4 mW, against the goal of 108.3 mW. The plan has no margin, and
the estimates of the RTL measures rest on the energy of an average product
and an average gate.

These candidates are not made. Downsizing cells on the partition's setup
slack saved nothing in a trial (27.91 mW against 27.90, with 1,696 cells
made smaller), because the cells are mostly of the smallest size already.
Accumulators in registers would save most of the estimator SRAMs' 8.09 mW,
but the requirements keep them in the SRAMs. Shifting the reference window
through the lanes would save about 0.6 mW a partition, with a sample mux in
each lane and the read schedule kept for delay steps, and is left for a
later release. Larger clusters under a gate break the library's fan-out
limit of 8. Gates at the decimator stages and the carrier sample enables
are already in place, and every gate already stops its own subtree.

Result of release 1.2
~~~~~~~~~~~~~~~~~~~~~

The measures were made as planned, except the one gate for the lanes'
gates, which placed 0.29 ns slower on the lanes' final adders and was not
kept. On the release's layout the partition draws 24.87 mW and the top's own
logic 14.77 mW, so the block draws about 114.3 mW, 10.3% below release 1.0
and 6 mW above the goal (run ``power-recovery``). The goal is missed, and the
miss has three causes. The held operand selects and the gates on rarely
loading flip-flops saved half of their estimate, the running window power
saved 0.57 mW a partition of its 1.4 mW, because six Booth arrays still take
one new operand a slot, and the rest of the partition's power is work that
the function needs: 5,357 of its flip-flops already ran behind gates at their
stage's rate, and the mixer, the channel filter and the lanes compute in the
cycles that the schedule gives them. Shifting the reference window through
the lanes, about 0.6 mW a partition by estimate, is the largest measure left,
and the partition has about 5,400 um2 of its utilization tolerance left for it.

Estimator SRAM traffic
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's estimator read and wrote each lag's accumulator in every dwell
slot. The block partial sums of the Search section keep the accumulators in
the SRAMs and reach them once in 16 slots.

.. list-table::
   :header-rows: 1

   * - accesses of each estimator SRAM
     - release 1.2
     - release 1.3
   * - reads per lag pair
     - one a dwell slot, none in the first slot of a group
     - one a block of 16 dwell slots, none in the first block
   * - writes per lag pair
     - one a dwell slot, none in the last slot of a group
     - one a block, none in the last block
   * - per group of N dwell slots
     - 8 (N - 1) reads and 8 (N - 1) writes
     - 8 (N / 16 - 1) reads and as many writes
   * - on the ``workload`` case (``dwell_length`` 127, N = 2,048)
     - about 12,340 reads and 12,340 writes
     - about 790 reads and 790 writes

The estimator SRAMs drew 8.09 mW of the top's 15.86 mW in release 1.0, in
proportion to their accesses, so the estimate is about 7.6 mW saved as
recorded, less the cost of the partial sums. The cost is 544 flip-flops
(16 lags, 17 + 17 bits each), eight clock gates, one for each lag pair, that
open once a dwell slot, and the adders of the partial sums. Synthesis of the
top at 4 threads counted 12,129 cells and 3,267 registers against 10,421 and
2,683 for release 1.2, and 40,000 um2 more cell area. The placer keeps the
new registers near the SRAMs. Within 400 um of them the placement density
rises from 43.7% to 51.5%, and within 100 um from 42.1% to 45.8%
(``make echo_canceller-band-density`` on the placed tops of run
``release-4`` and run ``estimator-blocks``), both below the density of the
partitions' cores.

Goals
~~~~~

The top's configuration holds ``power_mw`` to 108.3 mW. The partition's
holds it to 25.3 mW, which leaves the top's own logic 7.1 mW of the block's
goal. Release 1.2 had held the partition to 23.6 mW, and its release run
recorded only the distance to the goals, without a bound, after they were
missed.

Result of release 1.3
~~~~~~~~~~~~~~~~~~~~~

The block partial sums were made as planned. Run ``signoff-9`` measured the
block at 105.79 mW, 17.0% below release 1.0 and 2.5 mW under the goal, with
the partition at 24.76 mW and the top's own logic at 6.76 mW against
14.53 mW in release 1.2. The estimator SRAMs drew 0.04 mW in the sign-off's
figure, and their memory enable was high in 5.9% of the cycles against
95.5%. Weighed as their pins are driven, they draw 0.30 mW each against
4.87 mW, and the block draws 113.20 mW against 122.90 mW for release 1.2
(integration notes, Power). The partition's 0.11 mW less than release 1.2
comes from its layout, which no longer keeps two unloaded cells and placed
fewer hold buffers. No third measure was needed, so the reference window is
still read whole in every slot.
