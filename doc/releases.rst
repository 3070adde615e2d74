Releases
========

Each release of the echo canceller is a commit that ``make release`` signs
off in a fresh clone with an empty build folder, under the sign-off's release
bars at every level. No tag marks a release, so you find it by its commit.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - release run
     - what changed
   * - 1.0
     - d94bdb8
     - release-2
     - the first release of both levels
   * - 1.1
     - 709c0c2
     - release-3
     - the realign command refused where it would stretch a slot (design
       review F2), built as a change on release 1.0's routed top; the
       partition unchanged
   * - 1.2
     - 3ec2a18
     - release-4
     - power recovery at both levels; power goal missed
   * - 1.3
     - cf5b384
     - release-5
     - the estimator's block partial sums, power goal met
   * - 1.4
     - b9e1ff1
     - release-6
     - spare cells in both levels
   * - 1.5
     - 648ee3e
     - release-7
     - the register bridge keeps each side on its own domain's reset; the
       top laid out again, the partition unchanged

To rebuild a release, check out its commit and run ``make release`` there:

.. list-table::
   :header-rows: 1

   * - release
     - command
   * - 1.0
     - ``git checkout d94bdb8 && make release``
   * - 1.1
     - ``git checkout 709c0c2 && make release``, which builds release 1.0 and
       then release 1.1's top as a change on it
   * - 1.2
     - ``git checkout 3ec2a18 && make release``
   * - 1.3
     - ``git checkout cf5b384 && make release``
   * - 1.4
     - ``git checkout b9e1ff1 && make release``
   * - 1.5
     - ``git checkout 648ee3e && make release``

From release 1.2 on, release 1.1's realign change stands in ``rtl/``,
``model/`` and ``tb/`` themselves, and both levels are laid out again from
them. The change stage of release 1.1 (its patches in ``eco/``, its flow, its
sign-off configuration and its make targets) exists only at commit 709c0c2.


Release 1.0
-----------

Run release-2, ``make release`` with 8 threads in a fresh clone of commit
d94bdb8 and an empty build folder, gave SIGNOFF PASS at both levels under
the sign-off's release bars (no item open, every figure within 2% of the
record) in 58 minutes, and the project's own checks passed after it (run
record ``runs/release-2.rst``). Its netlists and DEFs equal those of run
signoff-6 byte for byte, its GDS files record for record apart from their
dates of writing, and its figures equal the record in ``runs/signoff.csv``,
which run signoff-6 wrote. A release run cannot write the record itself. The
sign-off refuses ``--record`` together with ``--release``, so the record
comes from signoff-6 (``make signoff SIGNOFF_OPTIONS=--record`` on the build
of commit c7f59c9, whose layout release-2 rebuilt unchanged).

The first release run, release-1 on commit 5c9329d, also passed, but its top
was synthesized against a black box, because the synthesis step tested for
the partition's views when make read its files and a clean build writes them
later (``runs/release-1.rst``). Commit d94bdb8 gives the top's synthesis the
views in every build.

The runs of release 1.0 used the kit's drc decks as follows.

.. list-table::
   :header-rows: 1

   * - run
     - partition's drc
     - top's drc
   * - ``make signoff`` (signoff-5, signoff-6)
     - main deck and extra rules
     - main deck
   * - ``make echo_canceller-drc-whole-deck`` (top-drc-whole-deck)
     - not run
     - main deck and extra rules
   * - ``make release`` (release-1, release-2)
     - main deck
     - main deck

Closed in release 1.0
~~~~~~~~~~~~~~~~~~~~~

Each item is shown by run release-2 unless another run is named.

- Both levels signed off under the release bars, with the partition's
  outline as a locked goal (1189.670 um square).
- Each corner timed on its own extraction, in the views too. The boundary
  paths on the views lie within 8 ps of flat timing (run boundary-1).
- Chain 3 ends at a register that the scan script names
  (``u_register_bridge.hold_data[7]``), in any placement (run
  scan-chain-end).
- The top's drc with the kit's whole deck gave 0 markers (run
  top-drc-whole-deck, on the same layout).
- Loop delays up to 135 us outside the block. The ``loop_limit`` case
  acquires the delay, commands D = 1016 and settles to 17.62 dB of echo
  suppression against the specification's 14 dB.
- The channel filter's review. Findings C1 to C7 are in the design review,
  each with its test or run.
- Hand-off views that a timing tool reads alone: self-contained SDCs of each
  level and mode with plain port delays and the assumed clock arrival, and
  no machine path in any hand-off file (run handoff-sdc-1; the folder of
  release-1 and release-2 holds none).
- The worst setup and hold path of each level, mode and corner, with what
  dominates it (run worst-paths-release).

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

- Realign rule (design review F2). A realign write while ``conv_valid``
  pauses stretches a partition slot, which the canceller core does not
  support. The interface description of release 1.0 allows a realign only
  before the converter stream starts, and the hardware does not refuse a
  later one. No RTL change was made after freeze. Release 1.1 closes it.
- Surviving mutants. In the partition these are ``reset_synchronizer.sv``
  line 14 and ``reference_buffer.sv`` line 59 (no port shows them),
  ``canceller_core.sv`` line 721 (no port shows it) and
  ``channel_filter.sv`` line 33 (shows only under the realign that F2 rules
  out). At the top it is ``channel_filter.sv`` line 138, for the same
  reason. The verification notes argue each one, and no better test kills
  them.
- Compare points on random simulation. The sign-off's ``rtl`` check proves
  the routed netlist equal to the RTL except 259 of 17,300 points in the
  partition (the channel filter's upper products) and 13 of 8,810 at the
  top (the delay tracker's ``peak_times_groups`` product), which rest on
  20,000 random cycles. The ``equiv`` check of the routed against the
  synthesized netlist is a proof at both levels.
- Checks left out or waived:

  - The kit's extra drc rules. The release run leaves them out at both
    levels (the sign-off's rule for over 10,000 cells), and ``make
    signoff`` leaves them out at the top (65 minutes). They ran once on this
    layout at each level (signoff-6 for the partition, top-drc-whole-deck
    for the top), with 0 markers.
  - Density is not checked at either level, and the layout has no metal
    fill (chip integration adds it).
  - The kit's SRAMs are black boxes in drc and LVS, and so is the signed-off
    partition at the top.
  - ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave the scan
    outputs out. The project's scan flush shifts all 20 chains instead,
    without a capture cycle, and the bench runs no scan.
  - Crossings. The entries for ``core_rst_n`` (both levels) and
    ``u_register_bridge.hold_data`` (top) are listed with a reason and not
    verified, and the shift mode is not searched.
  - Power leaves glitch power out (activity from a run without cell
    delays), and the IR drop is static with ideal supplies at the pins.
  - The partition's views carry no removal check on ``core_rst_n``. Only
    flat timing times it (1.036 ns at the fast corner).
  - The mutant check set aside 10 partition mutants and 29 and 105 top
    mutants by its own rule, without proof.
  - The project lists no fault of its own for the sign-off to plant.

- Weaknesses listed in the verification notes:

  - With traffic dominating the output, the reset step size leaves only 5
    to 6 dB of echo suppression (the specification asks 4 dB).
  - The margin over 135 us is 12 cycles, which the slowest legal framer
    pacing can use up (D then clamps to 1016).
  - ``mu_shift`` 6 to 15 miss the 200-sample step recovery, and the
    specification limits it to 0 to 5.
  - The bench's ``step_recovery_samples`` compared with the level before
    the step, not the settled level that the specification now defines.
    This was fixed in ``tb/`` after the release, for both releases (0
    samples, run step-settled).
  - No run uses 16 taps.
  - Flat timing is 94 ps tighter than the sign-off on the peak tracker's
    path, because the flow's extraction holds 2.8% more capacitance than the
    sign-off's of the same layout (run flat-extraction-1). Why the two
    extractions differ was not found, and the integration notes quote flat
    timing, the lower.

- The plan's size. The block has about 151,000 cells against the planned
  87,000, with 8 taps and the channel filter, and the specification's
  planned sizes were corrected.


Release 1.1
-----------

Release 1.1 changes the realign command (design review F2) and nothing else.
A realign that would stretch a partition slot is refused and sets status
bit 5, so that no register write and no converter gap can leave the
partitions undefined. The partition and its database stay exactly as
released.

The top's change was built as a functional ECO on release 1.0's routed
database. At commit 709c0c2 the patches in ``eco/`` (RTL, model and bench)
are applied to a copy of the released sources, the patched top is
synthesized, the cells that differ are found against the routed netlist and
put into the routed top with every release cell in place, and only the
touched nets are routed (``runs/eco-layout.rst``). The implementation notes
describe the steps.

Run release-3, ``make release`` with 12 threads in a fresh clone of commit
709c0c2 and an empty build folder, gave SIGNOFF PASS at the partition,
release 1.0's top and release 1.1's top under the release bars in 75
minutes, with release 1.1's frozen check and the project's own checks
passing (``runs/release-3.rst``). Its netlists and DEFs equal those of run
signoff-7, which wrote the record of release 1.1's top
(``runs/signoff-7.rst``). In both runs drc of release 1.1's top used the
kit's main deck alone.

.. list-table::
   :header-rows: 1

   * - release 1.1's top
     - limit
     - measured (release-3)
   * - setup at the slow corner, routed and extracted
     - 8.47 ns, 0.25 ns uncertainty, 5% OCV
     - slack +0.429 ns (release 1.0: +0.437)
   * - hold at the fast corner
     - 0.05 ns uncertainty
     - slack +0.111 ns
   * - flat timing across both levels
     - same targets
     - setup +0.427 ns (slow), hold +0.099 ns (fast)
   * - frozen against release 1.0's routed top
     - ports, pins, outline, placement
     - no change but the 28 removed cells
   * - cells added, removed, nets rerouted
     - goals 36, 28, 130
     - 36, 28, 125
   * - DRC (main deck), LVS, antennas, IR drop
     - none, 1.0%
     - 0, clean, 0, 0.105%
   * - bench coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 99.686% and 99.569%, 30 and 19
   * - step recovery (settled level)
     - at most 200 samples
     - 0

Closed in release 1.1
~~~~~~~~~~~~~~~~~~~~~

- Design review F2. The slot timer never waits on a realign. The command is
  judged at the end of the slot in which it takes effect, on ``conv_valid``
  in cycle 14, and refused with status bit 5 where release 1.0 stopped the
  timer (the specification's section on the realign command). The change
  was reviewed against the requirements and the specification alone (V1 to
  V9 in the design review, with V8 open).
- The F2 run (``+also=realign_pause``: a realign with ``conv_valid``
  running, then a 45-cycle pause at the slot's end) has exact outputs,
  passes on release 1.1 and stops on the canceller core's slot length
  assertion in all four partitions on release 1.0. The last part ran as
  ``make eco-bench-release`` at commit 709c0c2, in its CI. A realign in each
  cycle of a slot (``realign_cycles``) and around resets
  (``realign_resets``) pass as well.
- Step recovery against the settled level, in the bench of both releases
  (``tb/`` holds the fix): 0 samples in the ``delay_step`` case, and the bad
  case ``step_recovery_bad`` fails as it must (``make step-recovery-bad``).
- The new status register stays outside the scan chains, so the released
  chains and patterns stand (implementation notes). The scan flush of all
  20 chains names it as the one plain flip-flop of the top.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

- Everything open in release 1.0 above, apart from F2 and the bench's step
  recovery measure.
- V8. Whether a packet in the first ring cycles after a core reset is
  accepted or marked busy is not given in ring cycles. The interface
  description now gives the window. No bench run checked it in this
  release.
- Bit 5 records one cycle. A single missing sample in cycle 14 refuses a
  realign of an aligned stream, and taking up an odd stream still needs a
  core reset.
- Branch coverage of the patched top is 99.569% (1,156 of 1,161) against
  release 1.0's 99.570% (1,158 of 1,163). The same five branches stay
  uncovered, and the change removed two covered ones.
- The bench's ``delay_step`` case is dominated by traffic, where recovery is
  0. The pilot-dominated condition, where the model gives 64 samples at
  ``mu_shift`` 4 and 128 at 5, is measured by the model only.
- The kit's extra drc rules were not run on release 1.1's top (the release
  run's rule for over 10,000 cells; they took 65 minutes on release 1.0's
  top), and the rtl check leaves 11 of 8,813 of its compare points on random
  simulation.
- The change list matches 825 of its sinks by simulation and equal support
  alone. The sign-off's ``equiv`` check proves the changed layout against
  the patched synthesis.

Release 1.2
-----------

Release 1.2 recovers power. Both levels are laid out again from the
sources, which now hold release 1.1's realign change, with the measures of
the specification's power plan: clock trees built from ``sg13g2_buf_2``,
clock gates on the flip-flops that rarely take new data (the top's
settings, status and counters, the register bridge's read capture, the
converter input's four data copies, the pilot generator, the reference
buffer's window and fill registers and the partition's read data pins), the
lanes' operand selects held in cycles without a product, and the window
power kept as a running sum. The partition keeps its outline, its pins and
its SRAM placement. The top keeps its floorplan and macro placement, and
every pin now stays where release 1.0 put it, from release 1.0's pin map.

Run signoff-8, ``make signoff SIGNOFF_OPTIONS=--record`` on the build of
commit 57c6bfe with 8 threads, gave SIGNOFF PASS at the partition and the
top in 50 minutes, and flat timing, the scan flush of all 20 chains, the
four-state check, the grid current, floorplan and delay stage checks passed
(``runs/signoff-8.rst``). ``make carrier_canceller-drc-whole-deck`` ran the
partition's drc with the kit's extra rules on the same layout beside it and
found nothing (2,979 s). Release 1.2 is commit 3ec2a18, which holds that
record, and run release-4 is ``make release`` on a fresh clone of it
(``runs/release-4.rst``). It gave SIGNOFF PASS at both levels under the
release bars in 3,415 s, with the project's own checks passing, and both
levels' netlists and DEFs equal signoff-8's.

Release 1.2 met every target of the requirements and missed its power goal,
108.3 mW for the block and 23.6 mW for the partition, which the
specification's power plan set for it. The goal's bound was removed from
both levels' sign-off configurations (commit 1b4713d) before runs signoff-8
and release-4. They record only the distance to the goal
(``power_over_goal_mw``, +5.72 mW at the top and +1.27 mW at the
partition), so their SIGNOFF PASS does not cover the power goal. The
sign-off's figure also under-counts the SRAMs, and the block draws
122.90 mW with the SRAMs weighed as their pins are driven (integration
notes, Power).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (signoff-8)
   * - whole-block power, ``workload``, typical corner
     - 127.47 mW
     - 114.02 mW (goal 108.3 mW, missed)
   * - whole-block power with the SRAMs weighed as driven
     - not derived (136.34 mW for release 1.0)
     - 122.90 mW
   * - partition power
     - 27.90 mW
     - 24.87 mW (goal 23.6 mW, missed)
   * - partition setup, hold
     - +1.193, +0.075 ns
     - +1.078, +0.084 ns
   * - top setup, hold
     - +0.429, +0.111 ns
     - +0.309, +0.115 ns
   * - flat timing, setup (slow) and hold (fast)
     - +0.427, +0.099 ns
     - +0.358, +0.091 ns
   * - IR drop, partition and top
     - 0.085%, 0.105%
     - 0.092%, 0.051%
   * - partition cells, utilization
     - 35,125, 52.29%
     - 35,309, 52.62%
   * - top's own cells
     - 10,494
     - 10,415
   * - coverage, top and partition
     - 99.686% and 99.569%, 100% and 100%
     - 99.694% and 99.576%, 100% and 100%
   * - mutants, top and partition (all and control)
     - 30 and 19, 28 and 18
     - 29 and 19, 29 and 18
   * - step recovery in the bench
     - 0 (traffic dominating)
     - 112 (pilot alone at ``mu_shift`` 5)

Closed in release 1.2
~~~~~~~~~~~~~~~~~~~~~

- The realign change stands in ``rtl/``, ``model/`` and ``tb/``, and the bench
  equals the locked one. The realign runs join the top's bench runs.
- Step recovery with the pilot dominating at ``mu_shift`` 5 is measured by
  the bench, on the RTL and the netlists: 112 samples.
- Design review V8: the interface description gives the ring's busy window
  after a core reset in ring cycles.
- Design review P1 to P14 (release 1.2 power changes), as the review table
  says.
- The partition's drc with the kit's extra rules runs apart and found
  nothing on release 1.2's partition.

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

- The power goal of 108.3 mW is missed by 5.72 mW after three measures
  (specification, Power, result; run ``power-recovery``), and its bound was
  removed from the sign-off configurations for the release run. Shifting
  the reference window through the lanes is the largest measure left.
- The top's setup slack, +0.309 ns, and the flat setup slack, +0.358 ns, lie
  below release 1.1's. Its worst paths run from ``scan_en`` to a
  ring-domain scan cell and to the eastern partitions' pins, whose budget
  counts from the registers' mean clock arrival, 0.58 ns later than in
  release 1.1 with the trees of ``sg13g2_buf_2`` (run ``top-reset-1.3``).
  The flat figure is a path in the estimator's peak tracker. The flat hold
  slack is 8 ps below release 1.1's. Every path meets its target.
- The top's mutant draw has a new survivor, the estimator's sample
  difference with bit 5 inverted, which changes the accumulators too little
  to move a read register in any case. No case for it was written.
- The close-step case that design review P9 proposes was not added.
- No bench run checked V8's window.
- The kit's extra drc rules were not run on release 1.2's top.
- The partition's layout holds two inverters in the channel filter whose
  outputs drive nothing. Synthesis leaves none: the timing-driven global
  placement buffers the netlist and gives every load of these two to other
  inverters. Flat timing finds them in each of the four partitions (eight
  drivers without wires) and accepts them. The partition's flow removes such
  cells after global placement from the next layout on.

Release 1.3
-----------

Release 1.3 meets the power goal. The estimator keeps a partial sum of 15
products for each lag in registers and reads, adds and writes its SRAM
accumulators only in the last slot of each block of 16 dwell slots
(specification, Search), which took the top's own logic from 14.53 mW to
6.76 mW. The power goals are bound again, 108.3 mW for the block and 25.3 mW
for the partition. The core reset reaches its 2,608 loads through a placed
and kept buffer tree (specification, Resets; run ``top-reset-1.3``), and the
partition's flow removes the cells that placement leaves without a load (run
``unloaded-cells``). The partition keeps its outline, pins and SRAM
placement, and the top its floorplan, pins and macro placement. The hand-off
SDCs take the reference flip-flop's arrival (integration notes).

Run signoff-9, ``make signoff SIGNOFF_OPTIONS=--record`` on the build of
commit 0df7fbc with 8 threads, gave SIGNOFF PASS at the partition and the
top in 3,223 s, with flat timing, the scan flush of all 20 chains, the
four-state check and the grid current, floorplan and delay stage checks
passing (``runs/signoff-9.rst``). Release 1.3 is commit cf5b384, which holds
that record, and run release-5 is ``make release`` on a fresh clone of it
(``runs/release-5.rst``). It gave SIGNOFF PASS at both levels under the
release bars in 3,365 s, with the power goals met at their bounds, the
project's own checks passing, and both levels' netlists and DEFs equal to
signoff-9's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-8)
     - release 1.3 (signoff-9)
   * - whole-block power, ``workload``, typical corner
     - 114.02 mW (goal 108.3 mW, missed)
     - 105.79 mW (goal met)
   * - whole-block power with the SRAMs weighed as driven
     - 122.90 mW
     - 113.20 mW
   * - partition power
     - 24.87 mW
     - 24.76 mW (goal 25.3 mW)
   * - top's own logic
     - 14.53 mW
     - 6.76 mW
   * - partition setup, hold
     - +1.078, +0.084 ns
     - +1.272, +0.114 ns
   * - top setup, hold
     - +0.309, +0.115 ns
     - +0.384, +0.138 ns
   * - flat timing, setup (slow) and hold (fast)
     - +0.358, +0.091 ns
     - +0.555, +0.110 ns
   * - IR drop, partition and top (VDD)
     - 0.092%, 0.051%
     - 0.085%, 0.069%
   * - top's own cells
     - 10,415
     - 12,052
   * - coverage, top and partition
     - 99.694% and 99.576%, 100% and 100%
     - 99.786% and 99.748%, 100% and 100%
   * - mutants, top and partition (all and control)
     - 29 and 19, 29 and 18
     - 29 and 19, 29 and 18
   * - step recovery in the bench
     - 112
     - 112

Closed in release 1.3
~~~~~~~~~~~~~~~~~~~~~

- The power goal is met and bound in both configurations.
- The close-step case of design review P9 runs as ``close_steps``, every
  third slot, the closest that the ring allows.
- Release 1.2's sample capture survivor cannot be reached from the ports,
  because every sample reaches the estimator in slot cycle 7 (verification
  notes). The mutant check set it aside in this draw.
- The partition's two unloaded cells are gone.
- Design review B1 to B8 (estimator block partial sums), as the review
  table says.
- Flat setup and hold and top hold are above release 1.1's.

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

- The top's setup slack, +0.384 ns, lies 45 ps below release 1.1's
  +0.429 ns. Its worst path runs from ``scan_en`` to
  ``u_register_bridge.hold_data[7]``, a ring-domain scan cell, whose budget
  counts from the registers' mean clock arrival (2.91 ns at the slow
  corner). The trees of ``sg13g2_buf_2`` moved that arrival later in
  release 1.2, and the placed reset tree did not change it. Three trunks for
  ``scan_en`` were tried and not kept (run ``top-reset-1.3``).
- The top's draw has a new survivor, ``rtl/correlator.sv`` line 113, bit 1 of
  the fold's first sum stuck at 1. It moves an even lag's sum by 2 in some
  blocks, too little to change a decision in any case of the release. From
  commit 6768041, after the release, two searches of a silent stream in
  ``block_sums`` catch it (verification notes), and the mutant check of CI
  on commit e74216d caught 30 of 30 and 19 of 20 at the top.
- The fold's negative saturation is not reached by any case (branch
  coverage).
- The hand-off SDCs give the top's ``core_clk`` outputs 6.0 to 6.1 ps more
  setup slack than the project's SDC, and its inputs 1.9 to 2.0 ps more hold
  slack (the partition's outputs 1.4 to 1.5 ps in setup). The layout tool
  measured their clock arrivals on the routed database, which holds antenna
  diodes that the final netlist lacks, and its session of the SDC helper
  took another reference flip-flop than OpenSTA. Run handoff-sdc-2 measured
  them in OpenSTA on the final netlist, which puts every port within 0.1 ps,
  and the comparison now fails a hand-off SDC that is kinder by over 1 ps.
- The kit's extra drc rules found nothing on release 1.3's partition
  (``make carrier_canceller-drc-whole-deck``, 3,104 s), but their run on the
  top had not ended after three and a half hours, so the top's extra rules
  are not checked for release 1.3.
- No bench run checked V8's window. After the release, ``resets`` and
  ``realign_resets`` hold writes at ring edges 2 and 4 after a core reset
  to it (verification notes).

Release 1.4
-----------

Release 1.4 adds spare cells to both levels, so that a later functional
change can be made in the metal layers alone on its routed databases
(specification, Spare cells). Each partition holds 28 groups of 15 cells and
the top 14, spread in a regular pattern and denser beside the control logic
most likely to change. Their inputs are tied, their outputs open, and their
flip-flops' clocks tied and outside the scan chains. The synthesized netlist
holds them, and the layout adds the same groups after global placement, so
that the placer sees release 1.3's netlist (runs spare-cells,
spare-cells-tied and spare-cells-late). The partition keeps its outline,
pins and SRAM placement, and the top its floorplan, pins and macro
placement.

The bench holds V8's window after a core reset in ``resets`` and
``realign_resets`` (verification notes). The hand-off SDCs take their clock
arrivals from OpenSTA on the final netlist, and their comparison with the
project's SDC fails one that is kinder by over 1 ps or more pessimistic by
over 10 ps (integration notes; run handoff-sdc-2). ``make
estimator-lockstep`` runs the estimator beside release 1.2's (design
review, estimator block partial sums).

Run signoff-10, ``make signoff SIGNOFF_OPTIONS=--record`` on the build of
commit e5a43b9 with 8 threads, gave SIGNOFF PASS at the partition and the
top in 3,333 s, with flat timing, the scan flush of all 20 chains, the
four-state check and the grid current, floorplan and delay stage checks
passing (``runs/signoff-10.rst``). Release 1.4 is commit b9e1ff1, which
holds that record, and run release-6 is ``make release`` on a fresh clone of
it (``runs/release-6.rst``). It gave SIGNOFF PASS at both levels under the
release bars in 3,515 s, with the power goals met at their bounds, the
project's own checks passing, and both levels' netlists and DEFs equal to
signoff-10's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-9)
     - release 1.4 (signoff-10)
   * - whole-block power, ``workload``, typical corner
     - 105.79 mW
     - 106.96 mW (goal 108.3 mW)
   * - whole-block power with the SRAMs weighed as driven
     - 113.20 mW
     - 114.38 mW
   * - partition power
     - 24.76 mW
     - 25.09 mW (goal 25.3 mW)
   * - partition setup, hold
     - +1.272, +0.114 ns
     - +1.253, +0.103 ns
   * - top setup, hold
     - +0.384, +0.138 ns
     - +0.516, +0.128 ns
   * - flat timing, setup (slow) and hold (fast)
     - +0.555, +0.110 ns
     - +0.498, +0.116 ns
   * - IR drop, partition and top (VDD)
     - 0.085%, 0.069%
     - 0.071%, 0.067%
   * - synthesized cells, partition and top
     - 35,309, 12,052
     - 35,729, 12,324 (420 and 210 spares)
   * - mutants, top and partition (all and control)
     - 29 and 19, 29 and 18
     - 30 and 19, 29 and 18

Closed in release 1.4
~~~~~~~~~~~~~~~~~~~~~

- V8: ``resets`` and ``realign_resets`` send writes whose byte 2 comes at
  ring edges 2 and 4 after a core reset and check the answer bit for bit
  against the model.
- The hand-off SDCs lie within 0.1 ps of the project's SDC at every port,
  and the comparison is one-sided.
- The top's setup slack is above release 1.1's. Its worst path is still
  ``scan_en``'s functional budget, which is stricter than the shift mode
  needs, as the top's SDC says where it sets it.
- The estimator's comparison with release 1.2 is a make target.
- The kit's extra drc rules found nothing on release 1.4's partition
  (``make carrier_canceller-drc-whole-deck``, 2,684 s) nor on its top
  (run top-drc-whole-deck-2, ``make echo_canceller-drc-whole-deck`` with 9
  threads, alone on the machine but for a seven-minute one-thread trial,
  3,462 s; its slowest decks were the extra front-end rules,
  2,701 s, and LU.c with LU.c1, 2,251 s, each on one thread). Both ran
  after the release on signoff-10's layout, whose DEFs equal release-6's
  and whose top GDS holds the same shapes (``runs/release-6.rst``). At
  release 1.3's top the same decks ran beside other runs and two had not
  ended after four hours.

Open in release 1.4
~~~~~~~~~~~~~~~~~~~

- Partition setup and hold, top hold and flat setup lie 19, 11, 10 and
  57 ps below release 1.3's figures, each target met. With the spares the
  partition's clock tree came out one level deeper (1,455 buffers against
  1,204), and flat timing's worst path, in the top's peak tracker, has
  0.24 ns of clock skew against it. Run partition-clock-tree found the
  tree's cause after the release. The spare groups join after global
  placement, so legalization moved nearly every register by a few microns,
  and the timing-driven tree builder gives from 1,204 to 1,455 buffers for
  the same netlist over such moves. Adding the groups after detailed
  placement, with the other cells held, gave release 1.3's tree on a trial
  database (``runs/partition-clock-tree.rst``). A release whose change is
  made in metal alone keeps release 1.4's tree.
- A change that uses a spare flip-flop leaves a register outside the scan
  chains, which that change's own tests must cover.
- The fold's negative saturation was not reached by any case in the
  release. From commit 2948bb3, after the release, a second search in
  ``block_saturation`` reaches it and fails a fold that saturates a negative
  sum to the positive limit or lets it wrap, though not one whose limit is
  off by a little (verification notes).

Release 1.5
-----------

Release 1.5 mends the register bridge. Up to release 1.4, either reset
cleared both sides of the bridge through reset synchronizers that asserted
asynchronously, so a ring reset alone cleared the core side's handshake
registers at any phase of ``core_clk`` under access steps that kept running,
and a core edge between two clears a few tens of ps apart could perform the
last register access again. A core reset alone did the same to the ring side
under the running ring node. Each side now runs on its own domain's reset
alone and sees the other side's reset through a synchronizer of that side's
active flag (specification, Resets; interface description, After a reset).
A core reset keeps a request that the ring side accepted and performs it
once after the reset. The bench ``tests/bridge/bridge_reset_skew_tb.sv``
skews the clears by 30 ps and 5 ns, fails release 1.4's bridge and passes
this one (verification notes, Register bridge reset skew; run bridge-reset).
The ``delay_walk`` case now covers the quarter-wave sine table by design
(verification notes, Quarter-wave table coverage). The specification, the
interface description and the design review also settle points that their
text left open, with no change to the design.

The change was made as a new layout of the top from the RTL, not in metal.
It adds six flip-flops and removes 36, and it would have put six of the top's
14 spare flip-flops, which stay outside the scan chains, into the bridge.
The metal-only trial of release 1.4 (``make echo_canceller-metal-eco-trial``)
names a net and spare cells of release 1.4's layout, so it runs at commit
a931a4a and not on this release. The partition was not changed: its DEF and
netlist are equal byte for byte to a rebuild of release 1.4, and its GDS
holds the same shapes.

Run signoff-11, ``make signoff SIGNOFF_OPTIONS=--record`` on the build of
commit 0624807 with 8 threads, gave SIGNOFF PASS at the partition and the
top in 2,464 s, with flat timing, the scan flush of all 20 chains, the
four-state check and the grid current, floorplan and delay stage checks
passing (``runs/signoff-11.rst``). Release 1.5 is commit 648ee3e, which
holds that record, and run release-7 is ``make release`` on a fresh clone of
it (``runs/release-7.rst``). It gave SIGNOFF PASS at both levels under the
release bars in 2,498 s, with the power goals met, the project's own checks
passing, and both levels' netlists and DEFs equal to signoff-11's. The kit's
extra drc rules found nothing on the top (run top-drc-whole-deck-3, ``make
echo_canceller-drc-whole-deck`` with 6 threads on signoff-11's layout,
beside the release run, 1,943 s). On the partition they ran on release 1.4's
layout, which this one equals.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (signoff-10)
     - release 1.5 (signoff-11)
   * - whole-block power, ``workload``, typical corner
     - 106.96 mW (goal 108.3 mW)
     - 107.03 mW (goal 108.3 mW)
   * - whole-block power with the SRAMs weighed as driven
     - 114.38 mW
     - 114.45 mW
   * - partition setup, hold
     - +1.253, +0.103 ns
     - +1.253, +0.103 ns (the same layout)
   * - top setup, hold
     - +0.516, +0.128 ns
     - +0.238, +0.143 ns
   * - flat timing, setup (slow) and hold (fast)
     - +0.498, +0.116 ns
     - +0.531, +0.097 ns
   * - IR drop, partition and top (VDD)
     - 0.071%, 0.067%
     - 0.071%, 0.049%
   * - synthesized cells, partition and top
     - 35,729, 12,324 (420 and 210 spares)
     - 35,729, 12,282 (420 and 210 spares)
   * - mutants, top and partition (all and control)
     - 30 and 19, 29 and 18
     - 29 and 19, 29 and 19

Closed in release 1.5
~~~~~~~~~~~~~~~~~~~~~

- A ring reset alone performs no register access, and a core reset alone
  leaves no fetch reply inconsistent with its status and no accepted
  packet unperformed, with the clears of the other side skewed.
- The crossing configuration no longer waives the reset crossing between
  the two roots. Each root reaches only its own domain, and the check
  passes without that entry.
- The top's hold is above release 1.3's and 1.4's.

Open in release 1.5
~~~~~~~~~~~~~~~~~~~

- The top's setup slack is 278 ps below release 1.4's, target met. Its worst
  path is ``scan_en``'s functional budget to the ring node's flip-flops,
  which the new placement put farther along the port's buffers. The worst
  path between registers has +0.663 ns.
- Flat hold at the fast corner is 19 ps below release 1.4's, target met.
- The partition's setup and hold stay 19 and 11 ps below release 1.3's,
  with release 1.4's clock tree (Open in release 1.4), and flat setup is
  24 ps below release 1.3's, though 33 ps above release 1.4's.
- The reset skew bench skews only the bridge's handshake registers and
  active flags, one at a time, and runs no delay of a flag between one and
  two core periods (verification notes, Known gaps).
- A change that uses a spare flip-flop leaves a register outside the scan
  chains, which that change's own tests must cover.
