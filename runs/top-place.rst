Top placement
=============

The top was synthesized with the partitions as the abstract of the placed
8-tap partition (LEF and slow and fast timing views, each written in a
session of its own from the partition's SDC without its driving cells), then
floorplanned, given its grid and placed (``make echo_canceller-place``).

The die is 2275.68 x 2642.22 um. The band is 400.68 um high, set by the two
estimator SRAMs stacked with an 80 um gap, and both channels are 40.000 um.
The four partition clock pins are equally far from the band centre.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at the slow corner
     - +0.714 ns
   * - worst setup end
     - ``u_partition1/scan_en`` (the input budget of the partition's scan
       enable)
   * - worst end inside the top
     - ``u_estimator.u_tracker.peak_times_groups[29]``, +0.855 ns
   * - hold WNS at the fast corner, ideal clocks
     - -0.259 ns, at the estimator SRAMs' ``A_DIN``
   * - trial global route
     - 11.79% of the resources, 7 edges over, the tightest spot 113% at the
       east mouth of the gap between the SRAMs

The placer pulled the top's partition port registers up to 700 um into the
band on a first run, away from the partition pins that the budgets assume,
so each partition has a strip of about 19 um on its pin side that holds its
port registers, and the framer output registers have a strip along the east
edge.

Not run yet: clock tree, routing, IR drop.
