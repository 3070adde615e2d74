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
