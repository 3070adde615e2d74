Power recovery of release 1.2
=============================

Each measure of the power plan (specification, Power) was judged on a whole
layout of the partition, from synthesis through routing in about three
minutes, with the sign-off's own power check (``signoff run --only power``
on a copy of the partition's configuration that points at the trial's DEF).
That check extracts the routed wires and simulates the routed netlist on the
``workload`` case at the typical corner, so its figure takes in what the
placement and the clock tree did to each measure. A placed or clock-tree
database alone has no routed wires for it to extract, so no figure was taken
before routing. Every trial kept the release's floorplan, pins, SRAM
placement and flow settings unless the table says otherwise.

The slack columns are the layout's own timing at the slow corner (setup) and
the fast corner (hold) on its extracted wires. They read higher than the
sign-off, which counts the port budgets its own way: for the release the
partition's layout gave +0.119 ns of hold where the sign-off gave +0.075 ns.

Partition
---------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - clock tree, mW (buffers)
     - gates, mW (gates)
     - flip-flops, mW
     - other logic, mW
     - total, mW
     - setup, hold, ns
     - cells (area)
   * - release-3
     - release 1.0's partition, as signed off
     - 4.71 (1,121)
     - 0.38 (122)
     - 12.39
     - 9.76
     - 27.90
     - +1.193, +0.075 (sign-off)
     - 35,125 (725,955 um2)
   * - pr-buf24
     - clock buffers limited to sg13g2_buf_2 and sg13g2_buf_4
     - 3.57 (1,332)
     - 0.36
     - 12.38
     - 9.80
     - 26.77
     - +0.850, +0.100
     - 35,125
   * - pr-buf124
     - sg13g2_buf_1, sg13g2_buf_2 and sg13g2_buf_4
     - 3.57 (1,467)
     - 0.37
     - 12.36
     - 9.75
     - 26.71
     - +1.174, +0.068
     - 35,125
   * - pr-buf2
     - sg13g2_buf_2 alone (kept)
     - 3.01 (1,230)
     - 0.38
     - 12.33
     - 9.76
     - 26.15
     - +1.046, +0.104
     - 35,125
   * - pr-recover
     - stock tree, cells downsized after the tree's repair (``repair_timing -recover_power 100``)
     - 4.72 (1,121)
     - 0.38
     - 12.39
     - 9.77
     - 27.91
     - +0.728, +0.069
     - 35,125
   * - pr-gates
     - pr-buf2 with the held operand selects and the gates on rarely loading flip-flops
     - 2.94 (1,211)
     - 0.38 (125)
     - 12.15
     - 9.63
     - 25.76
     - +0.981, +0.104
     - 34,996 (725,126 um2)
   * - pr-sum
     - pr-gates with the running window power, first form
     - 3.05 (1,426)
     - 0.37 (127)
     - 11.65
     - 9.47
     - 25.19
     - +0.972, +0.103
     - 35,944 (736,044 um2, 53.00%)
   * - pr-sum-drop
     - pr-gates, running window power and the drop marked in cycle 1
     - 3.03 (1,418)
     - 0.37 (128)
     - 11.64
     - 9.52
     - 25.22
     - +1.059, +0.103
     - 35,506 (732,308 um2, 52.73%)
   * - pr-final
     - pr-sum-drop with the running sum carried in a lane's tree row (release 1.2's RTL)
     - 2.79 (1,209)
     - 0.39 (128)
     - 11.62
     - 9.41
     - 24.87
     - +0.992, +0.088
     - 35,311 (730,564 um2, 52.61%)

The SRAMs drew 0.66 mW in every run, and leakage is under 0.01 mW.

The stock tree built 417 of its 1,121 buffers from sizes 8 and 16, which drew
3.28 of its 4.71 mW. With sg13g2_buf_2 alone the tree takes 109 more
buffers and 0.4 ns more insertion delay, but each buffer's own switching
falls with its size, and the tree drew 1.70 mW less. Allowing sg13g2_buf_1
as well gave more buffers and no gain. The clock-pin slew at the typical
corner is 89 ps against the sign-off's 150 ps.

Downsizing on the partition's setup slack resized 1,936 cells (1,696 down)
and saved nothing: the cells are mostly of the smallest size already, and
the few that shrink drive short wires. It cost 0.46 ns of setup and 35 ps of
hold, so it was not kept.

The held operand selects and the gates on rarely loading flip-flops saved
0.39 mW together, against 0.77 mW estimated. The first form of the running
window power saved another 0.57 mW, against 1.4 mW estimated, because six of
the eight Booth arrays still take the new previous sample in the first power
cycle (design review P5). It added 948 cells, which took the partition to
53.00% of its frozen core, the edge of the floorplan's tolerance of one point
around 52% (design review P2). Marking a delay step's dropped lanes in
cycle 1 and carrying the running sum in a lane's row of the adder tree
brought it back to 35,311 cells and 52.61%, and the tree's new shape also
drew 0.24 mW less in the clock tree.

Release 1.2's partition draws 24.87 mW on this layout, 3.03 mW (10.9%) below
release 1.0, against the goal of 23.6 mW.

Top
---

The top's own logic is the top's power less the four partitions, which the
sign-off counts at the figure of the partition's own run. The rows below give
the top's own part.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - clock tree, mW (buffers)
     - gates, mW (gates)
     - flip-flops, mW
     - other logic, mW
     - SRAMs, mW
     - own total, mW
   * - top-power-1.1
     - release 1.1's RTL laid out again from main with release 1.1's flow
     - 2.00 (170)
     - 0.14 (63)
     - 4.15
     - 1.86
     - 8.10
     - 16.25
   * - top-buf2
     - the same with the tree built from sg13g2_buf_2
     - 1.75 (786)
     - 0.14
     - 4.13
     - 1.46
     - 8.10
     - 15.58
   * - top-final
     - release 1.2's RTL and flow: the gates on rarely loading flip-flops, the
       sg13g2_buf_2 tree with a kept feed to each partition, and the repair
       on the routed wires
     - 1.61 (893)
     - 0.15 (68)
     - 3.19
     - 1.72
     - 8.10
     - 14.77

The clock-tree column counts the buffers that the tree builder names, so the
stock tree's 170 leave out the buffers that its repairs added on clock nets.
The gates took 0.96 mW off the top's flip-flops, most of it from the 72
settings and the four copies of the converter data. The estimator SRAMs make
exactly the accesses that the search needs (run ``power-analysis``) and drew
the same 8.10 mW in every run.
