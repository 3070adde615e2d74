Top routing and flat timing
===========================

Run ``top-route-1`` took the top from placement on the routed partition's
views through scan stitching, clock tree, routing and the merged GDS, and
timed both levels flat (``make echo_canceller-flat-timing``, commit c5bc116).

.. list-table::
   :header-rows: 1

   * - figure
     - CTS
     - global route
     - routed and extracted
   * - setup WNS, slow
     - +0.660 ns
     - +0.441 ns
     - +0.549 ns
   * - hold WNS, fast
     - +0.143 ns
     - +0.143 ns
     - +0.125 ns
   * - ``core_clk`` skew, slow
     - 0.118 ns
     - 0.308 ns
     - 0.188 ns
   * - ``core_clk`` mean insertion, slow
     - 2.184 ns
     - 2.312 ns
     - 2.052 ns
   * - framer output registers from the mean, slow
     - -0.028 to +0.023 ns
     - -0.085 to +0.004 ns
     - -0.059 to -0.011 ns
   * - overflow
     -
     - 4 edges in the SRAM gap
     - router violations 378, then 0 after 6 passes
   * - antennas
     -
     - 19, repaired
     - 0

Flat timing read both final netlists, the top's SPEF and each partition's
SPEF on its instance path (151,219 leaf cells), one session for each corner
and mode.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, ns
     - hold WNS, ns
   * - slow, func
     - +0.552
     - +0.227
   * - slow, shift
     - +16.533
     - +0.227
   * - fast, func
     - +2.203
     - +0.084
   * - fast, shift
     - +18.501
     - +0.084

The flat timing script failed, as it must, on a missing SPEF, on a
partition's SPEF left out and on an unlinked instance.

Four sign-off runs of the timing groups decided the repair settings::

    electrical  SRAM A_DOUT load 74.8 fF against 64 fF     -> CAP_MARGIN 20
    electrical  slew 1.107 ns on a 650 um enable wire      -> SLEW_MARGIN 30, then 50
    slack       shift hold -0.013 ns, ring to core, fast   -> shift scenes at global route too

Shift mode runs both clocks in phase, so the ring-to-core crossings are
timed there, and without shift in the repair the flat shift hold was
-0.937 ns. The last run of ``--only slack,clocks,electrical,sdc,constrained,
exceptions`` passed every group, with setup +0.452 ns and hold +0.118 ns.

Not run here: DRC, LVS, the sign-off's antenna and routing checks,
equivalence, crossings, power and IR drop of the top, and a flush simulation
of the stitched chains.

Scan shift and four-state checks
--------------------------------

Run ``scan-shift-1`` (``make scan-shift-check control-x-check``, commit
c47356f) simulated the routed netlists without cell delays::

    scan_out[3] (top chain 3): length 667, returns scan_in[3]
    scan_out[19] (u_partition3 chain 3): length 1106, returns scan_in[19]
    25 passed, 0 failed
    3 passed, 0 failed

The lockup latch before the ring flops adds no cycle, because its gate opens
while the core clock is low. The check failed on a copy of the netlist with
one chain connection cut (23 passed, 2 failed), with one flip-flop skipped
(the chain-length count caught it) and with a missing netlist.
