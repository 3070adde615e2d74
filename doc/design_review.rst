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
     - D is the rounded tracked delay minus ``lead`` (6 after reset), so the
       peak falls inside the window. The estimator's lag already includes the
       pilot-to-sample offset.
     - ``estimator`` run (command of 134 for a delay of 140.4); ``workload``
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
     - Each side sees the other's reset through a reset synchronizer whose
       output asserts asynchronously, and either reset clears both sides'
       handshake state.
     - ``reset_crossing`` run, a ring reset alone after an odd number of
       writes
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
       busy, at edge 3 either, and at edge 4 or later accepted. Open until a
       bench run holds a packet to that window, which waits until the bench
       is unlocked after release 1.2.
     - none yet; ``realign_resets`` and ``resets`` accept either answer
   * - V9
     - The specification cited its companion documents by file name.
     - minor
     - They are cited by title.
     - text only

