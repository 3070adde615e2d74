Runs
====

One line for each run that decided something. Setup is at the slow corner
(1.08 V, 125 C) with 0.25 ns uncertainty. Placement runs use ideal clocks,
and their hold figure is from before the clock tree. Routed runs and
sign-off runs use the built tree and extracted wires, with hold at the fast
corner. Overflow is the global route's count of edges over capacity, and DRC
is the count of the kit's deck after routing. The rows run in the order of
the work, partition before top.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS, ns
     - TNS, ns
     - hold WNS, ns
     - overflow
     - DRC
     - area, um2
     - record
   * - trial-synthesis
     - partition
     - synthesis, ``TAPS`` 8, 12, 16
     - +0.19 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 628,717 (8 taps)
     - ``trial-synthesis.rst``
   * - partition-place-12
     - partition, 12 taps
     - placement and legalization
     - +0.627
     - 0
     - -0.523
     - 0 edges
     - not run
     - 847,411
     - ``partition-place.rst``
   * - partition-place-8
     - partition, 8 taps
     - placement and legalization
     - +0.661
     - 0
     - -0.521
     - 0 edges
     - not run
     - 714,352
     - ``partition-place.rst``
   * - top-place-8
     - top, 8-tap abstract
     - placement
     - +0.714
     - 0
     - -0.259 (fast)
     - 7 edges, 0.0% of the die over 100%
     - not run
     - die 2275.68 x 2642.22 um
     - ``top-place.rst``
   * - partition-route-1
     - partition, 8 taps
     - routed, GDS, whole sign-off
     - +1.313
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - 576,411 of cells
     - ``partition-signoff.rst``
   * - partition-signoff-2
     - partition, 8 taps
     - whole sign-off, recorded: SIGNOFF PASS
     - +1.313
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - 576,411 of cells
     - ``partition-signoff.rst``
   * - partition-signoff-3
     - partition, frozen, channel filter
     - whole sign-off in make signoff, recorded: SIGNOFF PASS
     - +1.193
     - 0
     - +0.075 (fast)
     - 0
     - 0
     - 701,953 of cells
     - ``partition-signoff.rst``
   * - top-route-1
     - top, routed partition views
     - routed, merged GDS, flat timing
     - +0.549
     - 0
     - +0.125 (fast)
     - 4 edges at global route
     - 0 (router)
     - die 2275.68 x 2642.22 um
     - ``top-route.rst``
   * - top-signoff-1
     - top
     - whole sign-off: structure, crossings, drc, lvs, levels failed
     - +0.452 (sign-off)
     - 0
     - +0.118
     - 0
     - 4,096 (metal1_pin_Offgrid)
     - 
     - ``top-signoff.rst``
   * - top-signoff-2
     - top
     - drc, lvs and levels only, partition signed off in the same build
     - not run
     - not run
     - not run
     - 0
     - 0
     - 
     - ``top-signoff.rst``
   * - signoff-3
     - both levels, frozen
     - make signoff to GDS, flat timing, scan and four-state checks, hand-off
     - +0.771 (flat)
     - 0
     - +0.119 (flat, fast)
     - 0
     - 0
     - 
     - ``top-signoff.rst``
   * - top-signoff-3
     - top, frozen
     - whole sign-off in make signoff: crossings failed
     - +0.567
     - 0
     - +0.105 (fast)
     - 0
     - 0
     - 288,090 of cells
     - ``top-signoff.rst``
   * - top-signoff-4
     - top, frozen
     - whole sign-off, recorded: SIGNOFF PASS
     - +0.567
     - 0
     - +0.105 (fast)
     - 0
     - 0
     - 288,090 of cells
     - ``top-signoff.rst``
   * - signoff-5
     - both levels, frozen
     - make signoff from a clean checkout, recorded: SIGNOFF PASS at both levels
     - +0.567 (top), +1.193 (partition)
     - 0
     - +0.105 (top), +0.075 (partition)
     - 0
     - 0
     - 
     - ``top-signoff.rst``
   * - peak-mutants
     - top, frozen
     - lock, design, bench, coverage, mutants after the estimator_move change
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - ``doc/verification.rst``, Results
   * - step-recovery
     - partition model
     - step recovery at each mu_shift, bit-exact model
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - ``filter-review.rst``
   * - filter-review-mutants
     - top, RTL copies
     - bench runs of two channel filter faults
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - ``filter-review.rst``
   * - filter-review-bench
     - partition, frozen
     - bench of the sign-off after the full_scale_tone case
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - ``filter-review.rst``
   * - function-1
     - top
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - ``function.rst``
   * - loop-limit
     - top, frozen
     - bench on the RTL with the ``loop_limit`` case, all 12 runs passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - ``doc/verification.rst``, Results
   * - boundary-1
     - both levels, routed
     - boundary paths of the four instances on the views and flat, slow and fast, func and shift
     - +3.712 (boundary, flat)
     - 0
     - +0.223 (boundary, fast, flat)
     - not run
     - not run
     - 
     - ``boundary-timing.rst``
   * - suppression
     - top, frozen
     - model tests, ``loop_limit`` in the simulator and the sign-off's bench
       with the settled echo suppression, 17.62 dB against 14 dB
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - ``doc/verification.rst``, Echo suppression
   * - handoff-sdc-1
     - both levels
     - hand-off SDCs of both modes, every port timed against the project's SDC
     - +0.466 (top's ports, hand-off SDC)
     - 0
     - +0.078 (partition's ports, fast)
     - not run
     - not run
     - 
     - ``handoff-sdc.rst``
   * - signoff-6
     - both levels, corner-true views
     - make signoff, recorded: SIGNOFF PASS at both levels, own checks pass
     - +0.437 (top), +1.193 (partition)
     - 0
     - +0.111 (top), +0.075 (partition)
     - 0
     - 0
     - 
     - ``signoff-6.rst``
   * - flat-timing-6
     - both levels, corner-true views
     - flat timing of run signoff-6, slow and fast, func and shift
     - +0.429 (flat)
     - 0
     - +0.099 (flat, fast)
     - not run
     - not run
     - 
     - ``flat-timing.rst``
   * - top-drc-whole-deck
     - top, corner-true views
     - the top's drc with the kit's extra rules, 862 rules in 65 minutes
     - not run
     - not run
     - not run
     - not run
     - 0
     - 
     - ``signoff-6.rst``
   * - worst-paths
     - both levels, read from run signoff-6, the record run of commit c7f59c9
     - worst setup and hold path of each level, mode and corner from the sign-off's reports, split into its terms
     - +0.4375 (top), +1.1932 (partition)
     - 0
     - +0.1106 (top), +0.0750 (partition)
     - not run
     - not run
     - 
     - ``worst-paths.rst``
   * - release-1
     - both levels, commit 5c9329d, fresh clone
     - make release: SIGNOFF PASS at both levels under the release bars, own checks pass; the top synthesized against a black box
     - +0.442 (top), +1.193 (partition)
     - 0
     - +0.115 (top), +0.075 (partition)
     - 0
     - 0
     - 
     - ``release-1.rst``
   * - release-2
     - both levels, commit d94bdb8, fresh clone
     - make release, release 1.0: SIGNOFF PASS at both levels under the release bars, own checks pass, figures equal to the record
     - +0.437 (top), +1.193 (partition)
     - 0
     - +0.111 (top), +0.075 (partition)
     - 0
     - 0
     - 
     - ``release-2.rst``
   * - worst-paths-release
     - both levels, read from run release-2
     - make worst-paths on the release run's reports: the same tables as run worst-paths
     - +0.4375 (top), +1.1932 (partition)
     - 0
     - +0.1106 (top), +0.0750 (partition)
     - not run
     - not run
     - 
     - ``worst-paths.rst``
   * - flat-extraction-1
     - both levels, layout of release-2
     - flat timing, slow and fast func, on the sign-off's own extractions in place of the flow's
     - +0.518 (flat)
     - 0
     - +0.100 (flat, fast)
     - not run
     - not run
     - 
     - ``flat-timing.rst``
   * - step-settled
     - top, RTL
     - design and bench of the sign-off with step recovery against the level settled after each step:
       bench_step_recovery_samples 0, delay_step run 3.8 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - ``doc/verification.rst``
   * - eco-1
     - release 1.1's top, change on release 1.0's routed top
     - change list against the synthesis, placed and routed; sign-off --only
     - +0.434
     - 0
     - +0.111
     - 0
     - 0
     - 
     - ``eco-layout.rst``
   * - eco-2
     - release 1.1's top
     - change list against the routed netlist, one fanout buffer; sign-off --only: equiv, frozen, electrical pass
     - +0.429
     - 0
     - +0.111
     - 0
     - 0
     - 
     - ``eco-layout.rst``
   * - signoff-7
     - both levels and release 1.1's top, commits 9ba99ec and afb6fd9
     - make signoff --record in two parts: SIGNOFF PASS at all three, own checks pass, release 1.1's figures recorded
     - +0.429 (1.1), +0.437 (top), +1.193 (partition)
     - 0
     - +0.111 (1.1), +0.111 (top), +0.075 (partition)
     - 0
     - 0
     - 
     - ``signoff-7.rst``
   * - release-3
     - both levels and release 1.1's top, commit 709c0c2, fresh clone
     - make release, release 1.1: SIGNOFF PASS at all three under the release bars, frozen check and own checks pass
     - +0.429 (1.1), +0.437 (top), +1.193 (partition)
     - 0
     - +0.111 (1.1), +0.111 (top), +0.075 (partition)
     - 0
     - 0
     - 
     - ``release-3.rst``
   * - power-analysis
     - both levels, read from run release-3 (release 1.0's top)
     - make power-breakdown: power by unit and class, gate duties, ungated flip-flops, SRAM accesses, and candidate measures
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - ``power-analysis.rst``, tables in ``power-breakdown-release-3.rst``
   * - pr-buf2
     - partition, release RTL
     - routed; power 26.15 mW with the tree of sg13g2_buf_2 (trials pr-buf24, pr-buf124 and pr-recover beside it)
     - +1.046
     - 0
     - +0.104
     - 0
     - not run
     - 725,955
     - ``power-recovery.rst``
   * - pr-final
     - partition, release 1.2 RTL
     - routed; power 24.87 mW with every kept measure
     - +0.992 (sign-off +1.078)
     - 0
     - +0.088 (sign-off +0.084)
     - 0
     - not run
     - 730,564
     - ``power-recovery.rst``
   * - top-power-1.1
     - top, release 1.1 RTL, release 1.0 flow
     - routed; own power 16.25 mW; setup missed
     - -0.516
     - -0.516
     - +0.116
     - 30 tracks
     - not run
     - 
     - ``power-recovery.rst``
   * - top-final
     - top, release 1.2 RTL and flow
     - routed with the repair on routed wires; own power 14.77 mW
     - +0.107 (sign-off +0.118)
     - 0
     - +0.151 (sign-off +0.142)
     - 2 tracks
     - not run
     - 
     - ``power-recovery.rst``
   * - top-closure-1.2
     - top, RTL of cbd7b73, tree of ``sg13g2_buf_2``
     - routed and extracted, with the repair on the routed wires; flat timing
     - +0.490
     - 0
     - +0.150 (fast)
     - 0
     - not run
     - 
     - ``top-closure-1.2.rst``
   * - signoff-8
     - both levels, commit 57c6bfe
     - make signoff --record: SIGNOFF PASS at both levels, own checks pass, release 1.2 recorded
     - +0.309 (top), +1.078 (partition)
     - 0
     - +0.115 (top), +0.084 (partition)
     - 0
     - 0
     - 
     - ``signoff-8.rst``
   * - release-4
     - both levels, commit 3ec2a18, fresh clone
     - make release, release 1.2: SIGNOFF PASS at both levels under the release bars, own checks pass
     - +0.309 (top), +1.078 (partition)
     - 0
     - +0.115 (top), +0.084 (partition)
     - 0
     - 0
     - 
     - ``release-4.rst``
   * - unloaded-cells
     - partition, release 1.2's synthesis, unused logic removed after global placement
     - routed; the sign-off's slack and electrical checks alone
     - +1.272
     - 0
     - +0.114 (fast)
     - 0
     - not run
     - 
     - ``unloaded-cells.rst``
   * - top-reset-1.3
     - top, commit c07876d, placed and kept core reset tree
     - routed and extracted, with the repair on the routed wires; sign-off slack, clocks and electrical; flat timing
     - +0.371 (sign-off +0.205, flat +0.372)
     - 0
     - +0.145 (sign-off +0.135)
     - 0
     - not run
     - 
     - ``top-reset-1.3.rst``
   * - estimator-blocks
     - top, commits 5c4383f and 0eed359, release 1.2's partition views
     - routed and extracted; the sign-off's power check alone
     - +0.001 (flow log, scan_en timed); +0.72 with scan_en held
     - 0
     - +0.150 (fast, flow log)
     - 0
     - not run
     - 
     - ``estimator-blocks.rst``
   * - signoff-9
     - both levels, commit 0df7fbc, ``make signoff --record``
     - signed off, SIGNOFF PASS at both levels
     - partition +1.272, top +0.384, flat +0.555
     - 0
     - partition +0.114, top +0.138, flat +0.110
     - 0
     - 0
     - partition 702,311, top 351,502 (cells)
     - ``signoff-9.rst``
   * - release-5
     - both levels, commit cf5b384, ``make release`` in a fresh clone
     - signed off under the release bars, SIGNOFF PASS at both levels
     - partition +1.272, top +0.384, flat +0.555
     - 0
     - partition +0.114, top +0.138, flat +0.110
     - 0
     - 0
     - equal to signoff-9
     - ``release-5.rst``
   * - handoff-sdc-2
     - both levels, commit 4d3f6aa, release 1.3's routed layouts
     - hand-off SDCs of both modes written again with the arrivals measured in OpenSTA, every port timed against
       the project's SDC, kinder by 1 ps at most
     - +0.377 (top's ports, hand-off SDC)
     - 0
     - +0.139 (partition's ports, fast)
     - not run
     - not run
     - 
     - ``handoff-sdc.rst``
   * - spare-cells
     - both levels, release 1.3's design with the planned spare cells
     - partition routed with its views, top routed to GDS; the sign-off's equiv, rtl, structure and slack, and the partition's power
     - partition +0.843, top +0.185
     - 0
     - partition +0.107, top +0.139
     - 0
     - not run
     - partition 706,130 (cells)
     - ``spare-cells.rst``
   * - spare-cells-tied
     - both levels, spare flip-flops with their clock pins tied low and outside the chains
     - partition routed with its views, top routed to GDS; the sign-off's slack, clocks, constrained, structure, equiv and rtl, and the partition's power
     - partition +0.878, top +0.140
     - 0
     - partition +0.104, top +0.140
     - not read
     - not run
     - partition 707,130 (cells)
     - ``spare-cells.rst``
   * - spare-cells-late
     - both levels, tied spare flip-flops, groups added after global placement
     - as spare-cells-tied, with both levels' power and crossings
     - partition +1.253, top +0.516
     - 0
     - partition +0.103, top +0.128
     - not read
     - not run
     - partition 710,269 (cells)
     - ``spare-cells.rst``
   * - signoff-10
     - both levels, commit e5a43b9, ``make signoff --record``, spare cells in both levels
     - signed off, SIGNOFF PASS at both levels
     - partition +1.253, top +0.516, flat +0.498
     - 0
     - partition +0.103, top +0.128, flat +0.116
     - 0
     - 0
     - partition 710,269, top 352,884 (cells)
     - ``signoff-10.rst``
   * - release-6
     - both levels, commit b9e1ff1, ``make release`` in a fresh clone
     - signed off under the release bars, SIGNOFF PASS at both levels
     - partition +1.253, top +0.516, flat +0.498
     - 0
     - partition +0.103, top +0.128, flat +0.116
     - 0
     - 0
     - equal to signoff-10
     - ``release-6.rst``
   * - top-drc-whole-deck-2
     - top, signoff-10's layout (same DEF and shapes as release-6)
     - the top's drc with the kit's extra rules, 862 rules in 58 minutes, 9 threads, alone but for a 7-minute one-thread trial
     - not run
     - not run
     - not run
     - not run
     - 0
     - 
     - ``release-6.rst``
   * - partition-clock-tree
     - partition, placed databases of releases 1.3 and 1.4 with one change each
     - the clock tree stage alone, 4 threads: 1,204 to 1,455 clock buffers, following the registers' places and not the spare cells
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - ``partition-clock-tree.rst``
   * - metal-eco-trial
     - top, release 1.4's routed database with two spare inverters in series on one net
     - metal-only change routed on 4 nets; sign-off --only: frozen, equiv, rtl, structure, drc, lvs, antenna, slack pass
     - +0.516
     - 0
     - +0.128
     - not run
     - 0
     - 
     - ``metal-eco-trial.rst``
   * - bridge-reset
     - top, the register bridge with each side on its own domain's reset; the reset skew bench on both bridges
     - release 1.4's bridge repeats a write at 3 of 847 ring resets with a clear 30 ps late; the new bridge at none, and passes every skewed configuration
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - ``bridge-reset.rst``
   * - signoff-11
     - both levels, commit 0624807, ``make signoff --record``, the new bridge in a new layout of the top
     - signed off, SIGNOFF PASS at both levels; partition equal to release 1.4's
     - partition +1.253, top +0.238, flat +0.531
     - 0
     - partition +0.103, top +0.143, flat +0.097
     - 0
     - 0
     - partition 710,269, top 349,359 (cells)
     - ``signoff-11.rst``
   * - release-7
     - both levels, commit 648ee3e, ``make release`` in a fresh clone
     - signed off under the release bars, SIGNOFF PASS at both levels
     - partition +1.253, top +0.238, flat +0.531
     - 0
     - partition +0.103, top +0.143, flat +0.097
     - 0
     - 0
     - equal to signoff-11
     - ``release-7.rst``
   * - top-drc-whole-deck-3
     - top, signoff-11's layout (same DEF as release-7)
     - the top's drc with the kit's extra rules, 862 rules in 32 minutes, 6 threads, beside release-7
     - not run
     - not run
     - not run
     - not run
     - 0
     - 
     - ``release-7.rst``
   * - candidate-replace
     - top, the ``candidate_replace`` case after ``resets``; the RTL and a scratch copy without the ``candidate_base`` assignment
     - the RTL passes, the copy fails on 1,356 words and 6 reads; function check and gate-level check pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - ``candidate-replace.rst``
