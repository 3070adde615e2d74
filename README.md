# Uplink echo canceller

This is the uplink echo canceller of a DAS remote unit, in IHP SG13G2 at
118 MHz. It removes the echo of the unit's own uplink from four carriers of
one antenna branch. The top, `echo_canceller`, feeds the wideband converter
stream to four hardened partitions, `carrier_canceller`. Each mixes one
carrier to zero frequency, decimates and filters it, and cancels its echo
with an 8-tap complex normalized-LMS filter whose reference is its own
delayed output. A delay estimator in the top finds the loop delay and
commands it to all four partitions, a framer interleave sends the cleaned
carriers east, and a register ring configures everything on its own clock.

![Routed top level: four partitions around the band with the estimator SRAMs](runs/top_routed.png)

## Targets and results

A release's column names the run and the commit of its figures, and a cell
that names another run gives that run's figure.

| target | limit | release 1.4 (signoff-10, e5a43b9; release-6, b9e1ff1) | release 1.5 (signoff-11, 0624807; release-7, 648ee3e) |
| --- | --- | --- | --- |
| partition setup at the slow corner, routed and extracted | 8.47 ns, 0.25 ns uncertainty, 5% OCV | slack +1.253 ns, 19 ps below release 1.3's (open) | slack +1.253 ns, the same layout as release 1.4 |
| partition hold at the fast corner, routed and extracted | 0.05 ns uncertainty | slack +0.103 ns, 11 ps below release 1.3's (open) | slack +0.103 ns, the same layout as release 1.4 |
| partition DRC (main deck), LVS, antennas | none | 0, clean, 0 | 0, clean, 0 |
| partition DRC with the kit's extra rules | none | 0 (`make carrier_canceller-drc-whole-deck` on signoff-10's layout, 6 threads, beside CI, 2,684 s) | 0 on release 1.4's partition, whose DEF this one equals byte for byte |
| partition outline | 1189.670 um square, frozen (locked goal on die area) | unchanged, goal passed | unchanged, goal passed |
| partition static IR drop | 2.0% | 0.071% | 0.071% |
| partition grid current | the technology's DC limits | worst 0.114 of the limit on Metal1, no segment over (own check) | worst 0.114 of the limit on Metal1, no segment over (own check) |
| top setup at the slow corner, routed and extracted | 8.47 ns, 0.25 ns uncertainty, 5% OCV | slack +0.516 ns | slack +0.238 ns, 278 ps below release 1.4's (open) |
| top hold at the fast corner, routed and extracted | 0.05 ns uncertainty | slack +0.128 ns, 10 ps below release 1.3's (open) | slack +0.143 ns |
| top DRC (main deck), LVS, antennas | none | 0, clean, 0 | 0, clean, 0 |
| top DRC with the kit's extra rules | none | 0 (`make echo_canceller-drc-whole-deck` on signoff-10's layout, 9 threads, alone but for a 7-minute one-thread trial, 3,462 s; run top-drc-whole-deck-2) | 0 (`make echo_canceller-drc-whole-deck` on signoff-11's layout, 6 threads, beside the release run, 1,943 s; run top-drc-whole-deck-3) |
| top static IR drop | 1.0% | 0.067% | 0.049% |
| top grid current | the technology's DC limits | worst 0.123 of the limit on Metal1, no segment over (own check) | worst 0.119 of the limit on Metal1, no segment over (own check) |
| flat timing across both levels, each corner on its own extraction | same targets | setup +0.498 ns (slow), 57 ps below release 1.3's (open); hold +0.116 ns (fast) | setup +0.531 ns (slow); hold +0.097 ns (fast), 19 ps below release 1.4's (open) |
| whole-block power, `workload` case | goal: at most 108.3 mW, 15% below release 1.0's 127.46 mW (signoff-6, c7f59c9) | 106.96 mW, goal met (partition 25.09 mW of its 25.3 mW) | 107.03 mW, goal met (partition 25.09 mW of its 25.3 mW) |
| whole-block power with the SRAMs weighed as their pins are driven, the figure for a chip's power budget | none (release 1.0: 136.34 mW) | 114.38 mW | 114.45 mW |
| loop delay covered, outside the block | 135 us | `loop_limit` passes at 135 us with D = 1016 | `loop_limit` passes at 135 us with D = 1016 |
| settled echo suppression (specification, pilot dominating) | at least 14 dB | 17.62 dB | 17.62 dB |
| framer output registers against the mean clock arrival | within 300 ps | clocks check passed (port skew 0.227 ns) | clocks check passed (port skew 0.259 ns) |
| carrier throughput (`cycles_per_sample`) | at most 16 | 16 | 16 |
| delay command latency (`delay_apply_cycles`) | at most 24 | 10; one register stage to every partition (own check) | 10; one register stage to every partition (own check) |
| recovery after a one-sample delay step | at most 200 carrier samples | 112 in the bench with the pilot alone at `mu_shift` 5, on the RTL and the netlists (gatesim) | 112 in the bench with the pilot alone at `mu_shift` 5, on the RTL and the netlists (gatesim) |
| adjacent-carrier rejection, whole chain | at least 40 dB, 0.5 dB ripple over +-2.25 MHz | unchanged (the filters are release 1.0's) | unchanged (the filters are release 1.0's) |
| partition size | planned 18,000 cells | 35,729 cells, 420 of them spare cells | 35,729 cells, 420 of them spare cells |
| top's own size | planned 15,000 cells | 12,324 cells, 210 of them spare cells | 12,282 cells, 210 of them spare cells |
| total | planned 87,000 cells, 10 SRAMs | 155,240 cells (4 x 35,729 + 12,324), 10 SRAMs | 155,198 cells (4 x 35,729 + 12,282), 10 SRAMs |
| partition starting utilization | 52% | 52.96%, spare cells counted (own check) | 52.96%, spare cells counted (own check) |
| plain channels | at most 40 um | 40.000 um (own check) | 40.000 um (own check) |
| scan chains | 4 per partition, 4 at the top | all 20 flushed bit for bit, lengths as in release 1.3; every flip-flop in a chain but the 28 spare flip-flops of each partition and the 14 of the top, which stay outside by design | all 20 flushed bit for bit (top 802, 802, 802 and 799; each partition as in release 1.4); every flip-flop in a chain but the spare flip-flops |
| bench coverage, lines and branches | 90% | top 99.786% and 99.748%; partition 100% and 100% | top 99.786% and 99.832%; partition 100% and 100% |
| mutants caught, all and control | 26 of 30 and 14 of 20 | top 30 and 19, partition 29 and 18 | top 29 and 19, partition 29 and 19; the top's survivor lies in the branch that no run reaches (verification notes, results) |

Release 1.5 keeps each side of the register bridge on its own domain's
reset, so that a ring reset alone performs no register access and a core
reset alone keeps every fetch reply and accepted packet consistent, even
where the clears of one reset land tens of picoseconds apart (specification,
Resets; run bridge-reset). `make bridge-reset-skew` skews those clears and
passes, and `make bridge-reset-skew-bad` sees release 1.4's bridge fail.
The top was laid out again and the partition is release 1.4's, byte for
byte. Every target is met and the power goal holds. The top's setup slack
and flat hold lie 278 and 19 ps below release 1.4's, which the releases
guide lists as open. Release 1.4 placed spare cells in both levels
(specification, Spare cells). `make echo_canceller-metal-eco-trial` and
`make echo_canceller-metal-eco-signoff` made and signed off a change in
metal alone on release 1.4's routed top (run metal-eco-trial). They name a
net and spare cells of that layout, so they run at commit a931a4a, the last
whose top builds it, and CI runs neither.

The runs are recorded in [runs/runs.rst](runs/runs.rst).

## Releases

| release | commit | run | what changed |
| --- | --- | --- | --- |
| 1.0 | d94bdb8 | release-2 | first release of both levels |
| 1.1 | 709c0c2 | release-3 | realign command refused where it would stretch a slot (design review F2), built as a change on release 1.0's routed top; partition unchanged |
| 1.2 | 3ec2a18 | release-4 | power recovery: clock trees of sg13g2_buf_2, gates on rarely loading flip-flops, held operand selects and a running window power; both levels laid out again with the realign change in the RTL and every pin kept (specification, Power; runs power-analysis and power-recovery) |
| 1.3 | cf5b384 | release-5 | the estimator's block partial sums, the power goal bound and met, a placed core reset tree, the partition without unloaded cells, new bench cases (runs estimator-blocks, top-reset-1.3, unloaded-cells) |
| 1.4 | b9e1ff1 | release-6 | spare cells in both levels, V8's bench run, one-sided hand-off SDC comparison with arrivals from OpenSTA, the estimator lockstep against release 1.2 (runs spare-cells, signoff-10, handoff-sdc-2) |
| 1.5 | 648ee3e | release-7 | the register bridge with each side on its own domain's reset and its reset skew bench, the sine table covered by design, the top laid out again with the partition unchanged (runs bridge-reset, signoff-11) |

[doc/releases.rst](doc/releases.rst) tells how each release was built and
signed off, and what each closed and left open.

## Open

| item | argued in |
| --- | --- |
| the top's setup slack lies 278 ps below release 1.4's, on `scan_en`'s functional budget to the ring node, and flat hold 19 ps below, each target met | run signoff-11; releases (open in release 1.5) |
| partition setup and hold lie 19 and 11 ps below release 1.3's figures, each target met: the partition's clock tree came out one level deeper, because the spare groups moved nearly every register by a few microns and the timing-driven tree builder's result spreads from 1,204 to 1,455 buffers over such moves | runs signoff-10 and partition-clock-tree; releases (open in release 1.4) |
| the reset skew bench skews only the bridge's handshake registers and active flags, one at a time, and no flag by between one and two core periods | verification notes (known gaps) |
| the cases hold the tracker's confirmation bound of 16 sixteenths only to the range 9 to 28 | verification notes (known gaps) |
| a change that uses a spare flip-flop leaves a register outside the scan chains, which that change's own tests must cover | specification (spare cells) |
| bit 5 records one cycle, so a single missing sample in cycle 14 refuses a realign, and taking up an odd stream needs a core reset | design review (V4); specification (realign command) |
| five older surviving mutants, which no port shows or only a stretched slot would show; the sample capture survivor of release 1.2 cannot be reached from the ports | verification notes (results); releases (open in release 1.3) |
| steps in adjacent slots cannot be driven through the ring, so the close-step case steps every third slot | verification notes (estimator block sums and close steps) |
| compare points of the `rtl` check on random simulation: 257 of 17,444 in the partition, 14 of 10,469 at the top | verification notes (known gaps) |
| checks left out or waived: the kit's extra drc rules in release runs and on the top in releases 1.1 to 1.3, density, SRAM black boxes, scan mode in the equivalence checks, two crossing entries, glitch power, the partition's removal check, mutants set aside, no planted faults | releases (open in releases 1.0 to 1.3) |
| traffic-dominated suppression of 5 to 6 dB, the 12-cycle margin at 135 us, `mu_shift` 6 to 15, pilot-dominated step recovery at `mu_shift` 4 measured by the model only, no run with 12 or 16 taps | verification notes (known gaps) |
| about 155,200 cells against the planned 87,000 | specification (sizes); implementation notes |

[doc/releases.rst](doc/releases.rst) lists every item that each release left
open, with its reason.

## Building and testing

The test command is:

    make ci

It runs the model's self-tests, checks that the committed test cases equal
the model's, runs the sign-off command's function checks (lock, design,
bench, coverage, mutants) on both levels, takes the partition through
placement, proves the placed netlist equal to the RTL, runs the early
sign-off of both levels, and runs the project's floorplan, spare cell, scan
and placed-design checks, each also on a bad input, and the grid current,
floorplan measure, delay stage, step recovery and reset window checks on
their bad inputs, and the register bridge's reset skew bench on the RTL and
on release 1.4's bridge, where it must fail.
The steps that take 8 threads run one after another, and the others run
beside them, so that no more than 15 threads are in use. Each step writes its
output to `build/ci/NAME.log`. At the end you get every step's log, then a
summary of each step's result and time, and the last 30 lines of the log of
each step that failed. A failed step fails the run. `.ci/run` installs what
CI needs and calls it. `make help` lists the other targets.

`make signoff` rebuilds both levels from committed files to GDS, runs flat
timing, the scan flush and the four-state check, writes the hand-off views
(`make handoff`: GDS, LEF, Liberty, netlist, SPEFs and hand-off SDCs of each
level, and the top's pin map), runs the whole sign-off of the partition and
then of the top, and then the grid current, floorplan and delay stage
checks. It took 41 minutes on 8 threads for release 1.5 (run signoff-11).
`make signoff SIGNOFF_OPTIONS=--record` also records both runs.

`make release` is the release run: `make signoff` with the sign-off's
`--release` at the partition and the top. It changes three things from the
ordinary run. No item may be open, so a row in `tb/pending` fails the run
instead of leaving it SIGNOFF OPEN. It cannot record, so its figures are
held to `runs/signoff.csv` within 2%, which a run with `--record` must write
first. And at both levels, each of over 10,000 cells, drc runs the kit's
main deck without its extra rules. From release 1.2 on, both levels'
configurations leave the extra rules out of every run, because they take
close to an hour at each level. `make carrier_canceller-drc-whole-deck` and
`make echo_canceller-drc-whole-deck` run a level's drc with them, in its own
output folder, beside the sign-off.

Each release is rebuilt from its own commit with `make release` in a fresh
clone:

| release | command |
| --- | --- |
| 1.0 | `git checkout d94bdb8 && make release` |
| 1.1 | `git checkout 709c0c2 && make release` (release 1.0, then 1.1's top as a change on it) |
| 1.2 | `git checkout 3ec2a18 && make release` |
| 1.3 | `git checkout cf5b384 && make release` |
| 1.4 | `git checkout b9e1ff1 && make release` |
| 1.5 | `git checkout 648ee3e && make release` |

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
