Partition routing and first whole sign-off
==========================================

Run ``partition-route-1`` took the placed 8-tap partition through the clock
tree, routing, fill and GDS (``make carrier_canceller-views``, commit
9188965), and ``signoff run signoff/carrier_canceller.toml`` judged it whole
for the first time (41 minutes on 6 threads, 2,450 s of it in DRC).

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for carrier_canceller: run once with --record, and commit it
    SIGNOFF FAIL carrier_canceller (not signed off): 29 passed; failed: record

Every check but the record passed. The record only compares the figures
with ``runs/signoff.csv``, which did not exist yet, so the next run was made
with ``--record`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +1.313 ns
   * - hold slack, func and shift, fast corner
     - +0.070 ns, at an SRAM ``A_DIN`` pin
   * - clock latency and skew, slow corner
     - 1.375 ns, 0.132 ns
   * - port-register spread
     - 0.071 ns, against 0.5 ns
   * - clock-pin slew at the typical corner
     - 52.8 ps, against 150 ps
   * - router, DRC and antenna violations
     - 0, 0, 0
   * - static drop, VDD and VSS
     - 0.057% and 0.054% at 23.4 mW, against 2.0%
   * - utilization after routing
     - 61.3%
   * - coverage, lines and branches
     - 99.7%, 99.8%

Hold margin was the one setting decided by runs. A repair margin of 0.1 ns
left +0.057 ns at the fast corner after extraction, 0.15 ns left +0.075 to
+0.105 ns with 457 hold buffers, and 0.2 ns gave +0.146 ns for 2,997
buffers, so 0.15 ns was kept. Extraction takes 40 to 70 ps off the global
route's estimate at the SRAM data inputs.

Not checked: the views are written from the nominal extraction only, and
density rules were not part of DRC.

Recorded run
------------

Run ``partition-signoff-2`` rebuilt the partition from a clean checkout of
commit 9188965 (``make carrier_canceller-views``) and ran the whole sign-off
with ``--record`` on 8 threads, which wrote ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 2280 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS carrier_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition is signed off at this commit. The top level is not.

Frozen partition with the channel filter
----------------------------------------

Run ``partition-signoff-3`` is the partition's part of ``make signoff`` on a
clean checkout of commit a7c0741, the frozen RTL with the channel filter and
the fixed outline of 1189.670 um square. The whole sign-off ran with
``--record`` on 8 threads::

    PASS  drc          3 of 3 items passed, 3134 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS carrier_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition-signoff-2 (before the filter)
     - partition-signoff-3 (frozen)
   * - synthesized cells, registers
     - 30,014, 4,424
     - 35,125, 5,638
   * - die
     - 1107.675 um square
     - 1189.670 um square
   * - setup slack, func, slow corner
     - +1.313 ns
     - +1.193 ns
   * - hold slack, fast corner
     - +0.070 ns
     - +0.075 ns
   * - clock latency and skew, slow corner
     - 1.375 ns, 0.132 ns
     - 1.374 ns, 0.144 ns
   * - port-register spread
     - 0.071 ns
     - 0.085 ns
   * - router, DRC and antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - static drop
     - 0.057% at 23.4 mW
     - 0.085% at 27.9 mW, against 2.0%
   * - utilization after routing
     - 61.3%
     - 62.0%
   * - coverage, lines and branches
     - 99.7%, 99.8%
     - 100%, 100%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 18 of 20

The equivalence check passed with a note that 259 of 17,300 compare points,
registers of the channel filter's upper product, rest on 20,000 random
cycles and not on a proof. The surviving mutants are discussed in the
verification notes.
