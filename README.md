# Uplink echo canceller

This is the top level of the uplink echo canceller of a DAS remote unit, in
IHP SG13G2 at 118 MHz. It removes the echo of the unit's own uplink from four
carriers of one antenna branch. The top, `echo_canceller`, feeds the wideband
converter stream to four identical hardened partitions, `carrier_canceller`,
which each mix one carrier to zero frequency, decimate it by 8, separate it
from its neighbours with a 31-tap channel filter and cancel its echo with an
8-tap complex normalized-LMS filter whose reference is the partition's own
output delayed in a 1,024-sample SRAM buffer. Between the partitions, a delay
estimator correlates the received carrier against a pilot to find the loop
delay and commands the bulk delay to all four partitions at once. A framer
interleave sends the cleaned carriers east, and a register ring configures
everything on its own clock.

![Routed top level: four partitions around the band with the estimator SRAMs](runs/top_routed.png)

**Release 1.0** is commit d94bdb8. Run release-2, `make release` with 8
threads in a fresh clone of that commit and an empty build folder, gave
SIGNOFF PASS at both levels under the sign-off's release bars (no item open,
every figure within 2% of the record) in 58 minutes, and the project's own
checks passed after it ([runs/release-2.rst](runs/release-2.rst)). Its
netlists and DEFs equal those of run signoff-6 byte for byte, its GDS files
record for record apart from their dates of writing, and its figures equal
the record in `runs/signoff.csv`, which run signoff-6 wrote. A release run
cannot write the record itself: the sign-off refuses `--record` together
with `--release`, so the record comes from signoff-6 (`make signoff
SIGNOFF_OPTIONS=--record` on the build of commit c7f59c9, whose layout
release-2 rebuilt unchanged).

The first release run, release-1 on commit 5c9329d, also passed, but its top
was synthesized against a black box, because the synthesis step tested for
the partition's views when make read its files and a clean build writes them
later ([runs/release-1.rst](runs/release-1.rst)). Commit d94bdb8 gives the
top's synthesis the views in every build.

**Release 1.1** changes the realign command (design review F2) and
nothing else: a realign that would stretch a partition slot is refused and
sets status bit 5, so that no register write and no converter gap can leave
the partitions undefined. The partition and its database stay exactly as
released. The top's change is a functional ECO on release 1.0's routed
database: the patches in `eco/` (RTL, model, bench) apply to a copy of the
released sources, the patched top is synthesized, the cells that differ are
found against the routed netlist and put into the routed top with every
release cell in place, and only the touched nets are routed
([runs/eco-layout.rst](runs/eco-layout.rst)). Release 1.1 is commit
709c0c2. Run release-3, `make release` with 12 threads in a fresh clone of
that commit and an empty build folder, gave SIGNOFF PASS at the partition,
release 1.0's top and release 1.1's top under the release bars in 75
minutes, with release 1.1's frozen check and the project's own checks
passing ([runs/release-3.rst](runs/release-3.rst)). Run signoff-7 wrote its
record ([runs/signoff-7.rst](runs/signoff-7.rst)).

| release 1.1's top | limit | measured (release-3) |
| --- | --- | --- |
| setup at the slow corner, routed and extracted | 8.47 ns, 0.25 ns uncertainty, 5% OCV | slack +0.429 ns (release 1.0: +0.437) |
| hold at the fast corner | 0.05 ns uncertainty | slack +0.111 ns |
| flat timing across both levels | same targets | setup +0.427 ns (slow), hold +0.099 ns (fast) |
| frozen against release 1.0's routed top | ports, pins, outline, placement | no change but the 28 removed cells |
| cells added, removed, nets rerouted | goals 36, 28, 130 | 36, 28, 125 |
| DRC (main deck), LVS, antennas, IR drop | none, 1.0% | 0, clean, 0, 0.105% |
| bench coverage, mutants | 90%, 26 of 30 and 14 of 20 | 99.686% and 99.569%, 30 and 19 |
| step recovery (settled level) | at most 200 samples | 0 |

The RTL of both levels is frozen, with the partition's outline fixed at
1189.670 x 1189.670 um (52% starting utilization, see the specification's
section on sizes). After freeze, the RTL changes only for a reason from a
report, a review or a failing test.

## Targets and results

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| partition setup at the slow corner, routed and extracted | 8.47 ns, 0.25 ns uncertainty, 5% OCV | slack +1.193 ns | release-2, d94bdb8 |
| partition hold at the fast corner, routed and extracted | 0.05 ns uncertainty | slack +0.075 ns | release-2, d94bdb8 |
| partition DRC (main deck), LVS, antennas | none | 0, clean, 0 | release-2, d94bdb8 |
| partition DRC with the kit's extra rules | none | 0 | signoff-6, c7f59c9 (the same layout) |
| partition outline | 1189.670 um square, frozen (locked goal on die area) | 1,415,315 um2, goal passed | release-2, d94bdb8 |
| partition static IR drop | 2.0% | 0.085% | release-2, d94bdb8 |
| partition grid current | the technology's DC limits | worst 0.144 of the limit (Metal1), no segment over | release-2, own check, d94bdb8 |
| top setup at the slow corner, routed and extracted | 8.47 ns, 0.25 ns uncertainty, 5% OCV | slack +0.437 ns | release-2, d94bdb8 |
| top hold at the fast corner, routed and extracted | 0.05 ns uncertainty | slack +0.111 ns | release-2, d94bdb8 |
| top DRC (main deck), LVS, antennas | none | 0, clean, 0 | release-2, d94bdb8 |
| top DRC with the kit's extra rules | none | 0 markers, 862 rules, 65 min | top-drc-whole-deck, c7f59c9 (the same layout) |
| top static IR drop | 1.0% | 0.105% | release-2, d94bdb8 |
| top grid current | the technology's DC limits | worst 0.126 of the limit (Metal1), no segment over | release-2, own check, d94bdb8 |
| flat timing across both levels, each corner on its own extraction | same targets | setup +0.429 ns (slow), hold +0.099 ns (fast), both modes | release-2, d94bdb8 |
| loop delay covered, outside the block | 135 us | 135.10 us with the peak on tap 4 (135.51 us on the last tap); `loop_limit` case passes at 135 us with D = 1016 | loop-limit, 8a3702e; bench of release-2 |
| settled echo suppression (specification, pilot dominating) | at least 14 dB | 17.62 dB at 135 us, RTL equal to the model | release-2, d94bdb8 |
| framer output registers against the mean clock arrival | within 300 ps | -0.052 to +0.004 ns (slow), -0.011 to +0.011 ns (fast) | release-2, d94bdb8 |
| carrier throughput (`cycles_per_sample`) | at most 16 | 16 | release-2, d94bdb8 |
| delay command latency (`delay_apply_cycles`) | at most 24 | 10; one register stage to every partition | release-2, own check, d94bdb8 |
| recovery after a one-sample delay step | at most 200 carrier samples | 0 in the bench; 128 in the model at `mu_shift` 5, the largest setting that the specification allows for it (6 and above miss) | release-2; step-recovery |
| adjacent-carrier rejection, whole chain | at least 40 dB, 0.5 dB ripple over +-2.25 MHz | 49.3 dB, 0.40 dB | model tests, 0d0e51b |
| partition size | planned 18,000 cells | 35,125 cells with 8 taps and the channel filter (plan corrected) | release-2, d94bdb8 |
| top's own size | planned 15,000 cells | 10,521 cells | release-2, d94bdb8 |
| total | planned 87,000 cells, 10 SRAMs | 151,021 cells (4 x 35,125 + 10,521), 10 SRAMs | release-2, d94bdb8 |
| partition starting utilization | 52% | 52.29% (core 1181.28 x 1175.58 um, frozen) | release-2, own check, d94bdb8 |
| plain channels | at most 40 um | 40.000 um | release-2, own check, d94bdb8 |
| scan chains | 4 per partition, 4 at the top | all 20 flushed bit for bit at the ports (top 671, 671, 671 and 669; each partition 1,410, 1,410, 1,410 and 1,408) | release-2, own check, d94bdb8 |
| bench coverage | 90% of lines and branches | 100% and 100% (partition), 99.7% and 99.6% (top) | release-2, d94bdb8 |
| mutants | 26 of 30 and 14 of 20 | partition 28 and 18, top 30 and 19; survivors explained in the verification notes | release-2, d94bdb8 |

The runs are recorded in [runs/runs.rst](runs/runs.rst).

## Release 1.0: closed and open

Closed in release 1.0, each shown by run release-2 unless another run is
named:

- Both levels signed off under the release bars, with the partition's
  outline as a locked goal (1189.670 um square).
- Each corner timed on its own extraction, in the views too; the boundary
  paths on the views lie within 8 ps of flat timing (run boundary-1).
- Chain 3 ends at a register that the scan script names
  (`u_register_bridge.hold_data[7]`), in any placement (run scan-chain-end).
- The top's drc with the kit's whole deck: 0 markers (run
  top-drc-whole-deck, on the same layout).
- Loop delays up to 135 us outside the block: the `loop_limit` case acquires
  the delay, commands D = 1016 and settles to 17.62 dB of echo suppression
  against the specification's 14 dB.
- The channel filter's review: findings C1 to C7 in the design review, each
  with its test or run.
- Hand-off views that a timing tool reads alone: self-contained SDCs of each
  level and mode with plain port delays and the assumed clock arrival, and
  no machine path in any hand-off file (run handoff-sdc-1; the folder of
  release-1 and release-2 holds none).
- The worst setup and hold path of each level, mode and corner, with what
  dominates it (run worst-paths-release).

Open, with the reason:

- Realign rule (design review F2). A realign write while `conv_valid`
  pauses stretches a partition slot, which the canceller core does not
  support. The interface description allows a realign only before the
  converter stream starts; the hardware does not refuse a later one. No RTL
  change was made after freeze.
- Surviving mutants. Partition: `reset_synchronizer.sv` line 14 and
  `reference_buffer.sv` line 59 (no port shows them),
  `canceller_core.sv` line 721 (no port shows it) and `channel_filter.sv`
  line 33 (shows only under the realign that F2 rules out). Top:
  `channel_filter.sv` line 138 (the same reason). The verification notes
  argue each one; no better test kills them.
- Compare points on random simulation. The sign-off's `rtl` check proves
  the routed netlist equal to the RTL except 259 of 17,300 points in the
  partition (the channel filter's upper products) and 13 of 8,810 at the
  top (the delay tracker's `peak_times_groups` product), which rest on
  20,000 random cycles. The `equiv` check of the routed against the
  synthesized netlist is a proof at both levels.
- Checks left out or waived:
  - the kit's extra drc rules: the release run leaves them out at both
    levels (the sign-off's rule for over 10,000 cells) and `make signoff`
    at the top (65 minutes); they ran once on this layout at each level
    (signoff-6 for the partition, top-drc-whole-deck for the top), with 0
    markers;
  - density: not checked at either level, and the layout has no metal fill
    (chip integration adds it);
  - the kit's SRAMs are black boxes in drc and LVS, and so is the signed-off
    partition at the top;
  - `equiv` and `rtl` compare with `scan_en` at 0 and leave the scan
    outputs out; the project's scan flush shifts all 20 chains instead,
    without a capture cycle, and the bench runs no scan;
  - crossings: the entries for `core_rst_n` (both levels) and
    `u_register_bridge.hold_data` (top) are listed with a reason and not
    verified, and the shift mode is not searched;
  - power leaves glitch power out (activity from a run without cell
    delays), and the IR drop is static with ideal supplies at the pins;
  - the partition's views carry no removal check on `core_rst_n`; only
    flat timing times it (1.036 ns at the fast corner);
  - the mutant check set aside 10 partition mutants and 29 and 105 top
    mutants by its own rule, without proof;
  - the project lists no fault of its own for the sign-off to plant.
- Weaknesses found and listed in the verification notes: with traffic
  dominating the output, the reset step size leaves only 5 to 6 dB of echo
  suppression (the specification asks 4 dB); the margin over 135 us is 12
  cycles, which the slowest legal framer pacing can use up (D then clamps
  to 1016); `mu_shift` 6 to 15 miss the 200-sample step recovery, and the
  specification limits it to 0 to 5; the bench's `step_recovery_samples`
  compared with the level before the step, not the settled level that the
  specification now defines (fixed in `tb/` after the release, for both
  releases: 0 samples, run step-settled); no run uses 16 taps; flat timing is 94 ps
  tighter than the sign-off on the peak tracker's path because the flow's
  extraction holds 2.8% more capacitance than the sign-off's of the same
  layout (run flat-extraction-1), why the two differ was not found, and the
  integration notes quote flat timing, the lower.
- The plan's size: about 151,000 cells against the planned 87,000, with 8
  taps and the channel filter; the specification's planned sizes were
  corrected.

## Release 1.1: closed and open

Closed in release 1.1:

- Design review F2. The slot timer never waits on a realign. The command
  is judged at the end of the slot in which it takes effect, on
  `conv_valid` in cycle 14, and refused with status bit 5 where release 1.0
  stopped the timer (the specification's section on the realign command).
  The change was reviewed against the requirements and the specification
  alone (V1 to V9 in the design review; V8 open).
- The F2 run (`+also=realign_pause`: a realign with `conv_valid` running,
  then a 45-cycle pause at the slot's end) has exact outputs, passes on
  release 1.1 and stops on the canceller core's slot length assertion in all
  four partitions on release 1.0 (`make eco-bench-release` at 709c0c2, in its CI). A
  realign in each cycle of a slot (`realign_cycles`) and around resets
  (`realign_resets`) pass as well.
- Step recovery against the settled level, in the bench of both releases
  (`tb/` holds the fix): 0 samples in the `delay_step` case, and the bad
  case `step_recovery_bad` fails as it must (`make step-recovery-bad`).
- The new status register stays outside the scan chains, so the released
  chains and patterns stand (implementation notes). The scan flush of all
  20 chains names it as the one plain flip-flop of the top.

Open in release 1.1, with the reason:

- Everything open in release 1.0 below, apart from F2 and the bench's step
  recovery measure.
- V8: whether a packet in the first ring cycles after a core reset is
  accepted or marked busy is not given in ring cycles.
- Bit 5 records one cycle: a single missing sample in cycle 14 refuses a
  realign of an aligned stream, and taking up an odd stream still needs a
  core reset.
- Branch coverage of the patched top is 99.569% (1,156 of 1,161) against
  release 1.0's 99.570% (1,158 of 1,163): the same five branches stay
  uncovered, and the change removed two covered ones.
- The bench's `delay_step` case is dominated by traffic, where recovery is
  0; the pilot-dominated condition, where the model gives 64 samples at
  `mu_shift` 4 and 128 at 5, is measured by the model only.
- The kit's extra drc rules were not run on release 1.1's top (the release
  run's rule for over 10,000 cells; they took 65 minutes on release 1.0's
  top), and the rtl check leaves 11 of 8,813 of its compare points on random
  simulation.
- The change list matches 825 of its sinks by simulation and equal support
  alone; the sign-off's `equiv` check proves the changed layout against the
  patched synthesis.

## Building each release

Each release is rebuilt from its own commit with `make release` in a fresh
clone:

| release | commit | command |
| --- | --- | --- |
| 1.0 | d94bdb8 | `git checkout d94bdb8 && make release` |
| 1.1 | 709c0c2 | `git checkout 709c0c2 && make release` (builds release 1.0 and then 1.1's top as an ECO on it) |

From release 1.2 on, release 1.1's realign change stands in `rtl/`, `model/`
and `tb/` themselves, and both levels are laid out again from them; the
ECO stage and its patches are kept at 709c0c2.

## Building and testing

The test command is:

    make ci

It runs the model's self-tests, checks that the committed test cases equal
the model's, runs the sign-off command's function checks (lock, design,
bench, coverage, mutants) on both levels, takes the partition through
placement, proves the placed netlist equal to the RTL, runs the early
sign-off of both levels, and runs the project's floorplan, scan and
placed-design checks, each also on a bad input, and the grid current,
floorplan measure, delay stage and step recovery checks on their bad inputs.
`.ci/run`
installs what CI needs and calls it. `make help` lists the other targets.

`make signoff` rebuilds both levels from committed files to GDS, runs flat
timing, the scan flush and the four-state check, writes the hand-off views
(`make handoff`: GDS, LEF, Liberty, netlist, SPEFs and hand-off SDCs of each level, and
the top's pin map), runs the whole sign-off of the partition and then of the
top, and then the grid current, floorplan and delay stage checks. Before release 1.1 it took
86 minutes on 8 threads in run signoff-6, most of it in the partition's drc
with the extra rules. `make signoff SIGNOFF_OPTIONS=--record` also records
both runs.

`make release` is the release run: `make signoff` with the sign-off's
`--release` at the partition and the top. It changes three things from the ordinary run.
No item may be open, so a row in `tb/pending` fails the run instead of
leaving it SIGNOFF OPEN. It cannot record, so its figures are held to
`runs/signoff.csv` within 2%, which a run with `--record` must write first.
And at both levels, each of over 10,000 cells, drc runs the kit's main deck
without its extra rules. The ordinary run gives the partition the whole deck
(its configuration keeps the default), while the top's configuration leaves
the extra rules out of every run, because they take over an hour there.
`make echo_canceller-drc-whole-deck` runs the top's drc with them, in its
own output folder. The release run took 58 minutes on 8 threads (run
release-2).

| run | partition's drc | top's drc |
| --- | --- | --- |
| `make signoff` (signoff-5, signoff-6) | main deck and extra rules | main deck |
| `make echo_canceller-drc-whole-deck` (top-drc-whole-deck) | not run | main deck and extra rules |
| `make release` (release-1, release-2) | main deck | main deck |

The project needs:

- `signoff`, the installed sign-off command, which judges every level; only
  its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step.
- OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), the IHP SG13G2 kit with
  its SRAMs (`PDK_ROOT`), Verilator, and Python 3.11 with NumPy and pytest.

Build results go to `build/`, which may be a link to a cache folder. A stage
runs again only when the content of its inputs changes.

## Contents

| folder | contents |
| --- | --- |
| `doc/` | specification, interface description, design review, implementation notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | test inputs written by the model and the checks' bad inputs |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, views and placed-design scripts |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | CI, case and table generators, simulations, flat timing and the project's own checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `runs/` | run table, run records and layout pictures |
