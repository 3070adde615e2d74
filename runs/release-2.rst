Release 1.0
===========

Run release-2 is ``make release`` with 8 threads in a fresh clone of commit
d94bdb8 and an empty build folder: the whole build from committed files, flat
timing, the scan flush and the four-state check, the hand-off views, the
sign-off of the partition and then of the top with ``--release``, and the
project's grid current, floorplan and delay stage checks. It took 3,492 s
(58 minutes) and ended with exit status 0.

Both levels gave SIGNOFF PASS under the release bars: no item open, every
figure held to ``signoff.csv`` within 2%, and drc on the kit's main deck at
both levels, as the sign-off runs a release of over 10,000 cells. Every
figure equals the record. The sign-off refuses ``--record`` together with
``--release``, so the record is the one that run signoff-6 wrote on the build
of commit c7f59c9.

Same layout as signoff-6
------------------------

The final netlists and DEFs of both levels are equal byte for byte to those
that signoff-6 and the top's whole-deck drc (run top-drc-whole-deck) read,
by their SHA-256 in those runs' reports. The GDS files differ in their bytes
only in the dates of writing: read record by record with the library and
structure dates left out, the partition's 5,379,387 records and the top's
8,144,062 records are equal. The extra-rule drc results of signoff-6 (the
partition) and of top-drc-whole-deck (the top) are therefore results of this
layout.

Sign-off summary
----------------

Excerpt of the run's log, each check's line of both levels::

    signoff run signoff/carrier_canceller.toml -j 8 --release --out build/carrier_canceller/signoff
    signoff 1.6d: carrier_canceller (block, ihp-sg13g2); logs in /var/cache/echo-canceller/rel2-build/carrier_canceller/signoff
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  placement    3 of 3 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 143 s
    PASS  crossings    4 of 4 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  grid         7 of 7 items passed, 332 s
    PASS  parasitics   3 of 3 items passed, 394 s
    PASS  electrical   19 of 19 items passed, 394 s
    PASS  corners      12 of 12 items passed, 396 s
    PASS  slack        39 of 39 items passed, 397 s
    PASS  bench        15 of 15 items passed, 548 s
    PASS  exceptions   3 of 3 items passed, 770 s
    PASS  clocks       10 of 10 items passed, 770 s
    PASS  constrained  19 of 19 items passed, 770 s
    PASS  sdc          20 of 20 items passed, 771 s
    PASS  drc          3 of 3 items passed, 842 s
    PASS  coverage     3 of 3 items passed, 847 s
    PASS  power        3 of 3 items passed, 909 s
    PASS  lvs          10 of 10 items passed, 919 s
    PASS  routing      6 of 6 items passed, 948 s
    PASS  macros       7 of 7 items passed, 965 s
    PASS  gatesim      24 of 24 items passed, 990 s
    PASS  rtl          7 of 7 items passed, 995 s
    PASS  ir           2 of 2 items passed, 1054 s
    PASS  mutants      2 of 2 items passed, 1180 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS carrier_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/echo_canceller.toml -j 8 --release --out build/echo_canceller/signoff
    signoff 1.6d: echo_canceller (block, ihp-sg13g2); logs in /var/cache/echo-canceller/rel2-build/echo_canceller/signoff
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  structure    7 of 7 items passed, 13 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 61 s
    PASS  crossings    9 of 9 items passed, 63 s
    PASS  parasitics   3 of 3 items passed, 76 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  antenna      1 of 1 items passed, 95 s
    PASS  electrical   19 of 19 items passed, 130 s
    PASS  slack        45 of 45 items passed, 132 s
    PASS  corners      12 of 12 items passed, 136 s
    PASS  clocks       16 of 16 items passed, 356 s
    PASS  constrained  19 of 19 items passed, 356 s
    PASS  exceptions   3 of 3 items passed, 356 s
    PASS  sdc          21 of 21 items passed, 361 s
    PASS  macros       11 of 11 items passed, 376 s
    PASS  bench        16 of 16 items passed, 404 s
    PASS  routing      6 of 6 items passed, 594 s
    PASS  gatesim      24 of 24 items passed, 790 s
    PASS  power        4 of 4 items passed, 920 s
    PASS  coverage     3 of 3 items passed, 1040 s
    PASS  rtl          7 of 7 items passed, 1068 s
    PASS  ir           2 of 2 items passed, 1085 s
    PASS  lvs          11 of 11 items passed, 1325 s
    PASS  drc          3 of 3 items passed, 1403 s
    PASS  mutants      2 of 2 items passed, 1601 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS echo_canceller: 31 passed; not applicable: frozen, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, slow corner, ns
     - +1.193
     - +0.437
   * - hold slack, fast corner, ns
     - +0.075
     - +0.111
   * - cells (sign-off's count, buffers and ties in)
     - 35,125
     - 10,521
   * - cell area, um2
     - 701,953
     - 286,526
   * - die area, um2
     - 1,415,315 (goal passed)
     - 6,843,166
   * - static IR drop, worse rail
     - 0.085% (VDD)
     - 0.105% (VSS)
   * - grid current, worst share of the DC limit (own check)
     - 0.144 (Metal1)
     - 0.126 (Metal1)
   * - power, mW
     - 27.9
     - 127.46, the four partitions in
   * - coverage, lines and branches
     - 100% and 100%
     - 99.7% and 99.6%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - drc (main deck), LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

Flat timing of both levels (``flat_timing.tcl``, each corner on its own
extraction): setup +0.429 ns at the slow corner and hold +0.099 ns at the
fast corner, func mode, as in run flat-timing-6. The scan flush returned
all 20 chains bit for bit (671, 671, 671 and 669 flops at the top, 1,410,
1,410, 1,410 and 1,408 in each partition), and the four-state check saw no X
or Z on the control outputs. The framer output registers sit -0.052 to
+0.004 ns from the mean clock arrival at the slow corner and -0.011 to
+0.011 ns at the fast one. The floorplan measure gave 52.29% starting
utilization, the frozen 1189.670 um square partition and 40.000 um channels;
the delay stage check one register stage to each partition.

Compared with the README
------------------------

Every figure of the README's targets table that the sign-off or the own
checks make equals this run's. The rows that name other runs (model tests,
the loop-delay case, the whole-deck drc, trial synthesis) are not re-measured
here.
