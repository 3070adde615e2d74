Release 1.4
===========

Run release-6 is ``make release`` with 8 threads in a fresh clone of commit
b9e1ff1 and an empty build folder. It rebuilt both levels from committed
files, spare cells included, ran flat timing, the scan flush and the
four-state check, wrote the hand-off views, signed off the partition and the
top under the sign-off's release bars, and ran the grid current, floorplan
and delay stage checks, in 3,515 s, beside a CI run and the partition's
extra drc rules::

    SIGNOFF PASS carrier_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_canceller: 31 passed; not applicable: frozen, rebuilt, faults
    flat_timing.tcl: slow func: setup worst slack 0.498 ns, TNS 0.000 ns; hold worst slack 0.283 ns, TNS 0.000 ns
    flat_timing.tcl: fast func: setup worst slack 2.069 ns, TNS 0.000 ns; hold worst slack 0.116 ns, TNS 0.000 ns
    scan_shift_sim: 14 spare flip-flops (spare_*) in the top and 28 in the partition stay outside the chains by design
    measure_floorplan: PASS
    check_delay_path: PASS

The record check passed at both levels against ``runs/signoff.csv``, which
run signoff-10 wrote, no item was open, and the power goals passed at their
bounds (25.087 mW of 25.3 mW, 106.96 mW of 108.3 mW). Both levels' final
netlists and DEFs equal those of signoff-10 byte for byte. All 20 scan
chains returned their inputs. The kit's extra drc rules were not run in this
run, because a release of over 10,000 cells leaves them out. On the
partition they ran apart on signoff-10's layout, whose DEF is the same, with
``make carrier_canceller-drc-whole-deck`` (6 threads, beside a CI run)::

    PASS  drc          3 of 3 items passed, 2680 s
    carrier_canceller-drc-whole-deck: 2684 s

They have not yet run on release 1.4's top.
