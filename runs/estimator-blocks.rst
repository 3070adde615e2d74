Estimator block partial sums
============================

Run ``estimator-blocks`` laid out the top with the estimator's block partial
sums (specification, Search) on release 1.2's partition views, with
``make echo_canceller-final ECHO_CANCELLER_THREADS=4``, and measured it with
``signoff run signoff/echo_canceller.toml --only power`` in a folder of its
own. The first layout was commit 5c4383f, the second 0eed359, whose partial
sums skip a block's last slot. Both kept the floorplan, pins, macro placement
and flow settings of release 1.2.

The power was to be judged after placement and after the clock tree, before
routing. The sign-off's power check stopped on the clock tree's DEF of both
this change and release 1.2 (``extraction found no routed net``), because it
extracts routed wires, so the figures below are all from routed layouts,
about six minutes each.

Power
-----

.. list-table::
   :header-rows: 1

   * - layout
     - clock tree, mW
     - flip-flops, mW
     - other logic, mW
     - estimator SRAMs, mW
     - top's own, mW
     - block, mW
   * - release 1.2 (run ``signoff-8``)
     - 1.92
     - 3.20
     - 1.32
     - 8.10
     - 14.53
     - 114.02
   * - 5c4383f
     - 1.91
     - 3.45
     - 1.25
     - 0.08
     - 6.69
     - 106.17
   * - 0eed359
     - 1.89
     - 3.36
     - 1.46
     - 0.07
     - 6.78
     - not counted

The block figures count each partition at 24.87 mW, the figure of its run in
``signoff-8``. The second layout's run found the partition's build being
rebuilt and counted the top alone. The top's own logic fell by 7.8 mW, almost
all of it in the estimator SRAMs, whose memory enable now rises in 16 of
each 256 cycles of a dwell instead of in about 15. The 544 new flip-flops
cost about 0.2 mW, within the spread between the two layouts.

The sign-off's SRAM figure falls by more than the accesses, because it
weighs the clock pin's energy with the three enables taken as independent,
and the product of three low duties falls faster than the duty of the read
enable alone. Weighed as the pins are driven, each estimator SRAM draws about
0.3 mW for its roughly 790 reads and 790 writes on the workload, against
4.87 mW in release 1.2 (run ``power-analysis``).

Size and placement
------------------

Synthesis of the top at 4 threads gave 12,129 cells and 3,267 registers,
against 10,421 and 2,683 for release 1.2. ``make
echo_canceller-band-density`` counts the cells whose centres lie within a
margin of the two estimator SRAMs on the placed top:

.. list-table::
   :header-rows: 1

   * - within
     - release 1.2 (run ``release-4``)
     - 0eed359
   * - 100 um
     - 3,030 cells, 354 flip-flops, 42.1%
     - 3,132 cells, 413 flip-flops, 45.8%
   * - 400 um
     - 8,053 cells, 1,058 flip-flops, 43.7%
     - 7,784 cells, 1,539 flip-flops, 51.5%

Timing
------

The routed top of 0eed359 read +0.001 ns of setup at the slow corner in its
own ``report_corner.tcl`` log, on ``scan_en`` to ``u_partition3``, which
that log times with the layout's own latencies. With ``scan_en`` held at 0,
as the functional mode holds it, the partial sums' worst path had +1.03 ns
and the fold into ``sum_even`` +0.72 ns, the worst of ``core_clk``::

    u_estimator.u_correlator.g_partial[2].odd[16]/D   required 10.701   arrival 9.669   slack +1.032
    u_estimator.u_correlator.sum_even[37]/D           required 10.735   arrival 10.015  slack +0.721

The first sign-off figures of this change come from the layout with the
placed core reset tree (commit 174d829, run ``top-reset-1.3``), in
``signoff run --only slack,clocks,electrical``: setup +0.384 ns on
``scan_en`` to ``u_register_bridge.hold_data[7]``, hold +0.138 ns, and flat
timing +0.555 ns and +0.110 ns (``make echo_canceller-flat-timing``).
