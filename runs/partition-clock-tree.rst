Partition clock tree of release 1.4
===================================

Release 1.4's partition has a clock tree of 1,455 buffers at eight levels,
against 1,204 at seven in release 1.3, for the same 5,688 sinks (5,686
flip-flops and the two SRAMs). Its mean arrival is 89 ps later, and the tree
draws 0.21 mW more (run signoff-10). Run partition-clock-tree found
the cause. The tree builder's result depends closely on where the flip-flops
and clock gates stand, and the spare groups moved nearly all of them by a
few microns. The spare cells themselves play no part in the tree.

Cause
-----

The two releases start the tree from the same netlist, constraints and tree
settings. Their synthesized netlists are identical, the partition's SDC has
the same hash in both tree keys, and the layout settings differ only in the
spare groups and the name of the netlist file. A dump of both placed
databases gives the same cells, masters, placement status, dont_touch flags
and net connections, scan chains included. The only differences are the
420 spare cells with their 112 tie nets and the places of the other cells.
The global placement logs differ only in run time, and the spare groups
join right after global placement. Legalization and the placement
improvement that follow then moved 36,346 of the 38,937 other cells, and
90% of the 5,814 clock sinks. The median move of a sink is 1.9 um more than
100 um away from any spare group and 3.8 um within 25 um of one.

The deeper tree is spread over the whole core. The 128 clock gates and the
ungated root make 129 domains. The extra buffers fall in 83 of them, 127
arrive later, and 45 of the 59 tiles of 150 um that hold leaf buffers have
more of them (12 as many, 2 fewer). For example, the 16 flip-flops of
``u_core.u_step_gate_im`` had two leaf buffers of 8 in release 1.3, and an
extra level with five leaf buffers of 3 in release 1.4, though they lie as
close together. The sinks are not more spread out. The median
distance to the first, third and seventh nearest sink is 8.0, 15.6 and
23.3 um in both releases.

.. list-table::
   :header-rows: 1

   * - figure, databases of the releases' tree stage
     - release 1.3
     - release 1.4
   * - buffers at tree levels 1 to 8
     - 7, 20, 27, 95, 362, 611, 82, 0
     - 6, 24, 34, 66, 237, 787, 208, 93
   * - clock gates at levels 2 to 6
     - 1, 29, 72, 26, 0
     - 1, 26, 40, 42, 19
   * - flip-flops at levels 4 to 8
     - 121, 1,455, 3,592, 518, 0
     - 0, 201, 3,979, 983, 523
   * - fanout of leaf buffers, 1 to 8 sinks
     - 16, 23, 46, 97, 163, 228, 131, 250
     - 19, 38, 98, 206, 246, 200, 171, 106

In both releases the tree builder aimed its leaves at a slew of 83.6 ps at
the clock pins, with 8 pins a leaf at most.

Experiments
-----------

Each experiment ran the partition's clock tree stage of the flow alone, with
4 threads, on a copy of a release's placed database with one change made by
an odb script. The timing figures are the slow corner's at the tree stage,
with wires estimated from the placement, as the stage's own report gives
them. The two releases' databases as they are gave exactly their released
trees with 4 threads. The latency range is the tree builder's own and
includes the SRAMs' clock pins. The flip-flop figures leave them out.

.. list-table::
   :header-rows: 1

   * - placed database
     - buffers (leaf)
     - levels
     - latency, ps
     - flip-flop mean arrival, skew, ns
   * - release 1.3
     - 1,204 (997)
     - 7
     - 1,000.7 to 1,950.6
     - 1.817, 0.271
   * - release 1.4
     - 1,455 (1,132)
     - 8
     - 1,203.9 to 1,996.0
     - 1.909, 0.208
   * - release 1.4, spare cells and tie nets removed
     - 1,455 (1,132)
     - 8
     - 1,242.6 to 2,018.1
     - 1.926, 0.195
   * - release 1.4, spares kept, other cells placed as in release 1.3
     - 1,204 (997)
     - 7
     - 1,005.3 to 1,956.6
     - 1.820, 0.273
   * - release 1.4 without spares, clock sinks placed as in release 1.3
     - 1,204 (997)
     - 7
     - 992.9 to 1,941.0
     - 1.814, 0.263
   * - release 1.4 without spares, other cells placed as in release 1.3
     - 1,455 (1,132)
     - 8
     - 1,245.6 to 2,011.1
     - 1.927, 0.211
   * - release 1.3, every sink one site to the right
     - 1,204 (997)
     - 7
     - 1,001.9 to 1,942.1
     - 1.820, 0.258
   * - release 1.4, every sink one site to the right
     - 1,455 (1,132)
     - 8
     - 1,248.0 to 2,015.6
     - 1.931, 0.210
   * - release 1.4 without spares, sinks of the core's west half as in 1.3
     - 1,223 (1,013)
     - 7
     - 1,102.5 to 1,939.7
     - 1.817, 0.256
   * - the same, east half
     - 1,255 (1,021)
     - 8
     - 1,116.8 to 1,996.3
     - 1.891, 0.251
   * - the same, south-west quarter
     - 1,283 (1,042)
     - 8
     - 1,168.0 to 2,015.7
     - 1.884, 0.272
   * - the same, north-west quarter
     - 1,210 (994)
     - 9
     - 1,149.6 to 2,085.9
     - 1.987, 0.218
   * - release 1.3, tree built without timing
     - 1,610 (1,204)
     - 9
     - 1,738.2 to 2,053.9
     - 1.931, 0.316
   * - release 1.4, tree built without timing
     - 1,636 (1,243)
     - 10
     - 1,920.5 to 2,151.2
     - 2.049, 0.231

Removing the spare cells and their ties leaves the tree as it was, so the
builder does not see the spares, their tie cells or the tied clock pins of
the spare flip-flops. Nor do the spares take the places where buffers would
go. The places of the 33,121 cells that are not clock sinks do not change
the tree either, so the density around the sinks is not the cause. The
places of the flip-flops and clock gates alone decide the buffer count and
the depth. One site's shift of every sink keeps both counts, so the result
does not hang on the sinks' absolute coordinates.

Mixing the two releases' sink places gives trees that lie between the two
releases or beyond them, and none of them follows the area restored. The
north-west quarter alone gives 1,210 buffers but nine levels and a mean
arrival of 1.987 ns, and the west half gives release 1.3's arrival. The
timing-driven tree is what spreads so far. Without timing both releases give
about 1,600 buffers, 26 apart. Release 1.3's tree sits at the low end of
this spread and release 1.4's at the high end.

Change
------

The spare groups can join in a hook after detailed placement
(``POST_DETAIL_PLACE_TCL``) instead of the one after global placement. Every
placed cell is then set to FIRM, the spare placement script
runs, ``detailed_placement`` legalizes the spare cells alone, and the other
cells are set back to PLACED. This was tried on release 1.3's placed
database with the groups of release 1.4. No other cell moved, the check of
the placement passed, and the groups' cells lie within 10.8 to 31.4 um of
their centres, against 11.1 um in release 1.4. The tree was release 1.3's,
with 1,204 buffers at seven levels, a mean arrival of 1.820 ns and a skew of
0.272 ns. The flow was not changed.

This change keeps each non-spare cell where it would be without the spares.
It does not narrow the builder's spread, and the next netlist change can
draw a deeper tree again. For the same netlist, the timing-driven runs
above gave from 1,204 to 1,455 buffers and mean arrivals from 1.814 to
1.987 ns. A change of that size between two layouts is therefore no sign of
a fault by itself.

Not checked
-----------

The change was not run through routing or sign-off, and the spare check of
the floorplan was not run on its layout. After the tree stage's own timing
repair, its worst setup slack was 1.056 ns against 1.237 ns on release
1.3's database, on the reset synchronizer's recovery path. This was not
followed further. No setting that would narrow the builder's spread was
tried, such as a limit on skew or on the span of a sink cluster. The tree's
power was not measured for any experiment.
