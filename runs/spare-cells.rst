Spare cells
===========

Both levels were laid out with the spare cells that the specification plans
(Spare cells): 28 groups of 15 cells in the partition and 14 in the top. The
partition was built to its routed views with ``make carrier_canceller-views
THREADS=4`` in 2 minutes, and the top to its final GDS on those views with
``make echo_canceller-final THREADS=4 ECHO_CANCELLER_THREADS=4`` in 3
minutes. The RTL, constraints and flow settings are release 1.3's apart from
the spares.

Netlists
--------

The spare step adds the groups to the synthesized netlist, and the layout
and the sign-off read the result as before.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - with the spares
     - spare cell area, um2
   * - partition
     - 35,311
     - 35,731
     - 4,725 (0.82% of the synthesized cells)
   * - top
     - 12,126
     - 12,336
     - 2,362

The area counts the flip-flop before the scan swap, where the specification's
5,131 and 2,566 um2 count its scan twin. The top synthesized to 12,126 cells
on the new partition views, against 12,058 on release 1.3's.

Every spare cell reached the final DEF of its level: 420 in the partition and
210 in the top, 15 in each group, as ``make floorplan-check`` and
``check_floorplan.py`` on both final DEFs report. The floorplan's tie repair
added 209 low and 85 high ties, as in release 1.3, and left the spare ties
alone. The removal of unloaded cells took nothing at the floorplan and one
cell after global placement. In every partition database from the floorplan
on, the only cells without a load are the 280 spare gates (ten in each
group), and the placed check now fails any other.

Placement
---------

The partition's 20 grid groups stand 231 um apart in x and 243 um in y below
the SRAMs' keep-out, and the top's 8 in two rows 192 um apart along the band,
two west and two east of the SRAM stack in each row. The other groups stand
beside the registers that their entries name. After legalization each
group's cells lie within 22.5 um of its centre.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - nearest neighbour, um
     - spare cells on a blockage, fence or macro
   * - partition
     - 28
     - 14.3 to 232.8
     - 0
   * - top
     - 14
     - 13.8 to 289.5
     - 0

Results
-------

The release 1.3 column gives run signoff-9's sign-off figures and the flow's
figures of the same build. A control run took release 1.3's synthesized
netlist through the spare step with no groups, and its partition's final DEF
and netlist were release 1.3's byte for byte. The differences below therefore
come from the spares, not from the netlist's new writer.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - with the spares
   * - partition starting utilization
     - 52.62%
     - 52.96% (52% within a point)
   * - partition placed instances
     - 38,937
     - 39,228
   * - partition chains
     - 1,422, 1,422, 1,422, 1,420
     - 1,429, 1,429, 1,429, 1,427
   * - partition clock sinks, tree wire
     - 5,686, 139,007 um
     - 5,714, 140,307 um
   * - partition hold buffers after the tree
     - 911
     - 1,038
   * - partition routed setup (slow) and hold (fast), the flow's report
     - +1.163 ns, +0.104 ns
     - +0.756 ns, +0.103 ns
   * - partition sign-off slack (``--only slack``)
     - +1.272 ns, +0.114 ns
     - +0.843 ns, +0.107 ns
   * - partition setup of ``scan_en`` in the slow view
     - 1.12 ns
     - 1.50 ns
   * - partition power, ``workload``
     - 24.76 mW (clock 3.12 mW)
     - 25.06 mW (clock 3.40 mW), goal 25.3 mW
   * - partition final instances without fill
     - 41,207
     - 41,647
   * - top die
     - 2439.84 x 2804.76 um
     - unchanged
   * - top chains
     - 809, 809, 809, 808
     - 813, 813, 813, 810, chain 3 ending at ``u_register_bridge.hold_data[7]``
   * - top routed setup (slow) and hold (fast), the flow's report
     - +0.378 ns, +0.150 ns
     - +0.054 ns, +0.150 ns
   * - top sign-off slack (``--only slack``)
     - +0.384 ns, +0.138 ns
     - +0.185 ns, +0.139 ns

The partition's worst path is now the adder from ``u_core.tree_sum`` to
``u_core.total``, with 0.18 ns of clock skew against it. The top's is
``scan_en`` into ``u_partition3``, whose setup in the partition's slow view
rose by 0.38 ns. Inside the partition the latest ``scan_en`` end is the clock
gate ``u_core.u_slot_gate``, 2.7 ns inside the port budget, so the
partition's flow has no reason to shorten it. No spare is on that branch of
the ``scan_en`` tree. The spares moved the placement and the repairs, and
with them the tree.

The spare flip-flops are 28 clock sinks that no clock gate holds, so their
clock pins switch every cycle. The partition's workload power rose by
0.31 mW, 0.28 mW of it in the clock tree, against the specification's
leakage figure of 0.06 uW. The top's power was not measured. Four partitions
and the top's 14 flip-flops would add about 1.3 mW to release 1.3's
105.79 mW, within the block's goal of 108.3 mW.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff --only equiv,rtl,structure``, partition on its placed DEF
     - structure 6 of 6, equiv 6 of 6 (5,714 registers), rtl 7 of 7 (258 of
       17,444 compare points on random runs), 6 minutes
   * - ``signoff --only equiv,rtl,structure``, top on its final DEF
     - structure 7 of 7, equiv 6 of 6, rtl 7 of 7 (16 of 10,469 compare points
       on random runs), 84 s
   * - ``carrier_canceller-equivalence``, ``carrier_canceller-equivalence-placed``
     - equivalent, 43 s and 42 s
   * - ``floorplan-check``, and ``check_floorplan.py`` on both final DEFs
     - 16, 16 and 31 passed, none failed
   * - ``spares-check-bad``, ``floorplan-check-bad``, ``placed-check-bad``
     - each fails its bad input for the reason it names
   * - ``floorplan-measure``, ``delay-path-check``
     - pass
   * - ``scan-shift-check``, ``control-x-check``
     - 25 and 3 passed, every chain flushed bit for bit

The structure check found no constant output, so no sign-off entry was added
for the spares. The placed check's spare items were seen to fail once by
hand, on a placed database with one spare removed, one moved onto the SRAMs'
keep-out, one no longer dont_touch and a new buffer on a spare tie net. CI
does not run that case.

Not run: the whole sign-off of either level (drc, lvs, antennas, grid, drop,
electrical, crossings and the rest), the top's power, flat timing and the
hand-off views.

Tied flip-flops and groups added after placement
================================================

Two more layouts of both levels followed, with the commands above and the
sign-off's ``--only slack,clocks,constrained,structure,equiv,rtl -j 4``,
``--only power`` and ``--only crossings``, out of the build folder.

- Run spare-cells-tied: each spare flip-flop has ``CLK`` and ``D`` on a low
  tie of its group and ``RESET_B`` on the high tie, stays a plain
  ``sg13g2_dfrbpq_1`` and is left out of the scan swap and the chains. The
  21 tied inputs take 7 loads on each low tie. The spares are still in the
  netlist that the layout starts from.
- Run spare-cells-late: the same tie, and the layout starts from the
  synthesized netlist without spares. ``place_spares.tcl`` adds the same
  groups after global placement, with the procedure that writes the
  sign-off's netlist, so that the placer sees release 1.3's netlist.

The tie gave the clock tree back its 5,688 sinks and the chains their
release 1.3 lengths (1,422, 1,422, 1,422 and 1,420 in the partition; 809,
809, 809 and 808 at the top, chain 3 ending at
``u_register_bridge.hold_data[7]``), but not the setup slack. The
partition's worst path became ``scan_en`` into the scan enable of
``u_core.lanes[0].u_lane.u_multiplier.result[21]`` (+0.878 ns), whose input
buffer the hold repair had made a delay cell:

.. code-block:: text

     1   23.9243    0.1608    0.3228    6.3352 ^ input822/X (sg13g2_dlygate4sd1_1)
       ... 14 inverters and buffers of the scan_en tree
                    0.1850    0.0031    8.7193 ^ u_core.lanes[0].u_lane.u_multiplier.result[21]$_DFF_PP0_/SCE (sg13g2_sdfrbpq_2)
                                        0.8781   slack (MET)

The spares did not crowd the critical logic. In legalization, cells within
15 um of a group moved 4.3 um on average against 3.8 um elsewhere. The
global placement, however, put every register elsewhere: a median of 219 um
from its release 1.3 place in run spare-cells and 466 um in run
spare-cells-tied, so each run timed a new layout. With the groups added
after global placement the registers lie a median of 2.4 um from their
release 1.3 places, and the partition's worst path is a lane multiplier
again (``u_core.addend_accumulate`` to
``u_core.lanes[4].u_lane.u_multiplier.result[31]``, +1.253 ns). The
top's netlist changes with the partition's views in every run, so its
placement moved in all three (medians of 63 to 79 um).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - clocked, in chains (spare-cells)
     - tied (spare-cells-tied)
     - tied, added late (spare-cells-late)
   * - partition sign-off setup, hold
     - +1.272, +0.114 ns
     - +0.843, +0.107 ns
     - +0.878, +0.104 ns
     - +1.253, +0.103 ns
   * - partition routed setup (slow), hold (fast), flow's report
     - +1.163, +0.104 ns
     - +0.756, +0.103 ns
     - +0.824, +0.131 ns
     - +1.170, +0.114 ns
   * - partition ``scan_en`` setup in the slow view, rise and fall
     - 1.12, 1.10 ns
     - 1.50, 1.54 ns
     - 1.49, 1.32 ns
     - 1.07, 1.06 ns
   * - partition clock tree sinks, buffers, wire
     - 5,688, 1,204, 139,007 um
     - 5,716, 1,414, 140,307 um
     - 5,688, 1,222, 136,902 um
     - 5,688, 1,455, 140,865 um
   * - partition hold buffers after the tree
     - 911
     - 1,038
     - 860
     - 917
   * - partition power (clock tree and gates)
     - 24.76 mW (3.12)
     - 25.06 mW (3.40)
     - 24.94 mW (3.23)
     - 25.09 mW (3.34)
   * - partition placed instances, routed cell area
     - 38,937, 702,311 um2
     - 39,228, 706,130 um2
     - 39,228, 707,130 um2
     - 39,357, 710,269 um2
   * - partition starting utilization, netlist with the spares
     - 52.62%
     - 52.96%
     - 52.96%
     - 52.96%
   * - registers' median distance from release 1.3's places
     - 0
     - 219 um
     - 466 um
     - 2.4 um
   * - top sign-off setup, hold
     - +0.384, +0.138 ns
     - +0.185, +0.139 ns
     - +0.140, +0.140 ns
     - +0.516, +0.128 ns
   * - top worst setup path
     - ``scan_en`` to ``u_register_bridge.hold_data[7]``
     - ``scan_en`` into ``u_partition3``
     - ``scan_en`` into ``u_partition1``
     - ``scan_en`` to ``u_register_bridge.hold_data[1]``
   * - top routed setup (slow), hold (fast), flow's report
     - +0.378, +0.150 ns
     - +0.054, +0.150 ns
     - +0.033, +0.142 ns
     - +0.401, +0.150 ns
   * - top ``core_clk`` sinks, buffers, wire; hold buffers
     - 3,170, 838, 100,155 um; 841
     - 3,183, 878, 101,102 um; 843
     - 3,170, 809, 103,420 um; 874
     - 3,170, 888, 104,598 um; 854
   * - top's own power; block
     - 6.76 mW; 105.79 mW
     - not run
     - not run
     - 6.61 mW; 106.96 mW

The release 1.3 column is run signoff-9 and the flow's figures of release
1.3's build. The block figure of run spare-cells-late is the top's own
6.608 mW from its sign-off plus four times the partition's 25.087 mW,
because the top's power run took the partition's power from its views
alone (the check's note says so) when no whole partition sign-off stood
beside it.

Run spare-cells-late stays below release 1.3 by 19 ps of partition setup,
11 ps of partition hold and 10 ps of top hold, and its partition draws
0.33 mW more. The partition's clock tree builder made 1,455 buffers at 8
levels for the same sinks, against 1,204 at 7, after the groups moved
their neighbours, and those give 0.21 mW. The partition's worst hold path
is ``u_core.out_valid`` to ``u_core.total[7]`` (+0.103 ns) and the top's
``u_converter_input.pin_data[18]`` to ``stage_data[18]`` (+0.128 ns), both
with the capture clock late. No further change was tried.

Checks of run spare-cells-late
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off, partition
     - structure 6 of 6, equiv 6 of 6, rtl 7 of 7 (257 of 17,444 compare
       points on random runs), slack 39 of 39,
       constrained 19 of 19, clocks 10 of 10, power 3 of 3, crossings 4 of 4
   * - sign-off, top
     - structure 7 of 7, equiv 6 of 6, rtl 7 of 7 (14 of 10,469 compare
       points on random runs), slack 45 of 45, constrained 19 of 19, clocks
       16 of 16, power 4 of 4, crossings 9 of 9
   * - ``carrier_canceller-equivalence``, ``carrier_canceller-equivalence-placed``
     - equivalent, 49 s and 45 s
   * - ``floorplan-check``, ``check_floorplan.py`` on the partition's final DEF
     - 17 and 17 passed, 616 tied spare pins on their group's ties
   * - ``check_floorplan.py`` on the top's final DEF
     - 31 passed, the chain item failed (3 of 4 chains traced)
   * - ``scan-shift-check``, ``control-x-check``
     - 25 and 3 passed, every chain flushed bit for bit, with 14 spare
       flip-flops in the top and 28 in the partition named outside the chains
   * - ``spares-check-bad``, ``scan-shift-check-bad``, ``floorplan-check-bad``, ``placed-check-bad``
     - each fails its bad input for the reason it names
   * - ``floorplan-measure``, ``delay-path-check``
     - pass

No sign-off check objected to the unclocked flip-flops. The constrained
check's only note names ``core_rst_n`` (and ``ring_rst_n`` at the top),
timed by ``set_max_delay`` alone, as in release 1.3. The crossing tables
hold no spare flip-flop, and no sign-off entry was added.

The top's floorplan check traces chain 3 through ``u_ring_reset.stage_last``,
whose output reaches the next cell's ``SCD``
(``u_register_bridge.hold_address[3]``) through 9 slew buffers of the ring
reset net, one more than the check follows. The scan shift simulation
flushes that chain bit for bit at 808 cells. The check was left as it is.

The placed check's new items were seen to fail once by hand, on run
spare-cells-tied's placed database with a flip-flop's clock pin moved to a
new net, a spare flip-flop moved to ``core_clk`` and a new plain flip-flop:
it named the unclocked pin, the spare's clock off its tie and the flip-flop
that is no scan cell, and counted the other 27 spare clock pins apart.

Not run: the rest of the sign-off at either level (drc, lvs, antennas, grid,
drop, electrical and the others), a whole partition sign-off for the top's
power, flat timing, the hand-off views and CI.
