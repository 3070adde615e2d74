Verification
============

The design is checked against a bit-exact reference model in Python
(``model/``), written from the specification before the RTL. The model closes
the echo loop itself: it feeds each partition's output through an echo path
back into the converter stream, and writes what the converter delivers and
what the framer must send as case files under ``tests/cases``. The top-level
testbench (``tb/``) replays a case at the pins, configures the design through
ring packets and compares every framer word with the model. Because the RTL
is exact, the replayed stream is the one that the closed loop would give.

``tb/README.rst`` lists the bench's runs and what each checks. This page
says what they cover, what the sign-off command found, and what is not
covered yet.

Runs and the review findings
----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - four carriers with echo, exact outputs, ``cycles_per_sample``, R4, S1
   * - ``delay_step``
     - steps of +1, -1, +5 and past the range with traffic, then +1 and -1
       with the pilot alone at ``mu_shift`` 5, ``step_recovery_samples``
       against the level settled after each one-sample step, R3, C6
   * - ``estimator``
     - acquisition, confirmation and tracking at a fractional delay,
       ``delay_apply_cycles``, R12, S1, S2, F1
   * - ``loop_limit``
     - the longest loop delay of the requirements, 135 us outside the block:
       block latency, acquisition, D = 1,016 without clamping, the settled
       residual and the settled echo suppression, after ``estimator`` in the
       same run
   * - ``weak_peak``
     - searches that find only noise, S2, then the ``full_scale_tone`` case:
       d[n] of a passband tone that clips, with sums above 2\ :sup:`29`, C3,
       C4
   * - ``converter_errors``
     - missing and out-of-phase samples with a delay command on time, R9
   * - ``clamp_direct``
     - clamped commands and a direct step from 255 to 256, R10, R11, then
       the ``adjacent_carrier`` case: received and cleaned samples with
       neighbouring carriers 5 MHz away, S3
   * - ``resets``
     - each reset alone and both together in mid-traffic, an access right
       after each reset, writes at ring edges 2 and 4 after a core reset,
       V8
   * - ``ring``
     - every block's registers through the ring, pass-through, fetch, busy,
       packet spacing, two node numbers, R6, R13, S5
   * - ``reset_crossing``
     - resets at the minimum length in each ring cycle of a transfer, from a
       random start, an accepted write performed across a core reset, R7, S6
   * - ``framer_pacing``
     - sparsest legal pacing and an illegal one, R8
   * - ``realign_pause``
     - a realign with ``conv_valid`` paused at a slot's end, refused with
       bit 5, exact outputs, F2, V2, after ``converter_errors`` in the same
       run
   * - ``realign_cycles``
     - a realign aimed at every cycle of a slot, V1, V4, after
       ``framer_pacing`` in the same run
   * - ``realign_resets``
     - realigns before the stream and around both resets, V2, V3, V7, V8,
       after ``ring`` in the same run
   * - ``delay_walk``
     - eight direct steps of -1 that take the tap offset through every
       value, so that each lane holds window positions 0 and ``TAPS`` - 1
       while the window power follows from its running sum, with partition
       0's mixer reading every entry of the quarter-wave table, after
       ``estimator_move`` in the same run
   * - ``close_steps``
     - design review P9: direct steps of 256 three slots apart and of 1 six
       slots apart, and tracking steps with a clear or an epsilon write in
       the same slot, after ``delay_step`` in the same run
   * - ``block_sums``
     - the estimator's block partial sums across group changes, search
       register writes, a disable and a realign in mid-block, a search of
       ``dwell_length`` 0, a core reset in a dwell and two searches of a
       silent stream, after ``controls`` in the same run
   * - ``block_saturation``
     - sums at both 24-bit limits, 2\ :sup:`23` - 1 and -2\ :sup:`23`,
       saturated once a block, from random SRAM contents, after
       ``reset_crossing`` in the same run
   * - ``candidate_replace``
     - rule 3 of the tracker with a candidate held, before and after the
       first confirmation: two candidates replaced by measurements 29 and 56
       sixteenths away, each confirmed by the next search, after ``resets``
       in the same run

Every run with a stream compares every framer word with the model, which
covers C1. The model's own tests cover the rest of the channel filter's
review: the headroom of a passband tone (C3), a window power taken from the
previous window, which changes 717 of the 1,200 words of the committed
``short`` case (C1), step recovery at ``mu_shift`` 5 over 32 points of the
pilot's period (C6, which the ``delay_step`` run measures at one point), and
a neighbour's pilot at d[n] (C7).

R1 (scan shift with a long run of zeros) is covered by the scan shift check
(``make scan-shift-check``), which flushes 2,000 zeros, 2,000 ones and a
random pattern through all 20 chains of the routed top with its four
partitions and compares every bit at the ports. It also counts each
netlist's flip-flops and fails a plain one outside the chains unless its
name begins with ``spare_`` (``make scan-shift-check-bad`` shows it fail).
R5 (two-stage multipliers at the slow corner) is covered by placed and
routed timing. R2 is covered by
the sign-off's gate-level runs from random and all-ones memory contents.
``make control-x-check`` runs the routed netlist in four states from X and
finds no framer or ring control output unknown after reset. Both run
without cell delays, so hold in shift mode is left to static timing.

The bench starts every run by asserting both resets once with ``test_mode``
high, which routes each reset root straight from its pin, and then resets
again through the synchronizers at the minimum length. A two-state simulator
can otherwise start with a reset root at 0 that never falls, and registers
behind a closed clock gate then keep a random value through reset.

Results
-------

In the sign-off command's function checks every bench run passed in
Verilator, with 12 runs taking about 22 s of simulation together. In the
frozen design's sign-off (runs ``partition-signoff-3`` and
``top-signoff-4``), coverage is 99.7% of lines and 99.6% of branches at the
top, and 100% and 100% in the partition. Before the channel filter it was
99.5% and 99.4% at the top, and 99.7% and 99.8% in the partition. Release
1.4's sign-off (run ``release-6``) left three of the top's 1,190 branches
unreached, one of them the fold's negative saturation (``correlator.sv``
line 115). The second search of ``block_saturation`` now reaches it, and the
coverage check alone (``signoff run signoff/echo_canceller.toml --only
coverage -j 3``, 147 s) gives 1,188 of 1,190 branches (99.83%) and 2,328 of
2,333 lines at the top. The two branches left are the clamp of a tracking
command above 1,023 (``delay_tracker.sv`` line 298) and the sample capture
path of release 1.2's survivor below. The first mutant check (run
``function-1``) left five survivors in the estimator and five in the
partition. The runs
``estimator_move`` and ``controls`` and a core reset with the clock stopped
in the ``resets`` run were added for them (run ``function-2``, commits
248188e and 55debda), and each killed mutant was seen to fail its new test.
The top's check then caught 30 of 30 and 20 of 20, and the partition's 28 of
30 and 20 of 20.

Two partition mutants survive, and no test at the ports can show them:

- ``reset_synchronizer.sv`` line 14, the last stage of the partition's reset
  synchronizer without its reset. The partition's reset root then falls one
  edge later, while the top's own reset root is already low and every
  partition register has an asynchronous reset, so the state converges
  before the partition can leave reset.
- ``reference_buffer.sv`` line 59, bit 0 of the read count inverted. The
  buffer then keeps reading after its window reads until the next slot
  start. The lanes load only the reads of cycles 1 to 4, and reads change no
  memory, so no output changes. The RTL's own ``write_after_reads``
  assertion does catch it, but the mutant check removes assertions.

The partition's check in run ``mutants-partition`` caught 28 of 30 and 18 of
20, with these two and the line 33 filter mutant below as survivors. It also
left one in the canceller core, which no test at the ports can show either:

- ``canceller_core.sv`` line 721, ``cycle == 4'd10`` stuck at 1 in
  ``reciprocal_load``. The reciprocal register then loads in every running
  cycle instead of only in cycle 10. Its only reader is the step multiplier,
  which takes it in cycles 11 and 12. A slot start sets the cycle count to 1
  and the count otherwise steps by one, so cycle 11 always follows a cycle
  10, and both versions load the table value of the same mantissa there.
  The mantissa loads only in cycle 9, so the mutant's loads in cycles 11
  and 12 keep that value. The register differs only in cycles 2 to 10 of
  the first slot after a reset, where nothing reads it. This holds for any
  slot length, and with ``scan_en`` high both gates are open anyway.

With the channel filter (runs ``filter-function-partition`` and
``filter-function-top``), the partition's check drew seven mutants in the
filter and caught six, and the top's drew three and caught two. Both
survivors keep the filter right while its next sample comes at most 16
cycles after the last:

- ``channel_filter.sv`` line 33, the position count no longer stopping at 0
  (partition). The filter then issues pairs again while it waits and
  restarts the sum that the late sample completes. A gap of a multiple of
  16 cycles still gives the right sum.
- ``channel_filter.sv`` line 138, ``product_valid`` stuck at 1 (top). The
  sum then takes the products of the waiting cycles as well.

Stage 3 delivers a sample every 16 cycles once the partition has started,
because the slot timer never waits for the converter in traffic. A core
reset clears the filter's delay line, so the count's position at the first
sample after it changes nothing. Only a realign command while ``conv_valid``
pauses at a slot's end gives a longer gap. That is a legal register write
and a legal converter gap, so the line 33 mutant can reach a port, and by
the same reading the line 138 one. A copy of the partition with one slot
stretched by 5 or 21 cycles shows the line 33 mutant in ``received_data``,
and the same slot stretched by 16 cycles does not. The design does not
support that stimulus, however. Any stretched slot trips the canceller
core's ``slot_period`` assertion, and the specification defines a partition
slot only as 16 cycles. On release 1.0's RTL a bench run that writes the
realign bit with ``conv_valid`` running and then pauses it for 45 cycles
stops on that assertion in ``u_partition0``, so no case with exact outputs
could pass there, and none was kept. Release 1.0's interface description
allowed a realign only before the converter stream starts (design review
F2). From release 1.1 on, the slot timer refuses a realign that would
stretch a slot, so no register write and no converter gap gives the longer
gap, and neither mutant changes an output.

A later check of the top left ``peak_tracker.sv`` line 182, bit 22 of the
magnitude sum inverted after the even magnitude of a pair is added. While
the running sum stays below 2\ :sup:`22`, the mutant adds 2\ :sup:`22` in
one pair and takes it away in the next, and a search always has an even
number of pairs. Only a running sum that first reaches 2\ :sup:`22` in an
odd pair, counted from 0, carries into bit 23 and leaves the sum
2\ :sup:`23` too large. The last search of ``estimator_move`` reached it in
pair 186 from base lag 86, and now starts at base lag 88 and reaches it in
pair 187 (commit 4b1ea8f). The mutant then rejects that search, and the run
fails on the status and tracker state reads. The top's function check at
that commit (run ``peak-mutants``) caught 30 of 30 and 19 of 20, and its one survivor is the line 138 filter
mutant above.

Release 1.2's draw (run ``release-4``) left ``sample_capture.sv`` line 74,
bit 5 of ``arriving_difference`` inverted where ``sample_difference`` takes
it directly. That path serves a sample that arrives in the last cycle of a
slot, and no stimulus at the ports gives one. Every partition starts on top
slot 0 and runs slots of exactly 16 cycles, so d[n] reaches the estimator in
the same cycle of every slot, cycle 7, and always passes the hold register.
A probe copy of the RTL that counted the arrivals by slot cycle saw all of
them in cycle 7 in the 12 bench runs. A copy of the RTL of commit 5c4383f
with the mutant made by hand passed all 12 runs, the three cases below
among them. A copy of release 1.2's RTL with it failed only the run of
``block_saturation``, on the same two reads as release 1.2's RTL without
it. The mutant check cuts
the partitions out of its proof, which leaves their ``received_valid``
free, so it cannot show the mutant harmless. The survivor stays listed,
with no case that could catch it.

The ``loop_limit`` case places the echo 135 us outside the block, which the
specification's section on the loop delay range turns into L = 1,019.6875
samples. It runs after ``estimator`` in one run
(``+test=estimator +seed=3 +also=loop_limit``), because the sign-off allows
12 runs. In run ``loop-limit``
(``signoff run signoff/echo_canceller.toml --only bench -j 3 --out
build/signoff_bench``, Verilator) all 12 runs passed, with 27.0 s of
simulation together. The combined run takes 66,472 cycles, and
``loop_limit`` alone (``+test=loop_limit +seed=14`` in the simulator)
42,715.

.. list-table::
   :header-rows: 1

   * - figure of ``loop_limit``
     - value
   * - block latency, carrier 1, grant in every cycle
       (``loop_latency_cycles``)
     - 45 cycles, and 44, 46 and 47 for carriers 0, 2 and 3
   * - searches accepted, command
     - from top slot 1,281, D = 1,016 sent in slot 1,441, T = 16,316
   * - partitions' D and ``delay_clamped``
     - 1,016 in all four, not set
   * - settled residual over samples 1,848 to 2,359
       (``loop_settled_residual_db``)
     - 50.82 dB, against 50.46 dB for the same stream at a loop delay of
       123.6875 samples, limit 1 dB above it
   * - settled echo suppression over the same samples
       (``loop_echo_suppression_db``)
     - 17.62 dB, at least 14 dB

The run's checks were seen to fail twice. With the case first generated for
a block latency of 47 cycles, the latency check failed at 45. On a copy of
the case with 16 cycles more outside the block (L = 1,020.6875) the
command of 1,017 was clamped, the partitions' delay and ``delay_clamped``
reads failed, and the settled residual came out 1.31 dB above its
reference.

Echo suppression
~~~~~~~~~~~~~~~~

The specification's section on echo suppression defines the figure over 512
samples from 400 samples after D last changed, and asks for at least 14 dB
when the pilot dominates the output and 4 dB when traffic does. The bench
compares every framer word of a case with the model bit for bit, so the
RTL's suppression of a case that passes equals the model's. The
``loop_limit`` run takes the figure from the framer words all the same. The
generator writes the echo power \|d - d0\|\ :sup:`2` of each sample into the
case's ``echo.hex``, and the bench divides its sum over samples 1,848 to
2,359 by the residual of the words against ``clean.hex``. d0 is taken from
the wanted carriers alone, so the converter noise counts as echo. At
-60 dBFS it lies at 19.5 to 19.8 dB (in squared LSBs) in d, 31 dB under the
settled residual of ``loop_limit``.

In run ``suppression`` the model's tests (``python3 -m pytest model -q``,
55 passed) hold ``loop_limit`` and ``workload`` to the two figures, and the
bench figure came from the simulator (``+test=loop_limit +seed=14``, and
``+test=estimator +seed=3 +also=loop_limit``) and from ``signoff run
signoff/echo_canceller.toml --only bench -j 3 --out build/bench_check``
(Verilator, 16 of 16 items passed). ``make cases-check`` passed with the
regenerated ``loop_limit``, the only case that changed.

.. list-table::
   :header-rows: 1

   * - stream
     - settled echo suppression
     - source
   * - ``loop_limit``, 135 us, peak on tap 3.69
     - 17.62 dB, also the bench's on the RTL
     - model test, bench
   * - the same stream at 123.6875 samples
     - 17.36 dB
     - ``python3 -m model.measure_suppression``
   * - ``workload``, 100.4 samples, traffic dominating
     - 5.86 dB
     - model test
   * - ``delay_step`` before its first step (samples 300 to 499)
     - 6.00 dB
     - ``python3 -m model.measure_suppression``
   * - eight seeds of each, least window
     - 17.45 dB at 135 us, 16.45 dB at 123.6875 samples, 4.84 dB for the
       ``workload``
     - ``python3 -m model.measure_suppression``
   * - eight seeds at 1,019.3125 and 123.3125 samples, peak on tap 4.31,
       least window
     - 15.76 dB and 14.89 dB
     - ``python3 -m model.measure_suppression``
   * - white output, 8 taps, least and most over the peak positions
     - 16.57 dB (tap 4.25) to 19.07 dB (tap 3.5), 18.63 dB at 135 us
     - ``python3 -m model.measure_suppression``

The survey (``THREADS=3 python3 -m model.measure_suppression``, 41 s) also
runs ``delay_step`` with eight seeds. That case is not held to the figure,
because it is made for the step recovery and its last two commands are only
200 samples apart. Before its first step it gives 4.82 to 6.46 dB, in line
with the ``workload``. The survey also fits 8 taps at each stream's D to its echo
over the last window by least squares. The fit leaves the echo 19.84 dB
down at 135 us, 17.3 dB with the peak on tap 4.31 and 33.4 dB in the
``workload``, so the adaptation loses about 2 dB to the fit where the pilot
dominates. Where traffic dominates, the step noise of the wanted signal and
not the window sets the 5 to 6 dB.

The checks were seen to fail. With ``lead`` forced to 7 in the
``loop_limit`` test the case commanded D = 1,013, the peak fell on tap 6.69
and the suppression was 13.08 dB, under 14 dB. The same case with
cancelling disabled gives 0.00 dB, and a test of its own keeps that. The
bench run failed on a copy of the case with every echo power divided by 4
(11.60 dB) and on a copy without ``echo.hex``.

Own checks after sign-off
-------------------------

The sign-off command does not measure three targets, so the project checks
them with scripts of its own. ``make signoff`` runs them after both sign-off
runs, because they read what those runs leave. Each has a twin that you can
run at any time to see it fail on a small bad input from ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - seen to fail by
   * - ``em-check LEVEL=NAME``
     - ``scripts/check_em.py``
     - ``build/NAME/signoff/ir/VDD.current.csv`` and ``VSS.current.csv``,
       ``build/NAME/final.def`` and the LEFs
     - ``em-check-bad``, a Metal1 rail at 1.364 of its limit
   * - ``floorplan-measure``
     - ``scripts/measure_floorplan.py``
     - both final DEFs and the partition's synthesized netlist
     - ``floorplan-measure-bad``, a 60 um channel
   * - ``delay-path-check``
     - ``scripts/check_delay_path.py``
     - ``build/echo_canceller/final.v``
     - ``delay-path-check-bad``, one partition a stage late

The current check rates every segment of the static drop analysis. A wire
segment takes the shorter side of the widest shape that holds it, which is a
special wire, the metal of a via or a supply pin of a placed instance. A via
segment takes the cut count of its via in the DEF. Where the analysis splits
one large via array into several segments, the cuts are shared evenly among
them. The limits are the technology LEF's ``DCCURRENTDENSITY AVERAGE``
values, in mA per um of width for metals and in mA per cut for vias. For
each via layer the check also prints the worst ratio with one cut for every
segment, and with the limit read per square micron of cut. The LEF names no
temperature for its limits.

The figures below come from ``make signoff`` on a clean checkout of commit
a7c0741 (runs ``partition-signoff-3`` and ``signoff-3``), with the top's
current files from run ``top-signoff-3`` of the same layout.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - worst segment, share of its limit
     - 0.144 on Metal1 (0.038 mA on a 0.26 um pin)
     - 0.137 on Metal1 (0.060 mA on a 0.44 um rail)
   * - worst via layer, share of its limit
     - 0.023 on Via1 to Via4, 0.114 with one cut
     - 0.024 on TopVia2, 0.157 on Via4 with one cut
   * - worst via layer with the limit per square micron of cut
     - 0.629 on Via1 to Via4
     - 0.486 on Via1 to Via4
   * - segments over the limit
     - 0 of 438,871
     - 0 of 258,208

.. list-table::
   :header-rows: 1

   * - floorplan figure
     - value
     - target
   * - partition start, synthesized cells and SRAMs over the core
     - 52.29% (566,661 and 159,440 of 1,388,689 um2)
     - 52%, within a point
   * - partition start, synthesized cells over the core less the SRAMs
     - 46.10%
     - no target
   * - partition cells as routed, fill left out
     - 57.10% (701,953 um2)
     - no target
   * - partition die
     - 1189.670 x 1189.670 um
     - the frozen outline in the partition's flow settings
   * - channels between u_partition0 and u_partition1, u_partition2 and
       u_partition3
     - 40.000 um each, no cells but fill
     - at most 40 um
   * - band between the partition rows
     - 402.74 um, with the top's logic and SRAMs
     - no channel
   * - each estimator SRAM to the nearest partition
     - 42.590 um of band, with 162 and 185 cells
     - no channel
   * - partitions to the die edge
     - 10.08 um (west), 10.42 um (east), 11.34 um (north and south)
     - no channel

The 52% of the specification counts the synthesized cells and the SRAMs over
the whole core, as the flow's ``CORE_UTILIZATION`` did before the outline was
frozen, and that is the figure the measure judges. The cells alone fill
46.10% of the core that the SRAMs leave.

The delay stage check traces each bit of every partition's ``delay_load``
and ``delay_value`` back through buffers and gates to the decision register
``u_estimator.u_tracker.delay_load`` and ``delay_value``. All 11 bits of each
of the four partitions are one register stage from it, the stage that the
slot timer places next to the partition's pins. The bench's
``delay_apply_cycles`` is 10 in the top's sign-off report, against the
specification's limit of 24 cycles. The gate-level runs
of ``estimator`` print the same 10 from all four starting states of the
synthesized and the routed netlist, but the sign-off report records the
figure from the RTL bench only.

Realign runs
------------

The realign change of release 1.1 stands in the model, the RTL and the
bench. The model judges a realign at the end of the slot in which it takes
effect, on ``conv_valid`` at the pins in cycle 14, and sets status bit 5 when
it is refused. The slot timer and every framer word are the same with or
without the command. The bench has three realign tests, which run after
existing runs with ``+also`` because the sign-off allows 12 runs. The model
writes the ``realign_pause`` case, which is committed under ``tests/cases``
like the others. Release 1.1 itself was built at commit 709c0c2 from a
patched copy of release 1.0's sources, where the model wrote the case into
the copy and the runs below were made.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks
   * - ``+test=converter_errors +seed=5 +also=realign_pause``
     - design review F2: a realign in setup before the stream, one in top
       slot 100 with ``conv_valid`` then paused for 45 cycles from slot 100's
       cycle 14, so that the stream resumes in the odd cycles, bit 5 cleared
       in slot 140 and a realign in slot 160
     - every framer word and the reads of ``realign_pause`` exactly (status
       0x33), then bit 5 cleared by writing 1 and ``control`` reading 0x03
   * - ``+test=framer_pacing +seed=10 +also=realign_cycles``
     - after a core reset each time, a realign aimed at every cycle of top
       slot 3 and a few on either side, with the sample of slot 3's cycle 14
       missing, with no sample missing, and with cycle 12's sample missing
     - bit 5 set for exactly 16 aims in a row and for no other, then clear in
       all 16 cycles without a pause and with cycle 12's sample missing; the
       missing count is that of the pause and no sample is out of phase, so
       the timer never moved
   * - ``+test=ring +seed=8 +also=realign_resets``
     - a realign 4, 16 and 64 cycles before the stream, one cut by a core
       reset before its slot ends, one in the first ring cycle after a core
       reset, one at ring edge 2 and one at ring edge 4 after a core reset,
       one in the first ring cycle after a ring reset, and a ring reset in
       each ring cycle from 2 before to 8 after the realign's packet start,
       with ``conv_valid`` paused over every slot end that the write can
       reach
     - bit 5 clear before the stream, after the core reset and for a write
       that was not performed; set exactly when ``control`` shows the write's
       bits 1:0, and never for a write answered as busy; at edges 2 and 4
       the status byte and ``control`` as the model gives them

The cycle in which a register write lands is not visible at the ports, and
the bridge's own latency is known to about two cycles. ``realign_cycles``
therefore sends every write with its byte 2 edge at one phase of the core
clock, chosen 0.45 ns away from every core edge for the ring edges of the
packet, so that every write lands the same number of cycles after that edge.
It moves the stream by one cycle from one write to the next. The specification's rule
then refuses exactly 16 consecutive aims, and the first of them gives the
landing (one cycle later than the bridge calibration's estimate, within the
allowed two). The other end of the window and the runs without a pause check
the rule at every cycle of the slot.

At commit 709c0c2, ``make eco-bench`` ran all 12 runs of the design
description of release 1.1 on the patched RTL with the simulator and 4
threads, after the step recovery change of the bench, and every run passed
(80 s in all, on a shared machine). The same 12 runs now stand in the top's
design description, and ``make echo_canceller-bench`` runs them on ``rtl/``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``workload``
     - BENCH PASS
     - 6.5 s
   * - ``delay_step``
     - BENCH PASS
     - 8.4 s
   * - ``estimator``, ``loop_limit``
     - BENCH PASS
     - 13.3 s
   * - ``weak_peak``, ``full_scale_tone``
     - BENCH PASS
     - 5.3 s
   * - ``converter_errors``, ``realign_pause``
     - BENCH PASS, 30,643 cycles
     - 5.6 s
   * - ``clamp_direct``, ``adjacent_carrier``
     - BENCH PASS
     - 4.8 s
   * - ``resets``
     - BENCH PASS
     - 5.8 s
   * - ``ring``, ``realign_resets``
     - BENCH PASS
     - 4.7 s
   * - ``reset_crossing``
     - BENCH PASS
     - 4.4 s
   * - ``framer_pacing``, ``realign_cycles``
     - BENCH PASS, 42,023 cycles
     - 7.3 s
   * - ``estimator_move``
     - BENCH PASS
     - 5.9 s
   * - ``controls``
     - BENCH PASS
     - 4.2 s

Key lines of the new parts::

    realign_cycles: refused for aims -1 to 14 (16 of 22), so writes land 1 cycles from the estimate
    ring reset 4 ring cycles after a realign's start: write reply lost, control 01, realign not refused
    ring reset 5 ring cycles after a realign's start: write performed, control 02, realign refused
    realign_resets: realign cut by a core reset, not refused after it

At commit 709c0c2, ``make eco-bench-release`` ran ``realign_pause`` (seed 5)
and ``realign_cycles`` (seed 10) of the patched bench on release 1.0's RTL,
and passed only if each run failed with the canceller core's
``slot_period`` assertion in all four partitions. Both failed that way::

    realign_pause: 16 slot length assertion failures, first at 27,946,765 ps in u_partition0.u_core
      4 bench errors, 804 output mismatches; BENCH FAIL
    realign_cycles: 128 slot length assertion failures, first at 18,028,395 ps in u_partition0.u_core
      46 bench errors (missing count 00 where 01 is due, bit 5 never set); BENCH FAIL

The same target run against the patched RTL stopped with "the run passed
on release 1.0", so it could fail. On release 1.0 ``realign_resets`` failed
as well, on bit 5 reading 0 for performed writes and on the missing count.
The model's tests, with a new one of the realign (refused only with cycle
14's sample missing, framer words unchanged, cleared by writing 1, dropped
before the stream), passed in the patched copy (61 passed). That test is now
in ``model/test_model.py``. The target and the patched copy exist at commit
709c0c2 only, because ``rtl/`` now holds the change.

Under the sign-off's own simulator the 12 runs of release 1.1 took 29.9 s
together, within the 40 s that the sign-off allows (run signoff-7). The first write
after a ring reset is always lost on the ring in these runs, so the bench
never sees a realign performed in that cycle.

Step recovery
-------------

The ``delay_step`` case measures ``step_recovery_samples`` under both
conditions of the specification's table, with the echo of run
``step-recovery`` (loop delay 100.4 samples). Its first 2,906 samples carry
traffic as in the ``workload``, at the reset ``mu_shift`` of 4. The traffic
then stops, ``pilot_level`` 255 is written to the partitions, and D = 96 is
commanded again, which clears the taps. The taps converge for 1,200 samples
at ``mu_shift`` 4 and for 400 at 5, as in run ``step-recovery``, before D
steps by +1 and, 1,000 samples later, by -1. The bench and the case
generator measure each one-sample step against the mean residual of the 512
samples before the next command, and they agree on every figure below.

.. list-table::
   :header-rows: 1

   * - step
     - condition
     - settled level
     - recovery
   * - +1 at sample 500
     - traffic, ``mu_shift`` 4
     - 59.21 dB
     - 0
   * - -1 at sample 1,500
     - traffic, ``mu_shift`` 4
     - 59.71 dB
     - 0
   * - +1 at sample 4,540
     - pilot alone, ``mu_shift`` 5
     - 48.44 dB
     - 112 samples
   * - -1 at sample 5,540
     - pilot alone, ``mu_shift`` 5
     - 50.67 dB
     - 0

``step_recovery_samples`` is therefore 112, within the limit of 200. This is
the figure of the bench run on the RTL at commit ad7d739
(``+test=delay_step +seed=2``), and the sign-off's bench check of the same
commit recorded ``bench_step_recovery_samples=112``. The run's lines for the
steps with the pilot alone::

    step at sample 4540: settled level 48.44 dB over samples 5028 to 5539
    delay step 96 to 97 at sample 4540: recovery 112 samples (-1: none before sample 5028)
    step at sample 5540: settled level 50.67 dB over samples 6028 to 6539
    delay step 97 to 96 at sample 5540: recovery 0 samples (-1: none before sample 6028)
    FIGURE step_recovery_samples 112

With the pilot alone the step of +1 lowers the settled level by 2.24 dB, as
the specification describes. After the step of -1 the residual reaches its
new level at once. In the case generator each carrier alone recovers after
96, 96, 112 and 112 samples from the step of +1, and without the tap shift
neither step recovers before its settled window. A model test holds both
steps to the limit, the step of +1 to a recovery above 0 and to a settled
level at least 1.5 dB under the one before it. It failed, on a recovery of 0
after the step of +1, for the same stream with the traffic kept on to the
end.

The longer case took 5.5 to 8.2 s under the sign-off's simulator, against
2.9 to 4.5 s without the part with the pilot alone, and 11 to 20 s with the
simulator and 4 threads, against 8 s. The machine was shared, and its other
load moved the times of unchanged runs by up to 70%. The 12 runs took
27.9 s and 32.1 s together when run one after another. In three of the
sign-off's bench checks with four jobs their times summed to 37.0 s, 38.0 s
and 40.2 s, against 28.9 s for the case without the pilot part in the same
way. The margin under the 40 s that the sign-off allows for all runs
together is therefore small on a busy machine.

Estimator block sums and close steps
------------------------------------

From commit 5c4383f the correlator collects a block's products in a partial
sum for each lag and reaches the estimator SRAMs only in a block's last
slot, with sat24 once a block (specification, Search). From commit 0eed359
a partial sum holds a block's first 15 products in 17 bits, and the last
product goes straight into the fold. Two cases check it, and a third takes
up design review P9. The
case generator recomputes every search that a case lists from the model's
received samples, both in blocks and with sat24 in every slot as release
1.2 did, checks the model's decision against the first, and checks that
the two agree or differ as the case needs. It also checks that the slots
that a case names send a delay command. That check failed once, when the
first tracking decision of ``close_steps`` found the D that its ``lead``
asked for already in place.

The two estimator cases drive carrier 1 with its mixer at zero frequency.
Every converter sample is at full scale, and each sign is chosen through the
response of the decimator and the channel filter so that d[n] correlates with
the pilot at the lags that the case names. The mean product at such a lag is
about 2,400, against the 4,096 that a product can reach, because the filters
pass only part of the white pilot's band. A search therefore reaches the
24-bit limit only after about 3,500 dwell slots, and at ``dwell_length``
128 it stays near 5 million.

``block_saturation`` runs two searches of G = 1 from base lag 92, one at
each limit. In the first, of N = 4,096, lag 100 reaches 2\ :sup:`23` - 1 in
dwell block 218. From block 220 the stream's sign turns over in slots 9 to
15 of every block, so that a sum at the limit loses the block's last seven
products when it saturates in every slot and stays at the limit when it
saturates once a block. The peak then gives 22.0163 quarters of the mean in
blocks and 21.9834 in every slot, against ``threshold`` 22, and only the
first is accepted. The second search follows at once with N = 3,664
(``dwell_length`` 228, written in slot 64 of the first), and the stream
correlates with the pilot at lag 100 with the opposite sign. Its sum reaches
-2\ :sup:`23` in dwell block 217, and from block 222 the sign turns over in
slots 9 to 15 of every block as before. Eleven folds saturate at
-2\ :sup:`23`, and the sum ends there (0x800000) when it saturates once a
block, where it would end at -8,364,968 when saturated in every slot. The
peak gives 22.0166 quarters of the mean against 21.9758, so only the block
rule accepts the search. It then confirms the first, and D = 96 is
commanded in slot 7,793. The case generator checks both outcomes of each
search and that each peak sum ends at its limit after a saturated fold.
The second search is 27 blocks shorter than the first to save simulation
time. The case shows a fold that saturates a block's sum anywhere but once,
a sum that wraps, and a negative sum saturated to the positive limit, in
``status``, ``tracker_state``, the delay registers and the framer words
after the command. It runs after ``reset_crossing``, whose random start
also fills the SRAMs at random.

``block_sums`` runs seven searches of a correlated stream and two of a
silent one, each checked against its own sums, and the run sees them
through three delay commands (91, 93 and 516), the weak-peak bit, the last
M and T and the search count. Its peaks lie on the last lag of group 0 with
a neighbour in group 1, so the interpolation takes sums from both sides of a
group change. ``base_lag``, ``group_count`` and ``dwell_length`` are written
in the first block of a search's dwell and used from the next search, one
of them with ``dwell_length`` 0, which uses no SRAM. The estimator is
switched off in slot 4 of a block, and a realign written alone switches it
off in slot 8 of another, and the search after each is complete. In the last
correlated search one block of lag 519 sums to 56,895 (52,800 after 15 products) and
one of lag 508 to -40,806.
The case runs after ``controls``, whose default search (G = 32, N = 2,048)
is still in its dwell when this case's core reset comes, so the reset meets
a search in a dwell and the searches after it must match the model.

The last two searches of ``block_sums`` run on a silent stream. The
estimator is switched off in slot 604, G = 1 and N = 16 are written, the
weak-peak bit is cleared, and the searches from slots 656 and 688 use base
lag 504. The case generator checks that every sum of both is zero. Neither
search is therefore accepted (specification, Peak, interpolation and
acceptance), the weak-peak bit is set again, and T and D keep the values of
the earlier searches. These searches catch the survivor of run
``signoff-9``'s mutant draw, mutant 8, in which bit 1 of ``base + partial``
is stuck at 1 in the fold of the even lags' imaginary parts
(``correlator.sv`` line 113). That mutant adds 2 to a block's sum whenever
the bit is 0. In a correlated search this moves a sum by at most 2 a block,
and no decision of the earlier cases changed under it. In a silent
search every even lag sums to 2j, so the peak magnitude is 2 against a mean
of 1, which threshold 8 accepts. The first search then moves T to
M = 8,064 and commands D = 500 in slot 689. A scratch copy of the RTL with
the mutant made by hand failed the run
``+test=controls +seed=12 +also=block_sums`` on 188 framer words from
sample 689 and on 14 register reads (``status``, T, ``tracker_state`` and
the delay registers of the top and of all four partitions). It passed the
other 11 runs, and this run with the case as it was before the silent
searches. The RTL passes all 12 runs, and the silent searches add about
0.2 s to this run in Verilator. The sign-off's bench and mutant checks at
commit cce9230 (``signoff run signoff/echo_canceller.toml --only
bench,mutants -j 3``) drew the same mutants as run ``signoff-9`` and caught
30 of 30 and 19 of 20, mutant 8 in this run. The one survivor is the
line 138 filter mutant above. The 12 runs passed and took 51 s together
on a machine with a load of about 11, over the 40 s that the sign-off asks
for. They extend ``block_sums`` instead of
forming a case of their own, because the bench takes one further case a
run, the ``workload`` run's activity gives the power figure, and the
``resets`` run cannot take one (Known gaps).

``close_steps`` steps D between 96 and 352 every third slot by writing
``direct_delay_high`` alone, and by +1 and -1 every sixth slot with low and
high byte pairs, with a clear, a command without a step and an epsilon write
among them. Three slots is the closest the ring allows: a node takes a
packet every 8 ring cycles (320 ns), and a slot lasts 135.5 ns at 118 MHz.
In tracking mode, with searches of N = 16 every 32 slots, ``lead`` is
written between decisions, so that six decisions command steps of -2, +1,
-2, +2, -36 and +36, and a clear or an epsilon write of one partition lands
in the slot of each. The partition then takes the clear and the command at
the same slot start, and an epsilon change with a step.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2's RTL (713a9b9)
     - RTL of 5c4383f
     - RTL of 0eed359 (commit 174d829)
   * - ``+test=delay_step +seed=2 +also=close_steps``
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
   * - ``+test=controls +seed=12 +also=block_sums``
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
   * - ``+test=reset_crossing +seed=9 ... +also=block_saturation``
     - BENCH FAIL, ``status`` 0x09 against 0x01 and ``tracker_state``
       0x00 against 0x06
     - BENCH PASS
     - BENCH PASS
   * - the other 9 runs
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS

These runs used a Verilator build of the bench on each RTL. The sign-off's
bench check (``signoff run signoff/echo_canceller.toml --only design,bench
-j 3``) passed all 16 items on both new RTLs. On that of 5c4383f the 12 runs
took 44 s together on a busy machine, over the 40 s that the sign-off asks
for, against 41 s for the same check before the new cases. On that of
0eed359 they took 34 s on a quieter one, 5.2 s of it in the run with
``block_saturation``, 7.0 s in that with ``close_steps`` and 1.9 s in that
with ``block_sums``. ``block_saturation`` adds about 4 s to its run. The
margin under 40 s is small on a busy machine, as before.

Two faults were made by hand in scratch copies of the correlator, each in
that of 5c4383f and again in that of 0eed359, and the 12 runs were run on
each copy. The same runs failed in both, and no copy was kept.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that failed
   * - a block's sum folded into its accumulator from its low 16 bits
     - ``block_sums`` (words from sample 195, after the command of slot 193
       changed) and ``block_saturation`` (``status``, ``measured_low``,
       ``tracker_state``); every other run passed
   * - a first block that adds the last captured SRAM read instead of 0
     - ``block_sums`` (from sample 321, the search of ``dwell_length`` 0),
       ``estimator`` and ``estimator_move``; ``block_saturation`` passed,
       because its only search is the first after reset

Three faults in the fold's negative saturation were made by hand in scratch
copies of ``correlator.sv`` in the build folder, and none was kept. The run
``+test=reset_crossing +seed=9 ... +also=block_saturation`` was made on each
in the simulator, once with the case before the second search (at commit
351539a) and once with the case now.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - negative saturation value
     - case before
     - case now
   * - 24'h7fffff, the positive limit
     - BENCH PASS
     - BENCH FAIL: 64 words from sample 7,793, ``status`` 0x09 against
       0x11, ``delay_low`` 0x02 against 0x60, ``tracked_low`` and
       ``tracked_high`` 0x00 against 0x40 and 0x06, ``tracker_state`` 0x00
       against 0x05
   * - ``total[23:0]``, a sum that wraps
     - BENCH PASS
     - BENCH FAIL, on the same words and reads
   * - 24'h800001, one above the limit
     - BENCH PASS
     - BENCH PASS

With either of the first two faults the second search is not accepted, so
no delay is commanded and the partitions keep D = 2. The third moves the
peak's magnitude by 1, and only decisions reach the ports (Known gaps). On
the RTL the same run passes with the case now, in the simulator and in
Verilator. With the same Verilator build of the bench, back to back on one
machine, the run took 5.95 s for 92,790 cycles with the case before and
10.54 s for 151,746 cycles with the case now. The sign-off's bench check
(``signoff run signoff/echo_canceller.toml --only design,bench -j 3``)
passed 16 of 16 items before and after, with the 12 runs taking 52 s and
50 s together under different machine loads, 9.2 s and 11.1 s of it in this
run. The second search therefore adds about 4.6 s to a total that was
already over the 40 s that the sign-off asks for on a busy machine. The
model's tests (66 passed, with a new one that holds the fold at
-2\ :sup:`23` and 2\ :sup:`23` - 1 and fails with a symmetric sat24) and
``make cases-check`` passed. With the new case at commit 9fbcf9f, ``signoff
run signoff/echo_canceller.toml --only gatesim,mutants,bench,coverage -j 8``
on release 1.4's routed top passed all four checks in 894 s: the bench 16 of
16 items, gate-level simulation 24 of 24, mutants 30 of 30 and 19 of 20 of
the control draw (as in run release-6), and coverage 1,188 of 1,190
branches and 2,328 of 2,333 lines. Its 12 runs took 72 s together beside
the other checks, against the 40 s that the sign-off asks for.

No block sum reaches -65,536 or 65,536. A product of 4,096 needs ar = ai =
-2,048 together with one particular pilot symbol, and in 16 consecutive
slots the pilot's I bit, whose longest run is 11, never keeps one value. Over
all 2,047 windows of the pilot, the parts of a block's sum lie within
-65,532 and 65,528 for any received samples, and those of 15 products within
-61,436 and 61,433. Through the filters, the largest block sum that a
sign-chosen full-scale stream reached in model runs that were not kept was
58,546. The committed cases reach block sums of 57,379 and -56,452 and
partial sums of 15 products of 53,612 and -53,087, all in
``block_saturation``, so a partial sum of 16 bits fails them and one of 17
bits holds them.

``make estimator-lockstep`` runs the estimator of ``rtl/`` beside release
1.2's, taken by git from commit 3ec2a18, on the same random stimulus, and
fails on any sum at the peak tracker's input that differs from release
1.2's below the 24-bit limit or from the block rule, and on any output that
differs. After a sum that differs at the limit the outputs are compared
again from the next core reset, because the decision can then differ.
``LOCKSTEP_SEEDS`` and ``LOCKSTEP_CYCLES`` set the size, 4 seeds of 2
million random cycles by default (8 s at 2 threads). It passed 150 seeds
of 5.2 to 5.3 million cycles in 533 s, with 450 sums at the limit and no
output apart, and ``make estimator-lockstep-bad`` sees it fail on two
planted faults. CI runs neither.

Busy window after a core reset
------------------------------

Design review V8 left the window of the interface description (ring packet,
after a reset) without a run: a register packet whose byte 2 comes at ring
edge 2 or earlier after the rise of ``core_rst_n`` is busy, one at edge 4 or
later is accepted, and one at edge 3 may go either way. While the bench was
locked, its runs sent a write only in the first ring cycle after the
release, and either answer passed. The bench now holds writes to edges 2
and 4, within its 12 runs. These parts changed:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - changed
     - change
     - reason
   * - ``short`` case
     - The case generator writes ``window.hex``: ``threshold`` = 0xA5,
       partition 2's ``mu_shift`` = 0x3B and a realign (``control`` = 0x06),
       each at edge 2 and at edge 4, with the status bits and read-back of
       the model. Its other files are unchanged.
     - The expected answer comes from the model, and 0x3B reads 0x0B, so
       the bits that do not exist are checked too. ``resets`` cannot host a
       case with ``+also`` (Known gaps), so an existing case carries the
       writes.
   * - ``resets`` run
     - After stream 1, the six writes, each across a core reset of its own
       that rises 1.5, 17 or 37 ns after a ring edge, by turns. The status
       byte and the register must equal the model's.
     - The run's only write after a core reset alone took its byte 2 at
       edge 3 with this seed.
   * - ``realign_resets``
     - The two realigns, at edge 2 with the rise 1.5 ns after a ring edge
       and at edge 4 with it 37 ns after, then a pause at a slot end and
       bit 5 checked as for the first-cycle realign.
     - The same, and the realign is the write of V7 that must be neither
       lost nor performed twice.
   * - first-cycle writes of both runs
     - Their log line gives the ring edge of byte 2. Their checks are
       unchanged.
     - At seeds 7 and 8 both take byte 2 at edge 3 after a core reset alone,
       where either answer is right, so a stricter check there could never
       fail.

No check was removed or eased. The phase of the rise matters. A rise just
after a ring edge leaves edge 1 38.5 ns away, the hardest case for a busy
answer at edge 2, and a rise just before one brings edge 1 within 2.5 ns,
the hardest case for acceptance at edge 4. A reset placed elsewhere than
planned fails the run. The ``resets`` run's lines::

    window.hex line 0: ring edge 1 38.50 ns after the rise, byte 2 at ring edge 2, status 92
    window.hex line 1: ring edge 1 22.40 ns after the rise, byte 2 at ring edge 4, status a0
    window.hex line 2: ring edge 1 2.70 ns after the rise, byte 2 at ring edge 2, status c2
    window.hex line 3: ring edge 1 38.50 ns after the rise, byte 2 at ring edge 4, status c0
    window.hex line 4: ring edge 1 23.00 ns after the rise, byte 2 at ring edge 2, status c2
    window.hex line 5: ring edge 1 2.50 ns after the rise, byte 2 at ring edge 4, status 70

Bits 7:4 of the status are the ones that the ring host sent. Two copies of
the register bridge, made in the build folder and never committed, show
that the writes catch a bridge one ring edge off. ``make reset-window-bad``
makes them from the current bridge and runs ``resets`` on each:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - copy of the bridge
     - ``resets`` on it
   * - ``bridge_active`` one ring edge later at the fall and at the rise
       of ``core_rst_n``
     - fails on line 5 (status 72, the model 70, ``control`` 01 against
       02), and on the packet sent at the start of a core reset (status 00,
       expected busy, and that write's register 0x09 reads 5a, not 03)
   * - ``bridge_active`` taken from the core side's active flag itself,
       without the ring side's synchronizer
     - fails on lines 0, 2 and 4 (status x0 against x2, ``threshold`` a5
       against 20, ``mu_shift`` 0b against 04, ``control`` 02 against 01)

With the late copy, lines 1 and 3 at edge 4 are still accepted, because
edge 1 comes 22.4 and 38.5 ns after the rise, so only the early edge 1 shows
that fault at the rise. The make target passes only when each copy fails on
these checks alone. CI runs it. When the window was first held, copies of
the release 1.4 bridge made in the same way failed ``resets`` and
``realign_resets`` as well, and the bench before the window passed both.

``make echo_canceller-bench THREADS=2`` passed all 12 runs in 65 s with the
build. The ``resets`` run now takes 22,883 cycles against 21,868, and
``ring`` with ``realign_resets`` 50,131 against 49,007. The sign-off's lock,
design and bench checks (``--only lock,design,bench -j 2``) passed at both
levels, 16 of 16 bench items at the top and 15 of 15 in the partition,
whose bench has the ``resets`` run too. Their runs took 43 s and 42 s
together in one pass and 63 s and 25 s in another, on a machine with a load
of 6 to 8, against the 40 s that the sign-off asks for. The same check at
the top on commit 2020af4, before the change, took 51 s between the two.
The new writes add 18 us of simulated time, about 0.15 s, so the load sets
these times. The model's tests (65 passed) and ``make cases-check``
passed. The mutant checks were not run at either level. The RTL did not
change, so they draw the same mutants, and the bench only gained checks,
but the later parts of ``resets`` now run later, so their counts are not
known until the checks run again.

Register bridge reset skew
--------------------------

A zero-delay simulation clears every flip-flop on a reset net in one time
step, so the top bench cannot show a clock edge of one domain that falls
between two clears of the other domain's reset a few tens of ps apart. The
bench ``tests/bridge/bridge_reset_skew_tb.sv`` spreads the clears itself. It
drives the top through its ports and the ring driver, and a watcher on each
of the bridge's handshake registers holds its old value for the skew when
the register changes away from an edge of its own clock, which only an
asynchronous clear does. ``tests/bridge/README.rst`` gives its cases.

.. list-table::
   :header-rows: 1

   * - case
     - sweep
     - release 1.4's bridge
     - the current bridge
   * - ring reset alone after one accepted write, one core-side clear 30 ps
       late
     - the reset's fall in 10 ps steps over one core period, 847 positions
     - ``request_seen`` or ``u_request_sync.stage_last`` late: 3 of 847
       positions perform the write a second time
     - 847 writes, 847 accesses in each configuration; no clear is held,
       since no core-side register changes away from a core edge
   * - the same with ``ring_side_active`` or ``request_toggle`` late by
       30 ps or 5 ns
     - the same
     - not compiled (no such flag)
     - 847 accesses for 847 writes in each
   * - core reset alone at a fetch with a read waiting, one ring-side clear
       30 ps early or late, or ``core_active`` late by 30 ps or 5 ns
     - the fall in 10 ps steps over +-200 ps around the deciding ring edge
     - ``read_data`` early: ``read_return`` with data 00 at three positions;
       17 to 20 of 41 fetches find no read waiting
     - 41 of 41 fetches return the read
   * - core reset alone across a write
     - three phases in each ring cycle from 4 before to 9 after the packet
     - writes accepted at ring edges 4 and 5 never done
     - every accepted write done once, no busy one done

``make bridge-reset-skew`` runs it on the RTL in about 6 s and ``make
bridge-reset-skew-bad`` on a copy with release 1.4's bridge and top, where it
must fail with exactly these errors. CI runs both. By hand, with
``ring_side_active``'s fall 20 ns late, more than two core periods, every one
of the 847 ring resets repeated the write, as the specification's reasoning
on the flag and the toggle gives.

The top bench's ``reset_crossing`` run also holds an accepted write across a
core reset to the new value while the reset falls within two core cycles of
the ring edge that hands the request to the bridge, and to the reset value
while it falls more than 8 ring cycles after byte 2. It failed release 1.4's
bridge at offset 4 with seed 9, where the old check passed.

Quarter-wave table coverage
---------------------------

Every carrier is a multiple of 7.5 MHz, which is 15/118 of the sample rate,
so the phase of each mixer takes only 118 values (it drifts by 6 LSBs in 118
samples) and reads the same 60 of the table's 256 entries at the carriers'
own increments. Up to commit a931a4a the partition's full coverage of the
table came from the ``ring`` run alone. Its writes at 4-cycle spacing left
partition 0's increment at 0xc9920000, and the zero stream of its sticky bit
and counter test then read every entry. Since the register bridge keeps each
side on its own domain's reset (commit 0b48657), writes reach the partitions
one core cycle later, and 3 of those 12 writes are refused as busy, the
write of ``phase_increment[3]`` among them. The increment stays 0, and the
coverage check found 193 entries unread, with 86.4% of lines and 77.9% of
branches.

The ``delay_walk`` case now sets partition 0's increment to 0x9e400000 in
its setup (-22.528 MHz, 28 kHz below carrier 0). Its table index steps by
121 in every sample, an odd step with no bits below it, so any 256 wideband
samples read every entry, whatever phase they start from and whenever the
setup writes land. The run that hosts the case reads all 256 entries, and
the partition's coverage check passes with no point unreached. The top's
check passes too, with the two branches named under Results still unreached,
and the 12 runs of the top's bench and the partition's bench check pass. A
write of the increment during the stream was tried first and dropped. The
model takes a write at the first sample of its slot, but the bench lands an
event only to the nearest ring edge (40 ns, about two wideband samples), so
61 of partition 0's words after the write differed from the model's in their
low bits.

Candidate replacement
---------------------

Rule 3 of the tracker (specification, Tracking and decision) replaces a
held candidate with an accepted measurement that lies more than one sample
from it and outside ``move_limit`` of any tracked delay. Only the
``candidate_replace`` case shows it at the ports. With rule 2 of the model
changed to confirm any held candidate, every other committed case gives the
same framer words. ``close_steps`` replaces held candidates in three
searches, and its reads and commands stay the same as well. An RTL fault
that keeps ``candidate_base`` at its reset value (its assignment in
``delay_tracker.sv`` removed) leaves ``candidate_offset`` equal to the
fraction, within +-8, so it confirms every held candidate.

The case runs searches of G = 1 and N = 64, one every 80 slots, with
threshold 8 and ``move_limit`` 16. The loop delay steps by two or four
samples in the fill slots between searches, and a ``move_limit`` of 16 lets
a step of two samples leave the tracked delay. With 16 lags the
peak-to-mean ratio that the pilot allows left some of these searches below
a threshold of 10 in model runs that were not kept.

.. list-table::
   :header-rows: 1

   * - decision slot
     - loop delay, samples
     - M
     - the RTL and the model
     - with the fault
   * - 161
     - 100.4
     - 1,606
     - candidate
     - candidate
   * - 241
     - 102.4
     - 1,635
     - replaces the candidate, 29 away
     - confirms it, D = 98
   * - 321
     - 102.4
     - 1,636
     - confirms it, D = 98
     - tracks
   * - 401
     - 104.4
     - 1,668
     - candidate, 32 from T
     - candidate
   * - 481
     - 100.4
     - 1,612
     - replaces the candidate, 56 away
     - confirms it, D = 97
   * - 561
     - 100.4
     - 1,607
     - confirms it, D = 96
     - tracks, T = 1,610

The case generator fails unless the model replaces a held candidate in
slots 241 and 481 and commands in slots 321 and 561, and a model test sees
that check fail when slot 401, where no candidate is replaced, is listed
instead of 481. The case runs after
``resets`` (``+test=resets +seed=7 +also=candidate_replace``), because the
sign-off allows 12 runs. With the sign-off's Verilator build of the bench,
the run passed on the RTL in 2.05 s, against 1.47 s for ``resets`` alone.
On a scratch copy of the RTL with the assignment replaced by an empty
statement, the run failed with 1,356 framer words of the case wrong, the
first at sample 241 of carrier 0, and six reads wrong: the top's
``delay_low`` 0x61 and ``tracked_low`` 0x4a against 0x60 and 0x47, and
each partition's ``delay_low`` 0x61. ``resets`` alone passed on that copy,
which was not kept. The top's function check with the new run (``signoff
run signoff/echo_canceller.toml --only lock,design,bench,coverage,mutants
-j 6``) passed all five checks in 636 s. It caught 29 of 30 mutants and 19
of 20 of the control draw, the survivors being the ``sample_capture.sv``
line 74 and ``channel_filter.sv`` line 138 mutants under Results, and
coverage reached 2,327 of 2,332 lines and 1,185 of 1,187 branches. Its 12
runs took 48 s together, beside a compile of the bench on 8 threads.

Known gaps
----------

- The reset skew bench skews only the bridge's handshake registers and
  active flags, one at a time, by 30 ps or 5 ns, and the write case not at
  all. The ring node, the reset synchronizers and every other register stay
  zero-delay, and no delay between one and two core periods is run, so the
  bench does not show where the flag's margin ends.
- No run steps D in adjacent slots, the closest case that design review P9
  works through. A node takes a packet every 8 ring cycles, so two register
  writes land at least 3 slots apart at 118 MHz, and a tracking decision and
  a direct command cannot follow each other closer without a write of
  ``control`` between them. ``close_steps`` steps every third slot.
- The ``resets`` run makes an access in the first ring cycle after a core
  reset that meets the default search in its dwell, but no search completes
  after that reset. ``block_sums`` checks every search after a core reset in
  a dwell, and its first access comes 8 ring cycles after the release. The
  searches of ``candidate_replace``, which follows in the same run, start
  after a reset of their own.
- The cases hold the bound of rule 2 of the tracker, 16 sixteenths, only to
  a range. In model runs of every case with the bound changed, each bound
  from 9 to 28 gave the same words and reads, 8 changed ``block_sums`` and
  29 ``candidate_replace``. The farthest confirmation in a case lies 9
  sixteenths from its candidate and the nearest replacement seen at the
  ports 29.
- No case brings a partial sum near its 17-bit limit. Fifteen products
  reach at most 61,433 for any received samples, and through the filters
  the cases reach 53,612.
- The bench sees the estimator's sums only through its decisions, and the
  peaks of ``block_saturation`` lie 0.0163 and 0.0166 quarters of the mean
  above the threshold. A fold whose limit lies a little inside the right one
  therefore passes, as a copy of the RTL with 24'h800001 for -2\ :sup:`23`
  did. With the case's sums recomputed in the model, a negative limit
  raised by 2\ :sup:`k` fails the case for k = 15 and 17 to 23. It passes
  for k = 0 to 14, and for k = 16, where the later blocks bring the sum back
  near the limit. A positive limit lowered by 2\ :sup:`k` fails it for k = 14 to
  22 and passes it below. A mutant that inverts a low bit of either
  constant would survive.
- Only partition 0's mixer reads every entry of the quarter-wave table in
  a case. In the case streams partitions 1 to 3 read at most the 60 entries
  of their carriers' increments. Coverage is counted in partition 0 alone,
  and the four partitions are the same RTL.
- The ``sample_capture.sv`` survivor of release 1.2's draw has no case,
  because no stimulus at the ports brings a sample in the last slot cycle.
- The echo suppression figures hold for echo streams like the testbench's,
  a single band-limited fractional delay of y. No echo path that spreads
  the echo further than the channel filter does is simulated.
- Only two peak positions (taps 3.69 and 4.31) were run, with one echo
  level, one set of echo phases and the reset values of ``mu_shift`` and
  ``epsilon``. The other positions rest on the white output's bound. The
  specified figures leave 0.9 dB and 0.8 dB under the least windows.
- The bench holds only ``loop_limit`` to a suppression figure. The 4 dB of
  the traffic row rests on the model's test of ``workload`` and on that
  run's exact comparison. The ``loop_limit`` figure does not show a D one
  sample short. In model runs of the case that were not kept as tests,
  ``lead`` = 5 (D = 1,015) gave 17.07 dB, and only ``lead`` = 6 (D = 1,014,
  13.89 dB) fell under 14 dB. The bench's exact check of D covers this.
- With traffic dominating the output, the reset step size leaves only 5 to
  6 dB of suppression. Model runs of the ``workload`` with ``mu_shift`` of
  5 to 7 suppressed more towards the end of the stream but had not settled
  there. They were not kept, and the specification gives no figure for a
  smaller step.
- ``loop_limit`` places the echo for the block latency with a grant in every
  framer cycle. The replayed stream is the same for any pacing, so the
  slower legal pacings, which add up to 12 cycles, are covered only by the
  derivation in the specification. At 135 us they use up the 12-cycle
  margin for carrier 1. A model run of the case with 14 cycles more, as for
  carrier 3, commands 1,017, which the partitions clamp to 1,016 with
  ``delay_clamped`` set. That run was not kept as a case.

- In the current files of both levels, the top supply layer carries no
  current (at most 2e-14 A), TopMetal1 in the partition and TopMetal2 in
  the top, presumably because the drop analysis feeds each grid there. The
  current check therefore rates none of those straps, only the vias below
  them.
- The current check shares a large via array's cuts evenly among the
  analysis's segments of it, which the analysis does not state. The one-cut
  figures bound this.
- ``delay_apply_cycles`` is derived at slot resolution. The bench cannot see
  the decision register, so it takes the decision cycle from the
  specification's schedule and the first sample with the new delay from the
  exact comparison.
- No write at 4-cycle packet spacing was refused at the functional clock
  periods, so the busy path of a register request is only exercised by a
  fetch that follows its read closely.
- A register access performed twice is visible only through the
  write-one-to-clear tests.
- The writes at ring edges 2 and 4 after a core reset run at one core
  period, 8.47 ns, and at three phases of the rise against the ring clock.
  A packet at edge 3 is not held to either answer, as the interface
  description allows both.
- The bench itself runs no scan: ``scan_en`` and ``test_mode`` are 0 after
  the power-up reset. Scan is flushed only on the netlist, without a capture
  cycle.
- The partitions expect a slot start every 16 cycles once running. In
  release 1.0 a realign with a pause of ``conv_valid`` at a slot's end
  stopped the RTL on its ``slot_period`` assertion, the model did not model
  the command in mid-traffic, and the interface description allowed the
  realign only before the stream starts (design review F2). From release
  1.1 on, the model and the RTL refuse such a realign with bit 5, and the
  realign runs above cover it. The two filter mutants above survive because
  no slot is ever longer than 16 cycles.
- With traffic, the model's test of the ``delay_step`` case wants at most
  16 samples after the step of +1, and more than 200 without the tap shift,
  where the case gives 224, so that bound has little margin. The residual
  with traffic, 5 dB under the echo, swings by about 1 dB from block to
  block, and the 64 samples before the step of -1 at sample 1,500 lie
  1.93 dB under the level after it.
- ``make step-recovery-bad`` runs the bench on the case
  ``step_recovery_bad``, the ``delay_step`` stream to 912 samples after its
  first step with the taps cleared and ``mu_shift`` 7 at the step. Every
  word matches, and the run must fail with no recovery after the step at
  sample 500, because the residual is still falling in the settled window.
- ``step_recovery_samples`` misses its limit of 200 at ``mu_shift`` 6 to 15
  when the white pilot dominates the reference. Run ``step-recovery``
  measured 272 samples at 6, 544 at 7, 1,072 at 8 and 2,096 at 9. Settings
  10 to 15 were not run, because each halves the update again. The
  specification limits the setting to 0 to 5, and no RTL change was made
  after freeze. The traffic of the ``delay_step`` case recovers at once at
  every setting from 0 to 8.
- The bench measures a step with the pilot alone at ``mu_shift`` 5 and at
  one point of the pilot's period only, where it gives 112 samples. In model
  runs of the case that were not kept, with the taps converged for 400 and
  600 samples at ``mu_shift`` 4 instead of 1,200, the step of +1 gave 144
  and 80 samples. Run ``step-recovery`` averages 32 seeds, each stepping at
  another point, and gives 128 samples at 5 and 64 at the reset ``mu_shift``
  of 4, which no bench run measures. It takes the settled level block by block from the same stream
  held at the new delay, and applies the same rule of four blocks in a row.
  The model's test of it takes about 100 s on three processes.
- No run uses 16 taps, so the schedule's claim that 16 taps fit (design
  review C2) rests on the schedule alone.
- In the partition's sign-off the comparison of the routed netlist with the
  RTL (the ``rtl`` check) rests, for 259 of 17,300 compare points (registers
  of the channel filter's upper products), on 20,000 random cycles and not
  on a proof. At the top, 13 of 8,810 points (registers of the delay
  tracker's ``peak_times_groups`` product) rest on the same. The ``equiv``
  check of the routed against the synthesized netlist passed at both
  levels.
