Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who got only the requirements and the plan. Each finding below is a
concrete case worked through the plan, with the fix that the plan now carries
and the test or run that covers it. A second round of cases, found by reading
the plan and the requirements, follows as S1 to S6. F1 is a weakness that the reference model showed while
the cases were written, and F2 one that the analysis of a surviving mutant
showed after RTL freeze. No requirement was eased. The channel filter's
review follows in a section of its own as C1 to C7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - In ``shift`` the core reset passed through scan registers in the top and
       at the partition's pin, so the first 0 shifted in pulled every reset
       low, and ``scan_en`` and ``test_mode`` followed chain data.
     - serious
     - ``core_rst_n``, ``scan_en`` and ``test_mode`` are never registered
       between the pins and their roots, and the ``test_mode`` bypass sits at
       each reset root.
     - scan shift simulation of all 20 chains with a long run of zeros; the
       floorplan and scan check in CI
   * - R2
     - After reset with D = 2 the first window read never-written SRAM words,
       and the estimator's first dwell added onto undefined accumulators.
     - serious
     - A fill count makes window samples older than the count read as zero,
       and the first dwell slot writes without reading.
     - every bench run from random and all-ones memory contents (gate-level
       runs of the sign-off) matching the model from the first sample
   * - R3
     - With one echo path at tap 5 and a step of +1, the first sample after
       the step used the new window with unshifted taps, and the residual
       took about 300 samples to recover.
     - serious
     - The taps shift at the slot start of the step, before the tap reads, and
       both updates in flight are written to tap k - s.
     - ``delay_step`` run (``step_recovery_samples`` at most 200), exact
       outputs across steps of +1, -1, +5 and past the range
   * - R4
     - With 12 taps the update for e[n] ran after the window of n + 1 had
       replaced each lane's only reference register, so tap k was updated with
       its neighbour's sample.
     - serious
     - Each lane keeps its previous samples, and the slot schedule writes the
       update of e[n] in slot n + 2 before its tap reads.
     - exact comparison over the ``workload`` run; an assertion that e[n] is
       in the taps of n + 2
   * - R5
     - A one-stage 16 x 16 multiply leaves 7.01 ns for a multiply of nearly
       7 ns plus wires at the slow corner.
     - serious
     - Every multiplier has two register stages, and the tap-update loop still
       closes in 32 cycles.
     - placed timing at the slow corner within 5% of the period, worst-path
       reports in ``runs/``
   * - R6
     - A four-phase handshake needed 6 ring cycles for a write and 7 for a
       partition read, while packets for one node can come every 4.
     - serious
     - A two-phase toggle handshake, a ``busy`` mark for a packet that finds
       the bridge busy, and a stated spacing of 8 ring cycles at which no
       packet is refused.
     - ``ring`` run at 8 and at 4 ring cycles, every access once or marked
       busy
   * - R7
     - A ring reset 3 ns after a request edge cleared the holding registers
       while the core's synchronizer held the request, so the core wrote
       register 0 with data 0. A short core reset could fall between ring
       edges.
     - serious
     - Holding registers without reset that load only while idle; each side
       sees the other's reset asynchronously; minimum reset lengths of four
       cycles of the slower clock.
     - ``reset_crossing`` run, each reset alone in each ring cycle of a
       transfer at the minimum length, from a random start state
   * - R8
     - Framer pacing "on average" allowed 64 slots followed by a gap of
       192 cycles, which overflowed any small FIFO and paired sample j of
       carriers 0 to 2 with sample j + 1 of carrier 3.
     - minor
     - At least 4 grants in every 16 consecutive cycles, a FIFO depth derived
       from that, and a whole sample dropped when any FIFO is full.
     - ``framer_pacing`` run, sparsest legal pattern without loss and an
       illegal one with whole samples lost
   * - R9
     - Four missing valids made a 24-cycle slot and a 26-cycle delay command.
     - minor
     - A free-running slot timer and a zero sample for a missing valid.
     - ``converter_errors`` run, which still applies a delay command on time
   * - R10
     - A direct command through byte registers moved D from 255 to 256
       through 0 or 511 and cleared the taps twice; a direct command and a
       tracker decision could meet.
     - minor
     - The value is sent on the high-byte write, and a mode bit separates
       tracking from direct commands.
     - ``clamp_direct`` run, one step of +1 from 255 to 256
   * - R11
     - D = 1,020 with 12 taps read y[n - 7] in lane 11, wrapping the buffer.
     - minor
     - The partition clamps D to 2 to 1,024 - ``TAPS`` and sets a status bit.
     - ``clamp_direct`` run, commands of 0, 1, 1,013 and 1,023
   * - R12
     - One pilot symbol per slot for all 16 lags gave every lag of a group the
       same increment, so there was no peak to interpolate.
     - minor
     - A 16-symbol shift register behind the delayed pilot generator.
     - ``estimator`` run with a known fractional delay, peak and fraction
       checked against the model
   * - R13
     - 320 registers did not fit one 8-bit address.
     - minor
     - A 3-bit block number in the command byte and 64 registers a block.
     - ``ring`` run, which writes and reads every block
   * - R14
     - A TopMetal1 strap over each of the estimator SRAMs' 52 stripe pairs left
       3.98 um gaps, too narrow for a signal.
     - minor
     - TopMetal1 straps over every second or fourth stripe pair only.
     - top global route without overflow over the band; the top's IR drop run
   * - S1
     - With D equal to the rounded loop delay, the window covered only delays
       at and after the peak, so a fractional echo lost the samples before its
       peak and cancellation stayed at a few dB.
     - serious
     - D is the rounded tracked delay minus ``lead`` (4 after reset), so the
       peak falls inside the window. The estimator's lag already includes the
       pilot-to-sample offset.
     - ``estimator`` run (command of 136 for a delay of 140.4); ``workload``
       run, absolute suppression at a fractional delay
   * - S2
     - A search that found only noise still moved D and cleared the taps of
       all four cancellers.
     - serious
     - A search is accepted only when its peak exceeds ``threshold`` / 4
       times the mean magnitude, and a large move or a first acquisition
       needs a second search that agrees within one sample. Otherwise D is
       held and the weak-peak bit is set.
     - ``weak_peak`` run; ``estimator`` run for the confirmation
   * - S3
     - Three half-band stages cannot remove a neighbouring 5 MHz carrier
       between 2.5 and 4.875 MHz, so that part reaches the canceller and the
       framer, and its echo cannot be cancelled.
     - serious
     - Fixed. A 31-tap symmetric channel filter at 7.375 Msps follows
       stage 3, with one time-shared multiplier for I and one for Q. The
       whole chain keeps 0.40 dB of ripple over +-2.25 MHz and rejects any
       tone from 2.75 to 7.25 MHz by at least 49.3 dB. It costs about 5,100
       cells per partition and no slot of latency.
     - the model's tests of the whole chain's ripple, rejection and group
       delay; the ``adjacent_carrier`` case in the ``clamp_direct`` run
   * - S4
     - The framer output budget of 2.72 ns seemed to leave out the clock's
       insertion delay across the north channel and the band.
     - serious
     - The external delays count from the mean clock arrival at the top's
       registers, and the framer registers must lie within 300 ps of that
       mean. The tree is built to that rule.
     - the sign-off's clock and port-skew checks at the top, after clock tree
       synthesis (not yet run)
   * - S5
     - A node's own read-return packet could collide with a packet that it
       must forward with a fixed delay, and a host could wait for a return
       that never comes.
     - serious
     - A node never creates a packet. The host fetches read data with a fetch
       packet (block 7), which carries it in its data byte.
     - ``ring`` run with reads to two node numbers
   * - S6
     - A ring reset alone cleared the request toggle, and the core side could
       see a new request and repeat the last access before it saw the reset.
     - serious
     - Each side of the bridge runs on its own domain's reset alone and
       sees the other side's reset through a two-flop synchronizer of that
       side's active flag. The request toggle passes one flop more, so the
       core sees a ring reset before the change that it makes to the toggle.
       The core side's handshake register has no reset and realigns at a
       ring reset, and the read data loads one edge before the acknowledge.
     - ``reset_crossing`` run, a ring reset alone after an odd number of
       writes; the bridge reset skew bench (``make bridge-reset-skew``), a
       ring reset alone swept in 10 ps steps across a core period with one
       clear of the core side, the ring side's flag or the request toggle
       late, and a core reset alone swept across the ring edge of a fetch
       with one clear of the ring side or the core's flag off
   * - F1
     - The pilot's I bit is state[1] and its Q bit state[0], so I[t] equals
       Q[t - 1]. The symbol's correlation with itself one slot apart is half
       its peak, in quadrature, so the lags on both sides of the echo peak
       carry a pilot sidelobe as well as the echo's own spread, which pulls
       the interpolation. The estimator case reads 140.2 samples for a delay
       of 140.4.
     - minor
     - Fixed. The Q bit is state[6] ^ state[5], which is the I bit's
       sequence 1,024 symbols ahead, so the quadrature sidelobe lies at lags
       +-1,023, outside any search. The estimator case now reads 140.25
       samples in each accepted search, against 140.19, 140.19 and 140.12
       before, and still commands 136. The rest of the bias comes from the
       parabolic interpolation of the echo's own pulse. With the uplink and
       the noise 90 dB down, the model reads 140.19 to 140.25 for 140.4.
     - ``estimator`` run, which checks the measured and tracked delays
       against the model; the model's test of the pilot's autocorrelation,
       at most 2 at every nonzero lag within 528
   * - F2
     - A realign write (``control`` bit 2) while the converter stream runs,
       with ``conv_valid`` pausing at the end of a slot, stops the slot timer
       for the pause, so the partitions see one slot longer than 16 cycles.
       The canceller core's schedule assumes exactly 16 cycles, and the
       simulation stops on the core's slot-length assertion.
     - moderate
     - Fixed in release 1.1, as a change on the released top's routed
       layout, and in ``rtl/`` itself from release 1.2 on. The slot timer
       never waits on a realign: a realign that would have stopped it is
       refused and sets status bit 5 (the specification's section on the
       realign command). Release 1.0's interface description allows its
       realign only while ``conv_valid`` is low, before the stream starts.
     - ``+also=realign_pause``, exact outputs, passes on release 1.1 and
       stopped on the slot length assertion on release 1.0 (``make
       eco-bench-release`` at commit 709c0c2); ``realign_cycles`` and
       ``realign_resets``

Channel filter
--------------

The channel filter of S3 was added after the plan's review, and it was
reviewed in the same way, against the requirements and the specification
alone. C1 to C7 are its findings. C1 and C2 were faults of the
specification's text, not of the RTL, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - C1
     - The slot schedule said that a lane moves its current sample to its
       previous sample when its new window sample arrives, in cycles 3 to 6
       with 8 taps, while the power products of window n run on the previous
       samples in cycles 3 and 4. Built that way, P[n] would take lanes of
       window n - 1. With one sample of 1,000 at tap 7 of window n - 1 and a
       zero window n, P is 1,000,000 instead of 0, and the step g is 78 times
       too small.
     - serious
     - None in the RTL, which copies every lane's current sample to its
       previous one in the same cycle, at the end of cycle 2, and loads a new
       sample into the current one alone. The schedule's text now says so.
     - every bench run, which compares every framer word with the model; in
       run ``filter-review-bench`` all 12 passed. With re(r[7]) of P[n] taken
       from window n - 1 alone, the model differs from every committed case,
       717 of 1,200 words of ``short`` (the model's test of a power from the
       previous window)
   * - C2
     - With 16 taps and the move of C1's text, lanes 8 to 15 would move their
       samples after the clear of cycle 7 in a step, and the dropped update
       for e[m - 1] would reach the new tap 15 (3,906 instead of 0).
     - minor
     - The common move of C1 comes before the clear for any ``TAPS``. The
       text now gives it, and the cycles 3 to 10 in which 16 taps load.
     - none at 16 taps. The RTL is built and tested with 8.
   * - C3
     - The chain's gain reaches +0.40 dB at 2.16 MHz, so a full-scale
       passband tone saturates d[n] in 203 of 536 samples. The
       specification said nothing of the headroom.
     - minor
     - The specification gives the headroom, -0.40 dBFS for a passband tone,
       and asks for tones below it where d[n] must not clip. The gain at zero
       frequency stays exactly 1.
     - the model's test of the headroom; the ``full_scale_tone`` case in the
       ``weak_peak`` run, d[n] bit for bit
   * - C4
     - The widths of the filter's pair, products and accumulator and the
       split of the coefficient were not given, yet a 30-bit accumulator or a
       signed low byte gives wrong outputs.
     - minor
     - The specification gives every width from the RTL: a 17-bit pair, an
       unsigned low byte, products of 26 and 25 bits and a 31-bit
       accumulator.
     - ``full_scale_tone``, whose sums pass 2^29. In run
       ``filter-review-mutants`` a copy of the RTL with a 30-bit accumulator
       failed it and ``estimator_move``, and one with a signed low byte
       failed it and ``weak_peak``
   * - C5
     - The specification gave the partition's starting utilization as 52%
       and its die margins as 4.32 and 7.56 um. The frozen core starts at
       52.29% and its margins are 4.320, 4.070, 7.560 and 6.530 um.
     - minor
     - The text now gives 52.29%, the 311 rows and the four margins. The
       outline is frozen and stays.
     - the floorplan measure of ``make signoff``, within a point of 52%
   * - C6
     - With the echo spread by the filter and the white pilot alone, a step
       of +1 that moves the echo peak from tap 4.4 to 3.4 lowers the settled
       level by 2.2 dB, and the new last tap must converge. At ``mu_shift``
       6 this takes 272 samples against the limit of 200.
     - serious
     - The limit holds for ``mu_shift`` 0 to 5 (128 samples or less at 5),
       which include the reset value 4. The specification limits the setting
       to these and defines the settled level as the one with the new delay.
       Settings 6 to 15 stay a known gap.
     - the model's test of step recovery at ``mu_shift`` 5; run
       ``step-recovery``; the ``delay_step`` run, with traffic at the reset
       value and with the pilot alone at 5
   * - C7
     - Every partition adds the same pilot, white over its carrier rate, so
       at 5 MHz spacing a neighbour's pilot echo reaches d[n] at -6.3 dB
       against the carrier's own pilot echo, -3.3 dB for two neighbours, and
       cannot be cancelled.
     - minor
     - None in the RTL. The integration notes make it a condition: the
       master limits each carrier's echo to +-2.5 MHz (-26.4 dB), or the
       system accepts the leak and sets ``threshold`` with it.
     - the model's test of the neighbour's pilot at d[n]

Realign change
--------------

The realign command of release 1.1 was reviewed against the requirements and
the specification alone, working a realign in each cycle of a slot with and
without a pause, before the stream, in the first cycle after each reset and
with a ring reset in mid-write. In every case worked, every slot stayed 16
cycles long and the outputs stayed defined. V1 to V9 are the faults that the
review showed in the text. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - V1
     - A realign written in cycle 15 could be read as lost, as judged in
       that slot or as judged in the next.
     - moderate
     - The command is judged at the end of the slot that contains the cycle
       in which it takes effect, on ``conv_valid`` in that slot's cycle 14.
     - ``realign_cycles``, every aim across the slot
   * - V2
     - A realign that takes effect before cycle 0 of the first slot was
       neither dropped nor held by the text.
     - moderate
     - It is dropped and sets nothing.
     - ``realign_resets`` and ``realign_pause``, realigns before the stream
   * - V3
     - The cycle of the register write is not visible at the ports, so an
       outcome seen from the ring could fall in one of several slots.
     - moderate
     - The specification states that the outcome is defined where
       ``conv_valid`` in cycle 14 is the same in every slot that the write
       can land in, and that either outcome can occur otherwise.
     - ``realign_resets`` pauses over every slot end that a write can reach
   * - V4
     - Bit 5 records one cycle, so a single missing sample in cycle 14
       refuses a realign of an aligned stream, and a remedy costs a core
       reset.
     - moderate
     - Bit 5 is described as what it records, with bits 0 and 1 to tell a
       gap from a stream out of phase. Taking up an odd stream without a
       reset would need a one-cycle delay in the converter input, which
       release 1.1 does not add.
     - ``realign_cycles``, cycle 12 and cycle 14 missing
   * - V5
     - The ``control`` table still said that bit 2 aligns the timer.
     - minor
     - The table describes bit 2 as a phase check.
     - text only
   * - V6
     - Writing 0x04 to realign also clears the estimator enable.
     - minor
     - The table says that every write sets bits 0 and 1, to be written
       with their current values.
     - text only
   * - V7
     - "Performed" named both the register write and the realign, and no
       row covered a reset during an access.
     - minor
     - The outcome is "accepted" or "refused", and the table of where
       requests meet has rows for a ring reset and a core reset around a
       realign.
     - ``realign_resets``, a ring reset in each ring cycle around the write
   * - V8
     - Whether a packet in the first ring cycles after a core reset is
       accepted or marked busy is not given in ring cycles.
     - moderate
     - The interface description now gives the window (ring packet, after
       a reset), derived from the RTL's reset synchronizers and
       ``bridge_active``. Counted in ring edges from the rise of
       ``core_rst_n``, a packet whose byte 2 comes at edge 2 or earlier is
       busy, at edge 3 either, and at edge 4 or later accepted.
     - ``resets`` and ``realign_resets``, the writes of the ``short``
       case's ``window.hex`` at ring edges 2 and 4 after a core reset, whose
       status byte and register must equal the model's bit for bit
   * - V9
     - The specification cited its companion documents by file name.
     - minor
     - They are cited by title.
     - text only


Release 1.2 power changes
-------------------------

The power plan of release 1.2 (specification, Power) and its RTL changes were
reviewed against the requirements and the specification alone: the clock gates
on flip-flops that rarely take new data in the top and the partition, the lane
operand selects held in cycles without a product, and the window power kept as
a running sum. Besides the cases worked by hand, each changed unit was compared
with its release 1.1 RTL, output for output in every cycle, in simulations kept
outside the repository, under random inputs, delay commands, register accesses
and resets of either domain at random moments. A copy of the converter input
with a wrong gate enable gave 71,702 differences in the same comparison, so it
can fail. The bench passed, 16 of 16 runs, on the gates alone, on the running sum
alone and on the two merged, and the partition with both was synthesized. The
sign-off's coverage, mutants and crossing checks, the scan shift simulation,
the layout and the power figure were not run in this review. One gate for the
lanes' gates with a common enable was built and not kept, for its setup slack
as its change records. Instead the delay step's drop moved to cycle 1, so that
the lanes' previous-sample and tap gates take the shared enables alone, and a
case (``delay_walk``) was added with it. Both were reviewed as well, and the
bench passed on them alone and merged with the gates. P1 to P14 are the
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - P1
     - The savings of the table of measures add up to 4.17 mW a partition and
       19.1 mW for the block, not 19.6. A partition then draws 23.73 mW against
       its goal of 23.6 mW. Four such partitions and the top's 16.25 mW of
       release 1.1, less its 2.38 mW of gates and tree, give 108.8 mW, and
       release 1.0's 127.46 mW less 19.1 mW gives 108.4 mW, both above the
       108.3 mW goal. The plan has no margin. The shared lane gate was not
       kept, which takes its 0.25 mW a partition (1.0 mW for the block) out of
       the sum, and P5 takes about 0.25 mW a partition more.
     - serious
     - Correct the sum and show the goal met with a margin, with a further
       measure (the window shifted through the lanes, about 0.6 mW a
       partition) or with figures measured on the release's layout, or list
       the shortfall as a miss. The converter input's new gate is outside the
       table and has no estimate of its own.
     - the sign-off's ``power_mw`` of both configurations on the release's
       layout and the ``workload`` activity
   * - P2
     - Synthesis of the partition with the gates and the running sum gives
       735,916 um2 of cells and SRAMs against 725,955 um2 for release 1.1
       (35,840 cells against 35,127). On the frozen core of 1,388,689 um2
       that is 52.99% by the floorplan measure's formula (52.28% for release
       1.1, which the measure recorded as 52.29% at freeze), 0.01 of a point
       inside its tolerance of one point around 52%. The moved drop brings it
       back to 732,308 um2 (35,506 cells), 52.73%, which leaves about
       3,700 um2 for the rest of the release.
     - minor
     - Count the utilization in the plan of each further change to the
       partition, because the outline is fixed. The running sum alone added
       696 cells, 257 of them to zero the lane rows of the adder tree.
     - ``make floorplan-measure`` on the release's synthesized netlist
   * - P3
     - With ``TAPS`` = 12 the last row of the adder tree ORs the running sum
       (35 bits) into the sign offset, which then has bits 34 and 36 set. A
       window whose first 11 squares reach 2^34 loses 2^34 of P': a 12-tap
       comparison with release 1.1 formed P' = 0x00495C82B3 where the squares
       give 0x04495C82B3, 437,583 cycles in, and the core's power assertion
       failed there. With 8 and 16 taps the offset has a single bit above the
       sum, and 1.3 million cycles of each agreed.
     - minor
     - The design has 8 taps since freeze, but the requirements accept 8 to
       16 and the core is written for any. Add the running sum as a row of
       its own or add it to the offset, and assert at elaboration that the
       offset's bits lie above the sum's width.
     - the core's assertion that P' is the sum of the lanes' squares; the
       proposed elaboration check
   * - P4
     - A reset root that is low from time 0 gives a two-state simulation no
       falling edge, so a register behind a gate that stays closed during the
       reset keeps its start value. The pilot generator then stays all zeros,
       the lock-up state of its feedback register, and no pilot is ever sent.
       The top's settings start at 0 (estimator off, ``group_count`` and
       ``dwell_length`` 0), and the partition's delay register, behind its
       slot gate since release 1.0, starts at D = 0, outside 2 to 1,016. The
       comments that gave this reason for keeping the pilot generator and the
       settings on the free-running clock were removed with it. The silicon
       is not affected, because the reset is a level.
     - minor
     - The bench's initial reset raises ``test_mode`` so that every reset root
       falls with its pin, which avoids the case. Say so at the new gates, and
       add an assertion in the slot timer that the pilot state is never zero
       out of reset.
     - every bench run (initial reset); the proposed assertion
   * - P5
     - The running sum's change gives the lanes outside positions 0 and
       ``TAPS`` - 1 the selects of cycle 2 in cycles 3 to 10, which read the
       previous sample. That sample changes at the end of cycle 2, so in
       cycle 3 six of the eight Booth arrays take new operands that no
       register takes, against the comment's claim. Over the same random
       traffic, 7.3% of the operand changes were discarded in release 1.1,
       0.2% with the held selects and 5.4% with the running sum, which gives
       back about 0.25 of the held selects' 0.34 mW a partition, as
       estimated from that ratio.
     - minor
     - No choice of held selects avoids one change a slot, because the
       previous and the current samples both change before cycle 11. Correct
       the comment and the plan's estimate, or isolate the operands of a
       lane that computes nothing.
     - the power breakdown's discarded operand count on the release's
       ``workload`` activity
   * - P6
     - The specification (Window power) says that after a full sum the tree
       forms S[n] from every lane but the one of position ``TAPS`` - 1, so
       the next slot can follow from it. In slot *m*, which takes a delay
       step, the positions have turned in cycle 1, so the S[*m* - 1] formed
       there leaves out the wrong lane. No slot uses it, because window *m*
       is summed in full, but the text claims more. The rule for a clear-taps
       command is not needed, because a clear changes no window sample.
     - minor
     - Say that S formed in a slot that takes a step is not used, and give
       the clear rule as a choice rather than a need.
     - text only
   * - P7
     - The enables of the new settings gate and event gate in the top
       registers contain the bridge's ring-domain holding registers
       (``hold_block`` and ``hold_write``, and ``hold_data`` through the
       status clear). They are qualified by ``access_start``, and the holding
       registers load only while the bridge is idle, so they never change
       while an access runs. After a ring reset the ring side cannot request
       again for at least 160 ns, while an access ends 6 core cycles after it
       starts. The existing ``cfg_`` gates and read gate
       have the same form.
     - minor
     - None needed for the function. Open the event gate on any status write
       instead of on its data bits, which takes ``hold_data`` out of the
       cone, and run the crossing check on the release's netlist.
     - the sign-off's crossings check, not run in this review
   * - P8
     - The converter input's single new gate clocks the four copies of the
       wideband data, which sit next to each partition's pins across the
       band, so its gated branch spans the band. These registers launch the
       partitions' ``wide_data``, whose budgets count from the mean clock
       arrival. They also take new data in every second cycle, so the gate
       halves their clock and is not one of the plan's gates on rare
       flip-flops.
     - minor
     - Put one gate in each partition's copy, as the slot timer does for its
       delay registers, unless the release's tree shows these registers
       within the port skew limit.
     - flat timing and port skew at the top's partition-side registers on
       the release's layout
   * - P9
     - The running sum across a one-sample step, both signs. The window of
       slot *m* - 1 slides by one only if the slot before took no step, so
       the sum follows only when neither slot *m* nor *m* - 1 took a step.
       Worked slot by slot: with a step taken at slot *m*, slots *m* and
       *m* + 1 sum in full, with steps in two adjacent slots *m* to *m* + 2
       do. No previous sample is cleared since the moved drop (P14), so the
       products of cycles 3 and 4 and the core's power assertion see the
       window as read. A clear and an epsilon change force a full sum, and
       the first slot after a core reset sums in full.
     - none
     - None needed. The bench holds steps no closer than 80 slots, so add a
       case to the case generator with direct commands as close as the ring
       allows (high byte writes alone, D between 96 and 352, then low and
       high byte pairs for steps of +1 and -1), with an epsilon write and a
       clear landing in the slot of a step.
     - four comparisons of the partition, before the moved drop, with
       release 1.1 or with the held selects alone, which matched release
       1.1: 4.9 million cycles, 16,182 delay commands (about half of them
       steps of +1 or -1, some in adjacent slots), 4,548 clears and random
       epsilon, with the core's power assertion on, no output different, and
       the same at 16 taps; ``delay_step``, ``controls``; the proposed case
   * - P10
     - A ring write to every top register and its read back, with accesses
       back to back, an access in the first cycles after each reset, a core
       reset, a ring reset and both in the middle of an access, and a status
       write in the cycle of a hardware event. The bridge's capture now loads
       only in access step 5, in which the partitions' read data arrive, and
       step 6 uses it. The partition's read data pins load in the cycle after
       a read and hold the value from three cycles after ``cfg_select``, as
       the interface description gives.
     - none
     - None needed.
     - comparisons with release 1.1 of the top registers (3.0 million cycles,
       376,711 writes, 2,000 resets), the bridge (3.6 million core cycles,
       124,118 requests, 3,000 resets of either side or both) and the
       partition (1.0 million cycles, 55,061 reads), no output different;
       ``ring``, ``resets``, ``reset_crossing``
   * - P11
     - A realign refused at the end of a slot with ``conv_valid`` low in
       cycle 14, with a pause and with a stream in the odd cycles. Bit 5 is
       set through the new event gate, whose enable is the refusal itself, in
       cycle 0 of the next slot. The converter input's data copies and the
       pilot generator change only when their gates open, and the refusal
       reads the ungated pin register.
     - none
     - None needed.
     - comparisons with release 1.1 of the converter input (316,179 cycles,
       2,000 resets) and the slot timer (3.05 million cycles, 190,982 slot
       starts, 1,000 resets), no output different; ``converter_errors``,
       ``realign_pause``, ``realign_cycles``
   * - P12
     - A delay step of +1 and -1 and a core reset in mid-traffic at the
       reference buffer. The window registers' gate opens with the read start
       and stays open to the last read, so the read address, the age and the
       zero mark are set from D_new as before. The fill count counts behind
       its own gate from the first write after the reset. With different
       SRAM contents in the two compared copies, no stale word reached the
       window.
     - none
     - None needed.
     - comparison with release 1.1 of the reference buffer (2.96 million
       cycles, 300 resets, steps of every size), no output different;
       ``delay_step``, ``clamp_direct``, ``resets``
   * - P13
     - Scan. Every new gate has its test enable on ``scan_en``, so in shift
       each gated clock follows its root and every flip-flop behind it
       shifts. In capture the gates follow their functional enables, which
       come from flip-flops in the chains, and the new flip-flops (the read
       flag, the running sum, the square selects, the drop marks) have resets
       and lie on the chains like the others.
     - none
     - None needed.
     - read only; the scan shift simulation through every chain
       (``scan-shift-check``) on the release's netlists, not run in this
       review
   * - P14
     - The moved drop, for a step of +1, of -1, of ``TAPS`` or more, two steps
       in adjacent slots, and a step with a clear. In cycle 1 of slot *m* the
       offset still holds its old value, and a lane is marked when its tap's
       new index, the old index less s, lies outside the window, which is the
       old rule of a new source k + s outside it. The marked lane writes zero
       at the tap writes of slot *m*, which replaces the update for e[*m* - 2]
       that release 1.1 added and then cleared in cycle 7, and of slot
       *m* + 1, which replaces the update on the previous sample that
       release 1.1 cleared. With a second step in slot *m* + 1 both marks
       apply there. The first slot after a reset has no marks.
     - none
     - None needed.
     - comparison of the partition with release 1.1 at 8 and 16 taps, 2.5
       million cycles at 8 taps, 8,311 delay commands, no output different,
       and the same with the gates merged; the same comparison found 475,052
       differences with the mark of the slot before left out;
       ``delay_step``, ``delay_walk``

The findings were taken up as follows before the release's layout. P1: the
plan's sum is corrected, and the release's measured figures show the goal
missed (specification, Power, and run ``power-recovery``), so the
configurations record the distance to the goal without a bound. P2: the
running sum is carried in a lane's row of the adder tree, and the drop is
marked in cycle 1, which took the partition to 35,311 cells and 52.61% of its
core; the floorplan measure of the sign-off run checks it. P3: the running
sum now has a row of its own for any ``TAPS``, and elaboration stops below 4
taps; no run with 12 taps was made. P4: the slot timer asserts that its pilot
generator never sits at zero, and its gate says why a simulation starts the
reset root high. P5 is not fixed; the measured saving of the running sum
includes it. P6 is taken into the specification's Window power text. P7 and
P8 are left to the sign-off's crossings check and to the flat timing and
port skew of the release run. The close-step case that P9 proposes was not
added in release 1.2. Release 1.3 adds it as ``close_steps``, with steps
every third slot, because the ring takes a packet every 320 ns and a slot
lasts 135.5 ns.

Estimator block partial sums
----------------------------

The block partial sums of release 1.3 (specification, Search and Power) were
reviewed against the requirements and the specification alone, working each
case below through the RTL cycle by cycle. Besides the cases worked by hand,
the new estimator is compared with release 1.2's, sum for sum at the peak
tracker's input and output for output, by ``make estimator-lockstep``. It
takes release 1.2's estimator from its commit and checks every sum against
release 1.2's and against the block rule, which it builds from release 1.2's
own products. At the review's size (``LOCKSTEP_SEEDS=11
LOCKSTEP_CYCLES=5000000``, 11 seeds of 5.2 to 5.3 million cycles, 38 s at
2 threads) each seed ran searches with ``dwell_length`` 0, 1, 2, 128, 200
and 255 and then random searches, group changes, register writes,
disables, misaligned slots and core resets at random moments (28 to 58
aborts in a block's last slot and 160 to 196 resets during a search in
each). No sum differed below the 24-bit limit and no output differed. The
33 sums that reached the limit in the saturating searches, 3 in each seed,
all differed from release 1.2's and followed the block rule exactly. A run
of 150 seeds (785 million cycles, 533 s) passed with 450 sums at the limit.
``make estimator-lockstep-bad`` sees the comparison fail, each for its own
reason, on a build copy of the RTL whose even partial sums are not
restarted at a block's first slot and on one whose fold saturates one below
the positive limit. The fold's functions were checked against
sat24(A + P + c) on 3 million random and corner operands, in a simulation
kept outside the repository.
Scan shift and the four-state run on a netlist, equivalence, coverage and
mutants were not run in this review. B1 to B8 are its findings. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - B1
     - Synthesis of the top puts a new path from ``token2_pair`` through the
       partial-sum select, the symbol select and the adder to
       ``g_partial[0].even`` at -0.897 ns with ideal clocks, the second
       worst of the top, and the change gave no layout timing.
     - moderate
     - None made in the RTL. On the routed top of run ``estimator-blocks``
       with ``scan_en`` held at 0, the partial sums' worst setup path has
       +1.03 ns and the fold into ``sum_even`` +0.72 ns at the slow corner,
       and neither is the top's worst path in the sign-off.
     - the sign-off's slack check; run ``estimator-blocks``
   * - B2
     - No bench case used ``dwell_length`` 0, where the first block is also
       the last and the SRAMs are never accessed, or 128 and above, the only
       range where the block rule differs from saturation in every slot.
     - moderate
     - Cases added through the case generator.
     - ``block_sums`` (``dwell_length`` 0, group changes, mid-dwell writes,
       a disable and a realign in mid-block), ``block_saturation``
       (N = 4,096, accepted only with sat24 once a block),
       ``make estimator-lockstep`` (``dwell_length`` 0, 1, 2, 128, 200 and
       255 against release 1.2)
   * - B3
     - The model test of the partial sum's width compared constants and
       summed in Python's unbounded integers, so it could not fail.
     - moderate
     - The model wraps its partial sums to the register width, and the test
       is seen to fail with one bit fewer.
     - ``test_partial_sum_at_its_largest_fits_its_width``
   * - B4
     - The specification named the lags of its saturation example the wrong
       way round against the model test.
     - minor
     - Corrected.
     - text only
   * - B5
     - The example's products cannot come from a received signal, because
       the pilot's I bit never holds for more than 11 symbols.
     - minor
     - The specification says that the products are chosen for the rule, and
       that products of 4,094 and 4,095 can occur. ``block_saturation``
       reaches the limit from a received signal.
     - ``block_saturation``
   * - B6
     - The Power and Sizes sections still said that the SRAM power was bound
       by the function and gave release 1.2's top size.
     - minor
     - Both sections rewritten with the new accesses, cost and size.
     - text only
   * - B7
     - The commit's cell counts did not reproduce at another thread count
       (12,235 and 10,483 cells at 2 threads against 12,129 and 10,421).
     - minor
     - Figures now name the thread count of their synthesis.
     - text only
   * - B8
     - The partial-sum registers also loaded in a block's last slot, whose
       16-product sum nothing uses.
     - minor
     - Their gates stay closed in a block's last slot, so they load 15 times
       a block and hold at most 15 products in 17 + 17 bits.
     - every bench run; ``block_sums``
