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

Both levels are **signed off**. Run signoff-6, `make signoff
SIGNOFF_OPTIONS=--record` on the build of commit c7f59c9, gave SIGNOFF PASS
for the partition and then for the top and passed the project's own checks;
its figures are in `runs/signoff.csv` (commit 87e3b0b). In it the partition's
timing views come from the corner's own extraction (max RC at the slow
corner, min RC at the fast one) and scan chain 3 ends at a named register.
The top's bench gained the `loop_limit` suppression check while that run was
under way, so the top's part of it is not of one commit, and the
channel filter's review added the `full_scale_tone` case after it.
`signoff/pending` is empty.

**Release 1.0 is not made yet.** The release run, `make release` from a clean
checkout (about 95 minutes), has not been run on the committed state. Until
it gives SIGNOFF PASS at both levels, the figures below are those of run
signoff-6 and the version is not declared.

The RTL of both levels is frozen, with the partition's outline fixed at
1189.670 x 1189.670 um (52% starting utilization, see the specification's
section on sizes). After freeze, the RTL changes only for a reason from a
report, a review or a failing test.

## Targets and results

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| partition setup at the slow corner, routed and extracted | 8.47 ns, 0.25 ns uncertainty, 5% OCV | slack +1.193 ns | signoff-6, c7f59c9 |
| partition hold at the fast corner, routed and extracted | 0.05 ns uncertainty | slack +0.075 ns | signoff-6, c7f59c9 |
| partition DRC (main and extra rules), LVS, antennas | none | 0, clean, 0 | signoff-6, c7f59c9 |
| partition outline | 1189.670 um square, frozen (locked goal on die area) | 1,415,315 um2, goal passed | signoff-6, c7f59c9 |
| partition static IR drop | 2.0% | 0.085% | partition-signoff-3, a7c0741 |
| partition grid current | the technology's DC limits | worst 0.144 of the limit (Metal1), no segment over | partition-signoff-3, own check, a7c0741 |
| top setup at the slow corner, routed and extracted | 8.47 ns, 0.25 ns uncertainty, 5% OCV | slack +0.437 ns | signoff-6, c7f59c9 |
| top hold at the fast corner, routed and extracted | 0.05 ns uncertainty | slack +0.111 ns | signoff-6, c7f59c9 |
| top DRC (main deck), LVS, antennas | none | 0, clean, 0 | signoff-6, c7f59c9 |
| top DRC with the kit's extra rules | none | 0 markers, 862 rules, 65 min | top-drc-whole-deck, c7f59c9 |
| top static IR drop | 1.0% | 0.105% | signoff-6, c7f59c9 |
| top grid current | the technology's DC limits | worst 0.126 of the limit (Metal1), no segment over | signoff-6, own check, c7f59c9 |
| flat timing across both levels, each corner on its own extraction | same targets | setup +0.429 ns (slow), hold +0.099 ns (fast), both modes | signoff-6 build, c7f59c9 |
| loop delay covered, outside the block | 135 us | 135.10 us with the peak on tap 4 (135.51 us on the last tap); `loop_limit` case passes at 135 us with D = 1016 | loop-limit, 8a3702e |
| settled echo suppression (specification, pilot dominating) | at least 14 dB | 17.62 dB at 135 us, RTL equal to the model | suppression, 0c22d5e |
| framer output registers against the mean clock arrival | within 300 ps | -0.011 to +0.040 ns | signoff-3, a7c0741 |
| carrier throughput (`cycles_per_sample`) | at most 16 | 16.0 | partition-signoff-3, a7c0741 |
| delay command latency (`delay_apply_cycles`) | at most 24 | 10; one register stage to every partition | partition-signoff-3, own check, a7c0741 |
| recovery after a one-sample delay step | at most 200 carrier samples | 0 in the bench; 128 in the model at `mu_shift` 5, the largest setting that the specification allows for it (6 and above miss) | signoff-6; step-recovery |
| adjacent-carrier rejection, whole chain | at least 40 dB, 0.5 dB ripple over +-2.25 MHz | 49.3 dB, 0.40 dB | model tests, 0d0e51b |
| partition size | planned 18,000 cells | 35,125 cells with 8 taps and the channel filter (plan corrected) | partition-signoff-3, a7c0741 |
| top's own size | planned 15,000 cells | 10,521 cells | signoff-6, c7f59c9 |
| total | planned 87,000 cells, 10 SRAMs | about 151,000 cells, 10 SRAMs | signoff-3 |
| partition starting utilization | 52% | 52.29% (core 1181.28 x 1175.58 um, frozen) | signoff-3, own check, a7c0741 |
| plain channels | at most 40 um | 40.000 um | signoff-3, own check, a7c0741 |
| scan chains | 4 per partition, 4 at the top | all 20 flushed bit for bit at the ports (671, 671, 671, 669 and 4 x 1,410) | signoff-3, a7c0741 |
| bench coverage | 90% of lines and branches | 100% and 100% (partition), 99.7% and 99.6% (top) | partition-signoff-3, top-signoff-4 |
| mutants | 26 of 30 and 14 of 20 | partition 28 and 18, top 30 and 19; survivors explained in the verification notes | signoff-6, c7f59c9 |

The runs are recorded in [runs/runs.rst](runs/runs.rst).

## Building and testing

The test command is:

    make ci

It runs the model's self-tests, checks that the committed test cases equal
the model's, runs the sign-off command's function checks (lock, design,
bench, coverage, mutants) on both levels, takes the partition through
placement, proves the placed netlist equal to the RTL, runs the early
sign-off of both levels, and runs the project's floorplan, scan and
placed-design checks, each also on a bad input, and the grid current,
floorplan measure and delay stage checks on their bad inputs. `.ci/run`
installs what CI needs and calls it. `make help` lists the other targets.

`make signoff` rebuilds both levels from committed files to GDS, runs flat
timing, the scan flush and the four-state check, writes the hand-off views
(`make handoff`: GDS, LEF, Liberty, netlist, SPEFs and hand-off SDCs of each level, and
the top's pin map), runs the whole sign-off of the partition and then of the
top, and then the grid current, floorplan and delay stage checks. It takes
about 95 minutes on 8 threads. `make signoff SIGNOFF_OPTIONS=--record`
also records both runs.

`make release` is the release run: `make signoff` with the sign-off's
`--release` at both levels. It changes three things from the ordinary run.
No item may be open, so a row in `signoff/pending` fails the run instead of
leaving it SIGNOFF OPEN. It cannot record, so its figures are held to
`runs/signoff.csv` within 2%, which a run with `--record` must write first.
And at both levels, each of over 10,000 cells, drc runs the kit's main deck
without its extra rules. The ordinary run gives the partition the whole deck
(its configuration keeps the default), while the top's configuration leaves
the extra rules out of every run, because they take over an hour there.
`make echo_canceller-drc-whole-deck` runs the top's drc with them, in its
own output folder.

| run | partition's drc | top's drc |
| --- | --- | --- |
| `make signoff` (signoff-5, signoff-6) | main deck and extra rules | main deck |
| `make echo_canceller-drc-whole-deck` (top-drc-whole-deck) | not run | main deck and extra rules |
| `make release` | main deck | main deck |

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
