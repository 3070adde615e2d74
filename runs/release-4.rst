Release 1.2
===========

Run release-4 is ``make release`` with 8 threads in a fresh clone of commit
3ec2a18 and an empty build folder. It rebuilt both levels from committed
files, ran flat timing, the scan flush and the four-state check, wrote the
hand-off views, signed off the partition and the top under the sign-off's
release bars, and ran the grid current, floorplan and delay stage checks, in
3,415 s::

    SIGNOFF PASS carrier_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_canceller: 31 passed; not applicable: frozen, rebuilt, faults
    flat_timing.tcl: slow func: setup worst slack 0.358 ns, TNS 0.000 ns; hold worst slack 0.160 ns, TNS 0.000 ns
    flat_timing.tcl: fast func: setup worst slack 2.121 ns, TNS 0.000 ns; hold worst slack 0.091 ns, TNS 0.000 ns
    check_em: worst 0.130 of the limit on Metal1, 0 of 432557 segments over
    check_em: worst 0.115 of the limit on Metal1, 0 of 257610 segments over
    measure_floorplan: PASS
    check_delay_path: PASS

The record check passed at both levels against ``runs/signoff.csv``, which
run signoff-8 wrote, and no item was open. Both levels' final netlists and
DEFs equal those of signoff-8 byte for byte; the GDS files differ in their
dates of writing, which were not compared further. All 20 scan chains
returned their inputs. The kit's extra drc rules were not run in this run;
on the partition they ran beside signoff-8 on the same layout
(``make carrier_canceller-drc-whole-deck``, no marker), and on the top not
at all.
