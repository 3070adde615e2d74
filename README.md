# Uplink echo canceller

This is the top level of the uplink echo canceller of a DAS remote unit, in
IHP SG13G2 at 118 MHz. It removes the echo of the unit's own uplink from four
carriers of one antenna branch. The top, `echo_canceller`, feeds the wideband
converter stream to four identical hardened partitions, `carrier_canceller`,
which each mix one carrier to zero frequency, decimate it by 8 and cancel its
echo with an 8-tap complex normalized-LMS filter whose reference is the
partition's own output delayed in a 1,024-sample SRAM buffer. Between the
partitions, a delay estimator correlates the received carrier against a pilot
to find the loop delay and commands the bulk delay to all four partitions at
once. A framer interleave sends the cleaned carriers east, and a register
ring configures everything on its own clock.

![Routed top level: four partitions around the band with the estimator SRAMs](runs/top_routed.png)

The design is **not signed off**. The partition `carrier_canceller` is
routed and signs off (SIGNOFF PASS, run partition-signoff-2). The top level
is routed with positive setup and hold slack, and flat timing across both
levels passes. Its first whole sign-off (run top-signoff-1) failed on an
unlisted lockup latch and unlisted bridge crossings, both listed since, and
on LVS and the levels check, which need the partition's own sign-off in the
same build, and on 4,096 off-grid Metal1 pin markers in the merged GDS;
`signoff/pending` lists what is open.

## Targets and results

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| partition setup at the slow corner, placed | 8.47 ns, WNS no worse than -0.42 ns | WNS +0.661 ns | partition-place-8, 283f060 |
| partition setup at the slow corner, routed and extracted | 8.47 ns, 0.25 ns uncertainty, 5% OCV | slack +1.313 ns | partition-signoff-2, 9188965 |
| partition hold at the fast corner, routed and extracted | 0.05 ns uncertainty | slack +0.070 ns | partition-signoff-2, 9188965 |
| partition DRC, LVS, antennas | none | 0, clean, 0 | partition-signoff-2, 9188965 |
| partition static IR drop | 2.0% | 0.057% (VDD), 0.054% (VSS) | partition-signoff-2, 9188965 |
| top setup at the slow corner, placed | 8.47 ns, WNS no worse than -0.42 ns | WNS +0.714 ns | top-place-8, 283f060 |
| top setup at the slow corner, routed and extracted | 8.47 ns | slack +0.549 ns | top-route-1, c5bc116 |
| top hold at the fast corner, routed and extracted | 0.05 ns uncertainty | slack +0.125 ns | top-route-1, c5bc116 |
| flat timing across both levels | same targets | setup +0.552 ns, hold +0.084 ns, both modes | top-route-1, c5bc116 |
| framer output registers against the mean clock arrival | within 300 ps | -0.059 to -0.011 ns | top-route-1, c5bc116 |
| carrier throughput (`cycles_per_sample`) | at most 16 | 16.0 | function-1, 96fb201 |
| delay command latency (`delay_apply_cycles`) | at most 24 | 10, measured at slot resolution | function-1, 96fb201 |
| recovery after a one-sample delay step (`step_recovery_samples`) | at most 200 | 0 | function-1, 96fb201 |
| partition size | planned 18,000 cells | 30,016 cells with 8 taps (plan corrected) | trial-synthesis, 89f2b63 |
| top's own size | planned 15,000 cells | 10,457 cells | top-place-8, 283f060 |
| total as placed | planned 87,000 cells, 10 SRAMs | about 130,500 cells, 10 SRAMs | trial-synthesis |
| partition starting utilization | 52% | 52.4% (core 1099.20 x 1092.42 um) | partition-place-8 |
| plain channels | at most 40 um | 40.000 um | top-place-8 |
| scan chains | 4 per partition, 4 at the top | all 20 stitched and flushed bit for bit at the ports | top-route-1, scan-shift-1, c47356f |
| top static IR drop | 1.0% | not run | |
| bench coverage | 90% of lines and branches | 99.7% and 99.8% (partition), 99.5% and 99.4% (top) | partition-signoff-2, function-2 |
| mutants | 26 of 30 and 14 of 20 | top 30 and 20; partition 28 and 20, 2 survivors that no port shows | function-2, 55debda |

The runs are recorded in [runs/runs.rst](runs/runs.rst).

## Building and testing

The test command is:

    make ci

It runs the model's self-tests, checks that the committed test cases equal
the model's, runs the sign-off command's function checks (lock, design,
bench, coverage, mutants) on both levels, takes the partition through
placement, proves the placed netlist equal to the RTL, runs the early
sign-off of both levels, and runs the project's floorplan, scan and
placed-design checks, each also on a bad input. `.ci/run` installs what CI
needs and calls it. `make help` lists the other targets.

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
| `flow/` | floorplan, pins, power grid, scan, abstract and placed-design scripts |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | design descriptions for the sign-off command |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `runs/` | run table, run records and layout pictures |
