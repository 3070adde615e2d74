Scan chain 3 ends at a named register
=====================================

The top's scan stitching orders the flip-flops of each chain by location, and
chain 3 takes the ring-domain flip-flops last, behind its lockup latch. Until
now placement chose the flip-flop that drives ``scan_out[3]``, so the
sign-off's crossing entry for that port had to name the flip-flop of one
layout. Run top-signoff-3 failed crossings for this reason when the larger
partition moved the top's cells, and chain 3 moved from the ring-side reset
synchronizer to ``u_register_bridge.hold_data[4]``.

The stitching now takes the register named by ``SCAN_CHAIN_END`` in the top's
flow settings, ``u_register_bridge.hold_data[7]``, out of the location order
and puts it last. It is a data register of the bridge's request side, so the
chain never ends on a synchronizer's first stage, and the crossing entry names
``u_register_bridge.hold_data`` to ``scan_out``. The stitching stops with an
error if the name is no ring-domain flip-flop.

Two placements were stitched with the change (commit 0c49533):

- the layout that was then built for sign-off, with the partition's views on
  their corner extractions, at the flow's placement density of 0.55;
- a second placement of the same top at a density of 0.62, in a folder of its
  own (``make echo_canceller-place ECHO_CANCELLER_BUILD=... PLACE_DENSITY=0.62``),
  taken only to placement.

Their scan lines, from the placement logs::

    density 0.55:
    scan.tcl: chain 3 crosses to ring_clk behind the lockup latch after 597 flip-flops
    scan.tcl: chain 3 has 669 cells from u_estimator.u_tracker.decision_offset\[13\]$_DFF_PP0_ to u_register_bridge.hold_data\[7\]$_DFF_P_
    density 0.62:
    scan.tcl: chain 3 crosses to ring_clk behind the lockup latch after 597 flip-flops
    scan.tcl: chain 3 has 669 cells from u_estimator.u_tracker.decision_offset\[11\]$_DFF_PP0_ to u_register_bridge.hold_data\[7\]$_DFF_P_

The chains start at different flip-flops in the two placements (chain 0 at
``u_converter_input.wide_valid[2]`` and at ``u_converter_input.wide_data[64]``),
and both end chain 3 at ``hold_data[7]``. The frozen layout of run signoff-5
ended it at ``hold_data[4]``. The crossings check was run on the first of the
two layouts only, in the whole sign-off runs recorded in ``runs.rst``; the
second placement was not routed or signed off.
