Release 1.5
===========

Run release-7 is ``make release`` with 8 threads in a fresh clone of commit
648ee3e and an empty build folder. It rebuilt both levels from committed
files, ran flat timing, the scan flush and the four-state check, wrote the
hand-off views, signed off the partition and the top under the sign-off's
release bars, and ran the grid current, floorplan and delay stage checks, in
2,498 s, beside the top's run of the kit's extra drc rules::

    SIGNOFF PASS carrier_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_canceller: 31 passed; not applicable: frozen, rebuilt, faults
    flat_timing.tcl: slow func: setup worst slack 0.531 ns, TNS 0.000 ns; hold worst slack 0.049 ns, TNS 0.000 ns
    flat_timing.tcl: fast func: setup worst slack 2.088 ns, TNS 0.000 ns; hold worst slack 0.097 ns, TNS 0.000 ns
    scan_shift_sim: 14 spare flip-flops (spare_*) in the top and 28 in the partition stay outside the chains by design
    measure_floorplan: PASS
    check_delay_path: PASS

The record check passed at both levels against ``runs/signoff.csv``, which
run signoff-11 wrote (19 of 19 items in the partition, 22 of 22 at the top),
no item was open, and the power goals passed. Both levels' final netlists
and DEFs equal those of signoff-11 byte for byte, and the partition's equal
those of a rebuild of release 1.4. The top's GDS holds the same shapes as
signoff-11's (KLayout's layout comparison; the files differ in their time
stamps). All 20 scan chains returned their inputs.

The kit's extra drc rules were not run in this run, because a release of
over 10,000 cells leaves them out. On the top they ran in run
top-drc-whole-deck-3, ``make echo_canceller-drc-whole-deck THREADS=6`` on
signoff-11's layout, whose DEF is this run's, beside this run::

    PASS  drc          3 of 3 items passed, 1941 s
            note: black boxes, not checked inside: carrier_canceller (passed in build/carrier_canceller/signoff/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
            note: density was not checked
    echo_canceller-drc-whole-deck: 1943 s

The drc item ran 862 KLayout rules and found no marker. On the partition the
extra rules ran on release 1.4's layout (run release-6), whose DEF this
release's partition equals byte for byte; they were not run again.
