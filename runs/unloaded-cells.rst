Cells left without a load
=========================

Flat timing of release 1.2 counted eight drivers without wires (run
signoff-8). They are two inverters of the partition, once in each of the
four partitions, whose outputs drive nothing:

.. list-table::
   :header-rows: 1

   * - cell
     - made by
     - input
   * - ``_31215_`` (``sg13g2_inv_1``)
     - synthesis
     - ``u_channel_filter.product_first``
   * - ``rebuffer996`` (``sg13g2_inv_1``)
     - placement's buffering
     - ``u_channel_filter.pair_in_phase[2]``, through ``rebuffer993`` and
       ``rebuffer994``

Run unloaded-cells read every stage's database of release 1.2's partition
and listed the outputs without a load. The synthesized netlist has none, and
``_31215_`` drives eight loads in it. Both cells lose their last load
in global placement (``3_3_place_gp``). The timing-driven placement buffers
and sizes the netlist and keeps the result. It gave every load of
``_31215_`` to inverters of its own on ``product_first``, and later every load
of its own ``rebuffer996``. The flow removes unused logic at the floorplan
alone, so both cells stayed to the final netlist. At the top, no cell
output is without a load. Only 32 partition outputs are unused there,
``received_data[3:0]`` and ``[19:16]`` of each partition, which the
estimator's sample capture does not read.

The partition's hook after global placement now stitches the chains and then
removes unused logic. On release 1.2's global placement it removed exactly
the two inverters. The partition was then laid out again with 4 threads, in
a build whose synthesis, placement and final netlist without the change
equal release 1.2's byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2's layout
     - with the change
   * - outputs without a load, synthesis / placed / final
     - 0 / 2 / 2
     - 0 / 0 / 0
   * - placed netlist against the RTL (scan enable at 0)
     - equivalent
     - equivalent
   * - placed instances, setup / hold WNS with ideal clocks, ns
     - 38,939, 0.000 / -0.527
     - 38,937, 0.000 / -0.541
   * - hold buffers of the repair after the clock tree
     - 1,101
     - 911
   * - final instances
     - 41,459
     - 41,207
   * - routed setup (slow) / hold (fast), flow's extraction, ns
     - +0.992 / +0.088
     - +1.163 / +0.104
   * - sign-off's slack check, setup / hold, ns
     - +1.078 / +0.084 (signoff-8)
     - +1.272 / +0.114 (``--only slack,electrical``)
   * - router DRC
     - 0
     - 0

Removing two cells moved the rest of the placement, and the new layout
needed fewer hold buffers. The synthesized netlist is unchanged and still
proved equal to the RTL. The early sign-off of the placed layout and the
floorplan check (13 of 13) passed as well. The whole sign-off, flat timing,
power and the top were not run on the new partition. Release 1.2 keeps its layout and the
eight drivers in flat timing, which flat timing accepts because no wire can
be annotated on them.
