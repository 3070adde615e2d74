Release 1.1
===========

Run release-3 is ``make release`` with 12 threads in a fresh clone of commit
709c0c2 and an empty build folder: the whole build of both levels and of
release 1.1's top from committed files, flat timing of both releases, the
scan flush and the four-state check of both, the hand-off views of both
releases, the sign-off of the partition, of release 1.0's top and of release
1.1's top with ``--release``, and the project's grid current, floorplan and
delay stage checks after each. It took 4,481 s (75 minutes) and ended with
exit status 0.

All three gave SIGNOFF PASS under the release bars: no item open, every
figure held to ``signoff.csv`` (release 1.1's rows from run signoff-7) and
drc on the kit's main deck. Release 1.1's frozen check passed against release
1.0's routed top as the same run rebuilt it, with its goals (36 cells added,
28 removed, 125 nets rerouted). The change list's bad case failed as it
must, and release 1.1's scan flush passed with the status register named as
the one flip-flop outside the chains.

The netlists and DEFs of all three, and the change list, equal those of run
signoff-7 byte for byte.

Excerpt of the run's log::

    signoff run signoff/carrier_canceller.toml -j 12 --release --out build/carrier_canceller/signoff
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS carrier_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/echo_canceller.toml -j 12 --release --out build/echo_canceller/signoff
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS echo_canceller: 31 passed; not applicable: frozen, rebuilt, faults
    signoff run signoff/echo_canceller_eco.toml -j 12 --release --out build/eco/signoff
    PASS  frozen       5 of 5 items passed, 201 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS echo_canceller_eco: 32 passed; not applicable: rebuilt, faults

Release 1.1's top::

    signoff run signoff/echo_canceller_eco.toml -j 12 --release --out build/eco/signoff
    signoff 1.6d: echo_canceller_eco (block, ihp-sg13g2); logs in /var/cache/echo-canceller/rel3-build/eco/signoff
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  structure    7 of 7 items passed, 12 s
    PASS  placement    3 of 3 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 47 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 64 s
    PASS  crossings    9 of 9 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  electrical   19 of 19 items passed, 66 s
    PASS  slack        45 of 45 items passed, 68 s
    PASS  corners      12 of 12 items passed, 155 s
    PASS  constrained  19 of 19 items passed, 155 s
    PASS  clocks       16 of 16 items passed, 155 s
    PASS  exceptions   3 of 3 items passed, 155 s
    PASS  sdc          21 of 21 items passed, 157 s
    PASS  bench        16 of 16 items passed, 166 s
    PASS  frozen       5 of 5 items passed, 201 s
    PASS  macros       11 of 11 items passed, 317 s
    PASS  gatesim      24 of 24 items passed, 366 s
    PASS  power        4 of 4 items passed, 378 s
    PASS  routing      6 of 6 items passed, 397 s
    PASS  ir           2 of 2 items passed, 714 s
    PASS  rtl          7 of 7 items passed, 716 s
    PASS  coverage     3 of 3 items passed, 959 s
    PASS  lvs          11 of 11 items passed, 1194 s
    PASS  drc          3 of 3 items passed, 1324 s
    PASS  mutants      2 of 2 items passed, 1326 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS echo_canceller_eco: 32 passed; not applicable: rebuilt, faults
