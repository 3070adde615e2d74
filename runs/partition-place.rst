Partition placement
===================

The partition was taken through floorplan, scan swap, power grid, global
placement with timing, repair and legalization, first with 12 taps and then
with 8 (``make carrier_canceller-place``).

.. list-table::
   :header-rows: 1

   * - figure
     - 12 taps
     - 8 taps
   * - cells after synthesis
     - 38,146
     - 30,016
   * - core
     - 1195.68 x 1190.70 um
     - 1099.20 x 1092.42 um
   * - utilization at floorplan
     - 52.3%
     - 52.4%
   * - utilization after scan and placement
     - 60%
     - 59%
   * - setup WNS at the slow corner
     - +0.627 ns
     - +0.661 ns
   * - hold WNS, ideal clocks
     - -0.523 ns
     - -0.521 ns
   * - chains
     - 4 of 1,325
     - 4 of 1,106

The worst setup ends are the lanes' final multiplier adders, for example::

    u_core.lanes[6].u_lane.u_multiplier.result[33]  required 7.871  arrival 7.210  slack 0.661

The worst hold ends are the SRAMs' ``A_DIN`` pins, which hold repair after
the clock tree has to cover. The placer's routing estimate put the top 1% of
the die at 0.998 of its target, and the routability check found no area over
100%.

With scan cells the partition grows from 52% to 59% of its core, within the
room that the 52% start leaves for the tree and repair.
