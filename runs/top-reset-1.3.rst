Core reset tree for release 1.3
===============================

Run ``top-reset-1.3`` laid out the top of commit c07876d (release 1.2's RTL)
with ``make echo_canceller-final THREADS=4 ECHO_CANCELLER_THREADS=4``, first
on the flow as it stood and then with a placed core reset tree, each with the
partition rebuilt in the same build. Each layout was judged by
``signoff run signoff/echo_canceller.toml --only slack,clocks,electrical`` in
a folder of its own and by ``make echo_canceller-flat-timing``. The goals were
top setup of at least +0.429 ns at the slow corner, flat setup of at least
+0.427 ns and top hold of at least +0.115 ns at the fast corner.

Cause
-----

The flow as it stood gave a DEF equal, byte for byte, to release 1.2's
(run release-4), so release 1.2's sign-off reports describe it. They do not
show the core reset as the limit. Its worst recovery path, through eleven
buffers of the repairs, has 3.626 ns to spare. The top's setup figure is
scan_en's path to a ring-domain scan cell, and scan_en's paths to the eastern
partitions' pins follow within 6 ps. The flat figure is a path inside the
estimator's peak tracker::

    scan_en -> u_register_bridge.hold_data[7]/SCE (ring_clk)   reference 2.815 + 4.110, arrival 7.799   slack +0.3095
    scan_en -> u_partition3 (core_clk)                         arrival at the pin 7.647, pin clock 1.002  slack +0.3104
    u_core_reset.stage_last -> u_estimator.u_correlator.context_first/RESET_B   arrival 6.712         slack +3.6262
    flat: u_estimator.u_peak.even_imaginary[2] -> even_magnitude[23]                                   slack +0.358

The reset's recovery paths were the top's worst in release 1.1 (+0.4375 ns
to ``u_converter_input.wide_data[1]`` in release-3's reports), not in
release 1.2. Release 1.2's loss is on scan_en, whose budget counts from the
registers' mean clock arrival. With the trees of ``sg13g2_buf_2`` at both
levels, the reference register's clock came at 2.815 ns against 2.239 ns in
release 1.1. The bound between the clocks gives no credit for the capture
clock's latency at the ring-domain scan cells, so the whole rise is lost
there. At the partitions' pins the slack also follows how far each pin's
clock runs ahead of the mean, which moves by up to 0.2 ns from one
placement to the next.

Fix
---

The core reset's distribution no longer comes from the repairs.
``reset_tree.tcl`` runs after global placement, behind the scan swap. It takes
the 445 buffers that timing-driven placement put on the core reset root off
again, clusters the root's 2,608 loads (2,603 reset pins, the four
partitions' ``core_rst_n`` pins and one gate of the register bridge) into
330 groups of at most eight by place, each fence's loads apart, and builds
42 and then 6 buffers above them. An ``sg13g2_buf_16`` beside the
synchronizer's bypass drives the six, so every load is four buffers from the
bypass. The tree's 379 buffers and their nets are kept, so no later repair
buffers the net again. ``antennas.tcl`` lifts a kept net's flag for the
connection of a diode alone.

A register stage near each group of loads was not chosen. Each copy would
still drive hundreds of reset pins, which the repairs would buffer as before,
and it would move the release by a cycle, which the specification's reset
rules, the crossing entries and the locked bench would all have to follow.
The tree changes no function, keeps the bypass in ``test_mode``, and leaves
the pins-to-roots rule as it was. The specification's Resets section gives
the tree's rule.

Results
-------

Sign-off figures are from the ``--only slack,clocks,electrical`` runs, the
flat figures from ``make echo_canceller-flat-timing``, and the routed figures
from the ``report_corner.tcl`` logs of the routed top. Recovery and removal
are the worst of the sign-off's asynchronous path group in ``func``. The
first row's sign-off and flat figures are release-4's, on the same DEF.

.. list-table::
   :header-rows: 1

   * - layout
     - top setup, slow
     - top hold, fast
     - flat setup, slow
     - flat hold, fast
     - recovery, slow
     - removal, fast
     - routed setup and hold
   * - flow of c07876d
     - +0.309
     - +0.115
     - +0.358
     - +0.091
     - +3.626
     - +0.285
     - +0.331, +0.093
   * - reset tree (cf45b60)
     - +0.205
     - +0.135
     - +0.372
     - +0.091
     - +5.467
     - +0.312
     - +0.371, +0.145

With the tree the clock tree came out differently, and the partitions' clock
pins ran 1.76 to 1.81 ns ahead of the registers' mean instead of 1.70 to
1.75 ns (routed ``clocks.tcl`` logs), which took 0.1 ns from scan_en's path
to ``u_partition3``. The repair
also built another chain to the ring-domain scan cells::

    scan_en -> u_partition3 (core_clk)     reference 2.773, arrival at the pin 7.639, pin clock 0.899   slack +0.2047
    scan_en -> u_ring_node.stage_frame/SCE (ring_clk)                                                slack +0.2213
    u_core_reset.stage_last -> u_register_bridge.u_core_side_reset.stage_last/RESET_B   arrival 5.206   slack +5.4672

The reset's worst recovery slack rose by 1.84 ns, and its removal slack in
``func`` by 0.06 ns at the slow corner and 0.03 ns at the fast one. In
``shift`` the root follows ``core_rst_n``, which the shift constraints bound
to one tester period with no hold check. The ``func`` rows below are the
sign-off's, and the ``shift`` rows come from a session of ``report_checks
-from core_rst_n`` on each corner's extraction of the routed top:

.. list-table::
   :header-rows: 1

   * - check
     - flow of c07876d
     - reset tree
   * - ``func``, recovery, slow
     - +3.626
     - +5.467
   * - ``func``, removal, slow
     - +0.828
     - +0.885
   * - ``func``, recovery, fast
     - +6.422
     - +7.038
   * - ``func``, removal, fast
     - +0.285
     - +0.312
   * - ``shift``, bound from ``core_rst_n``, slow
     - +35.400
     - +36.434
   * - ``shift``, bound from ``core_rst_n``, fast
     - +38.227
     - +38.619

Trials on scan_en
-----------------

Three further layouts tried to recover scan_en's paths. None was kept.

- Calibrated partition clocks: after the tree, ``cts.tcl`` added an
  ``sg13g2_buf_2`` in front of a partition's clock driver while the pin ran
  more than 1.45 ns ahead of the registers' mean in the estimate. The pins
  came 1.61 to 1.68 ns ahead once extracted and ``u_partition3``'s path rose
  to +0.269 ns in sign-off, but the ring-domain scan cells fell to +0.194 ns
  (sign-off hold +0.129 ns).
- A kept scan_en trunk after global placement (``sg13g2_buf_16`` every
  350 um along the SRAM gap, the ring-domain enables grouped by eight): routed
  setup +0.068 ns in ``report_corner.tcl``. The stages took 0.13 to 0.20 ns
  each, and the enables had moved from their global placement once legalized.
- The calibrated clocks with a kept trunk of ``sg13g2_inv_16`` pairs built on
  the legalized placement: sign-off setup +0.104 ns on the ring-domain scan
  cells and hold +0.091 ns. Each trunk stage took 54 to 74 ps, but the branch
  and group buffers took 0.21 and 0.27 ns to enables spread over 500 um.

Each change of the placement moved the registers' mean clock arrival between
2.45 and 2.83 ns at the slow corner, and scan_en's slack with it.

Not met and not checked
-----------------------

- The goals are not met. Top setup in sign-off is +0.205 ns (+0.429 asked)
  and flat setup +0.372 ns (+0.427 asked). Top hold, +0.135 ns, meets its
  goal. The limit is scan_en, whose paths depend on the registers' mean clock
  arrival and on the partitions' clock pins against it.
- Only 4 threads were run, and no whole sign-off. Drc, LVS, antennas,
  equivalence of the routed netlist, the scan flush and power were not run.
  No RTL changed, so neither the bench nor the equivalence checks of the RTL
  were run again.
- The tree's groups are formed on the global placement. Some loads move once
  legalized, and the longest leaf wire took 0.57 ns (to
  ``u_register_bridge.u_core_side_reset.stage_last``), inside the slack.
