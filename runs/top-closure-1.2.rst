Top closure for release 1.2
===========================

Run ``top-closure-1.2`` laid out the top of release 1.2's RTL (the realign change
folded in) with ``make echo_canceller-final THREADS=4 ECHO_CANCELLER_THREADS=4``,
first on the flow of commit cbd7b73 and then on each change below, and adopted
the clock tree of ``sg13g2_buf_2`` that the partition already uses. The
partition was rebuilt with 4 threads in the same build. The goals were slow
setup of at least +0.43 ns and fast hold of at least +0.11 ns in the routed
``report_corner.tcl`` logs, no slew or capacitance violation, no global-route
overflow before detailed routing, and a typical clock-pin slew of at most
140 ps at the flip-flops and macro clock pins.

Starting point
--------------

With 4 threads the flow of cbd7b73 did not give the figures that had been
reported for this RTL (-0.516 ns on ``sum_odd[23]`` to ``odd_imaginary[21]``,
slews up to 1.34 ns). That path had +4.958 ns here. The stock tree gave routed
slow setup +0.296 ns on ``scan_en`` to ``u_partition3``, fast hold +0.123 ns,
no slew violation, and 11 tracks of global-route overflow (81 after the
stage's repairs). With ``CTS_BUF_LIST = sg13g2_buf_2`` the routed top failed
at every ring-domain register::

    scan_en -> u_register_bridge.read_data[5] (ring_clk)   input external delay 4.110 at 7.942
    max_delay 8.470, library setup -0.342                  slack -0.453 ns, TNS -28.291 ns
    SRAM clock u_partition1/core_clk at 1.104 ns, slew 488.8 ps   (typical)

Cause
-----

The partitions' clock pins load 0.23 pF each. A tree of ``sg13g2_buf_2``
drives them with 480 ps of slew at the typical corner, over the sign-off's
150 ps, and reaches them 1.35 ns after the port at the slow corner against
0.69 ns for the stock tree. The top's registers are balanced 1.8 ns behind
the partitions' pins, by the latency in the partition's views, which its own
tree of ``sg13g2_buf_2`` raised by 0.46 ns. They came at 3.66 ns. The port
budgets count from that mean arrival, and the 8.47 ns bound from ``core_clk``
into the ring domain ignores clock latency but keeps the reference register's
arrival in an input delay. ``scan_en`` then arrived at 7.94 ns, 4.11 ns after
the reference register's 3.83 ns, which left 0.19 ns before the required time
for a path of 0.64 ns. The constraint is the release's, whose worst path
was the same one (+0.4375 ns), so the tree was changed, not the constraint.

The gap between the estimator SRAMs is a dead end for wires: both SRAMs' pins
face it and hardly any vertical route crosses an SRAM (one or two TopMetal1
tracks per gcell edge). The placer's wire model does not see this, and after placement 345 of
the 1,393 cells in the gap were repair buffers and about 120 were ring-node and
register-bridge logic. Their wires leave the gap at its ends, for example::

    load_slew4344 (1252, 1380) -> rebuffer3356 (1228, 1212)   192 um apart, routed 1789 um, slew 1.085 ns
    rebuffer3478 (1197, 1392) -> u_partition3/scan_en side    180 um apart, routed 813 um

``scan_en``'s pin is at the gap's height, so its repair buffers to
``u_partition1`` and ``u_partition3`` ran through the gap. The overflow that
was left lay on the gap's horizontal edges (28 tracks) and on edges of one or
two tracks over and beside the SRAMs, where the platform's 5% reserve takes a
whole track.

The tree is also balanced on wires estimated at the clock wire's 2.49 ohm/um.
The long feed wires to the partitions are routed on the upper layers
(0.68 ohm/um on Metal5), so after extraction the partitions' pins came 0.17
to 0.25 ns early against the registers, which costs ``scan_en``'s ends at the
partitions the same.

Fix
---

- 80ea352: ``clock_drivers.tcl`` feeds each partition's clock pin from an
  ``sg13g2_buf_16`` at the band's top centre, where the clock comes down the
  north channel, through an ``sg13g2_buf_16`` in the port fence next to the
  pin. Both are kept. ``cts.tcl`` puts one ``sg13g2_buf_2`` (0.14 ns at the
  slow corner) in front of each driver on the built tree. The pins see 72 ps,
  the registers come at 2.49 ns, and the partitions' pins sit 1.72 to 1.77 ns
  ahead of the registers' mean, against 1.74 ns of latency inside the
  partition.
- 4280692: ``pre_route.tcl`` keeps the global router's 5% reserve on Metal2
  alone. The router reported free tracks on every overflowing edge, the layers
  above are less than a fifth used, and detailed routing ends with no
  violation.
- cd44348 (``tools/``): the routed repair's hold step gets the layout tool's
  options to pad only the ends that miss its margin and to move no cells.
- 0d8790d: ``eco.tcl`` runs after detailed routing. It extracts, scales each
  corner as ``scripts/corner_spef.py`` does, repairs slew, hold to 0.15 ns and
  setup to 0.45 ns with the flip-flops' sizes kept, and routes the touched nets
  again, twice. In its session the outputs' hold budgets are 0.05 ns tighter,
  because it picks the reference register over both corners, and there the
  fast corner's output holds read up to 0.05 ns higher than in
  ``report_corner.tcl``.

The floorplan, the pins and the macro placement are unchanged. The pins of the
final layout equal those of the flow at cbd7b73 (the PINS sections of the DEFs
differ only in the names of two nets).

Runs
----

Slack in ns at the slow corner after the clock tree, global routing and
routing with extraction, hold at the fast corner on the routed top. Overflow is
the global route's tracks over capacity, then after its repairs. Slew is the
number of pins over the limit on the routed top. Clock-pin slew is the typical
corner's worst at the flip-flops, the partitions and the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - CTS
     - GRT
     - routed
     - hold
     - slew
     - clock cells
     - clock-pin slew, ps
   * - closure-0
     - flow of cbd7b73, stock tree
     - 11, 81
     - +0.358
     - +0.202
     - +0.296
     - +0.123
     - 0
     - 634 of 10 kinds
     - 84, 74, 36
   * - closure-1
     - ``CTS_BUF_LIST = sg13g2_buf_2``
     - 9, 6
     - -0.685
     - -0.124
     - -0.453
     - +0.087
     - 0
     - 739 ``buf_2``
     - 102, 481, 44
   * - closure-2
     - 1 with a kept ``buf_16`` at each partition's pin
     - 21, 72
     - -0.332
     - -0.501
     - -0.578
     - +0.118
     - 0
     - 720 + 4
     - 104, 72, 44
   * - closure-3
     - 2 with a feed at the band's top
     - 8, 62
     - +0.370
     - +0.640
     - +0.317
     - +0.086
     - 4
     - 722 + 8
     - 99, 72, 47
   * - closure-4
     - 3 with the gap's density capped at 50% in global placement
     - 25, 64
     - +0.261
     - +0.400
     - -0.088
     - +0.108
     - 0
     - 656 + 8
     - 103, 72, 74
   * - closure-5
     - 3 with ``SLEW_MARGIN`` 30
     - 8, 44
     - +0.219
     - +0.056
     - -0.190
     - +0.113
     - 4
     - 714 + 8
     - 92, 72, 37
   * - closure-6
     - 5 with kept ``scan_en`` branches round the SRAMs
     - 7, 7
     - +0.058
     - +0.051
     - -0.227
     - +0.089
     - 11
     - 638 + 8
     - 95, 72, 51
   * - closure-7
     - 3 with ``SETUP_SLACK_MARGIN`` 0.5 (92 pins moved)
     - 8, 37
     - +0.393
     - +0.601
     - +0.373
     - +0.121
     - 5
     - 639 + 8
     - 101, 72, 43
   * - closure-8
     - 7 with the delay behind the drivers
     - 5, 33
     - +0.458
     - +0.640
     - +0.399
     - +0.126
     - 0
     - 643 + 8
     - 95, 72, 39
   * - closure-9
     - 80ea352
     - 8, 43
     - +0.382
     - +0.776
     - +0.525
     - +0.096
     - 3
     - 726 + 8
     - 102, 72, 45
   * - closure-10
     - 4280692
     - 0, 0
     - +0.382
     - +0.555
     - +0.490
     - +0.085
     - 0
     - 726 + 8
     - 105, 72, 45
   * - closure-11
     - 10 with a setup aim of 0.5 at the tree and global routing
     - 0, 0
     - +0.512
     - +0.425
     - +0.470
     - +0.108
     - 2
     - 726 + 8
     - 102, 72, 57
   * - closure-12
     - 0d8790d
     - 0, 0
     - +0.382
     - +0.555
     - +0.490
     - +0.150
     - 0
     - 726 + 8
     - 105, 72, 45

The cap on the gap's density (closure-4) was set after pin placement and lifted
before repair, because the detailed placer took the partial blockage for a full
one and moved every cell out of the gap, up to 2 mm. The repairs then filled
the gap again (206 repair buffers, 160 slew buffers). The kept ``scan_en``
branches (closure-6) left the repair unable to mend that net, and
``SETUP_SLACK_MARGIN`` also drives the floorplan's sizing, whose netlist decides
where the pins go, so closure-7 and closure-8 moved 92 pins. Aimed at the tree
and the global route alone (closure-11) it gained nothing after routing. More
global-route iterations (100) left the overflow as it was.

The routed repair was first tried on closure-11's layout. One pass with a hold
aim of 0.13 ns ended at +0.108 ns in ``report_corner.tcl``, because of the
reference register. Allowed to resize flip-flops, it grew
``u_ring_node.stage_data[3]`` and put it down again in the gap, and its clock
wire took the flip-flops' typical clock-pin slew to 123 to 146 ps. A hold aim of
0.2 ns took 1,819 buffers. On closure-10's layout a setup aim of 0.5 ns took
450 buffers for +0.07 ns, so the aim is 0.45 ns.

Final layout
------------

Two runs of ``make echo_canceller-final`` on 0d8790d gave the same DEF::

    report_corner.tcl: slow: setup worst slack 0.490 ns, TNS 0.000 ns; hold worst slack 0.320 ns
    report_corner.tcl: fast: setup worst slack 2.125 ns, TNS 0.000 ns; hold worst slack 0.150 ns
    report_corner.tcl: typical: clock-pin slew at the flip-flops 105.3 ps at most, 64.9 ps on average
    report_corner.tcl: typical: SRAM clock u_partition1/core_clk at 0.462 ns, slew 71.9 ps
    report_corner.tcl: typical: SRAM clock u_estimator.u_correlator.u_memory_even.u_macro/A_CLK at 1.113 ns, slew 44.6 ps
    eco.tcl: pass 2: 0 slew and capacitance violations

Detailed routing ended with no violation. The worst setup ends are ``scan_en``
at ``u_partition1`` and ``u_partition3``.
The global route's final report counts no overflow, and no repair after it
reports an edge over capacity. No slew, capacitance or fanout violation is left
at any corner. Flat timing of both levels (``make echo_canceller-flat-timing``)
gave setup +0.490 ns at the slow corner and hold +0.114 ns at the fast corner
in func mode, and +16.965 ns and +0.114 ns in shift mode. The tree holds 722
``sg13g2_buf_2``, the four delay buffers and eight ``sg13g2_buf_16``. With the
timer's default activity at the typical corner its group drew 3.06 mW against
3.60 mW for the stock tree of closure-0 (the whole top 25.18 mW against
25.36 mW).

Not checked
-----------

- No sign-off was run, not even ``--only slack,clocks,electrical``. Power was
  not taken on the workload's activity, and DRC, LVS, equivalence of the
  repaired netlist and the scan flush were not run.
- Only 4 threads were run. Each stage's result depends on the thread count,
  so a build with 6 or 8 threads has to be judged again.
- The pins are not held by the flow. The IO placer places them from each
  netlist's placement, and 98 of the 137 signal pins of the flow at cbd7b73,
  and of this layout, differ from the pin map of release 1.1's hand-off. Keeping
  them for integration needs the pins placed from that map.
- The setup margin is 0.06 ns, on ``scan_en``'s ends at the east partitions.

These runs laid out the RTL of commit cbd7b73, before the clock gates, the
held operand selects and the running window power of release 1.2 were
merged, and placed the pins afresh from each netlist. Release 1.2's top keeps
every pin where release 1.0 put it (``flow/echo_canceller/pins.csv``) and
aims the routed repair's setup at 0.5 ns. Its figures are those of the
sign-off run.
