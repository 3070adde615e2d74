Record of release 1.1
=====================

Run signoff-7 is ``make signoff SIGNOFF_OPTIONS=--record`` on the build of
commit 9ba99ec, with 8 threads, in two parts. The first part (5,480 s) rebuilt
both levels and release 1.1's top from committed files, ran flat timing of
both releases and the scan flush and the four-state check of release 1.0, wrote the hand-off views of both releases,
signed off the partition and the top with SIGNOFF PASS, and passed the grid
current, floorplan and delay stage checks. It then stopped in release 1.1's
scan flush, which found none of the plain flip-flops that it was told of: the
register's name reached the flush's own make with ``$_`` in it, which that
make took for a variable. Commit afb6fd9 doubles the dollar sign once more,
and the second part on that commit, ``make eco-signoff SIGNOFF_OPTIONS=--record`` (1,674 s),
ran release 1.1's part again from its change list's bad case on. Its scan
flush passed with the status register named as the one plain flip-flop, the
four-state check passed, its sign-off gave SIGNOFF PASS and recorded 20
figures, and its own checks passed.

Both levels' layouts equal those of run release-2 (release 1.0) byte for
byte, netlists and DEFs, and their recorded figures did not change, so
``signoff.csv`` gained only release 1.1's rows.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's top (release-2)
     - release 1.1's top (signoff-7)
   * - setup, slow corner, ns
     - +0.437
     - +0.429
   * - hold, fast corner, ns
     - +0.111
     - +0.111
   * - flat timing, setup (slow) and hold (fast), ns
     - +0.429, +0.099
     - +0.427, +0.099
   * - static IR drop
     - 0.105%
     - 0.105%
   * - grid current, worst share of the limit
     - 0.126 (Metal1)
     - 0.126 (Metal1)
   * - cells added, removed, moved, resized
     -
     - 36, 28, 0, 0 (goals 36, 28)
   * - nets rerouted
     -
     - 125 (goal 130)
   * - rtl check, points on random simulation
     - 13 of 8,810
     - 11 of 8,813
   * - lines and branches covered
     - 99.686%, 99.570%
     - 99.686%, 99.569%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - bench runs, total time in the sign-off's simulator
     -
     - 29.9 s (limit 40 s)
   * - scan chains flushed
     - 20
     - 20, with the status register outside them

The frozen check passed on ports, pins, outline and placement, with the 28
removed cells excepted and no exception unused. drc ran the kit's main
deck, 0 markers; its extra rules were not run on release 1.1's top (the
sign-off's rule for over 10,000 cells, and 65 minutes on release 1.0's top).
The survivor among the control mutants is ``channel_filter.sv`` line 138,
as in release 1.0.

Sign-off summary of release 1.1's top::

    signoff run signoff/echo_canceller_eco.toml -j 8 --record --out build/eco/signoff
    signoff 1.6d: echo_canceller_eco (block, ihp-sg13g2); logs in /var/cache/echo-canceller/build/eco/signoff
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  structure    7 of 7 items passed, 13 s
    PASS  placement    3 of 3 items passed, 58 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  crossings    9 of 9 items passed, 76 s
    PASS  antenna      1 of 1 items passed, 114 s
    PASS  parasitics   3 of 3 items passed, 144 s
    PASS  electrical   19 of 19 items passed, 154 s
    PASS  slack        45 of 45 items passed, 159 s
    PASS  corners      12 of 12 items passed, 164 s
    PASS  frozen       5 of 5 items passed, 208 s
    PASS  constrained  19 of 19 items passed, 210 s
    PASS  clocks       16 of 16 items passed, 210 s
    PASS  exceptions   3 of 3 items passed, 216 s
    PASS  sdc          21 of 21 items passed, 216 s
    PASS  macros       11 of 11 items passed, 363 s
    PASS  bench        16 of 16 items passed, 482 s
    PASS  routing      6 of 6 items passed, 645 s
    PASS  gatesim      24 of 24 items passed, 749 s
    PASS  rtl          7 of 7 items passed, 892 s
    PASS  power        4 of 4 items passed, 900 s
    PASS  coverage     3 of 3 items passed, 1018 s
    PASS  ir           2 of 2 items passed, 1066 s
    PASS  lvs          11 of 11 items passed, 1221 s
    PASS  drc          3 of 3 items passed, 1344 s
    PASS  mutants      2 of 2 items passed, 1572 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS echo_canceller_eco: 31 passed; not applicable: rebuilt, faults, record
