Release 1.3
===========

Run release-5 is ``make release`` with 8 threads in a fresh clone of commit
cf5b384 and an empty build folder. It rebuilt both levels from committed
files, ran flat timing, the scan flush and the four-state check, wrote the
hand-off views, signed off the partition and the top under the sign-off's
release bars, and ran the grid current, floorplan and delay stage checks, in
3,365 s::

    SIGNOFF PASS carrier_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_canceller: 31 passed; not applicable: frozen, rebuilt, faults
    flat_timing.tcl: slow func: setup worst slack 0.555 ns, TNS 0.000 ns; hold worst slack 0.272 ns, TNS 0.000 ns
    flat_timing.tcl: fast func: setup worst slack 2.121 ns, TNS 0.000 ns; hold worst slack 0.110 ns, TNS 0.000 ns
    measure_floorplan: PASS
    check_delay_path: PASS

The record check passed at both levels against ``runs/signoff.csv``, which
run signoff-9 wrote, no item was open, and the power goals passed at their
bounds (24.757 mW of 25.3 mW, 105.79 mW of 108.3 mW). Both levels' final
netlists and DEFs equal those of signoff-9 byte for byte. All 20 scan chains
returned their inputs. The kit's extra drc rules were not run in this run,
because a release of over 10,000 cells leaves them out. On the partition
they ran apart on signoff-9's layout, which is the same, with ``make
carrier_canceller-drc-whole-deck`` (8 threads, beside other runs)::

    PASS  drc          3 of 3 items passed, 3100 s
    carrier_canceller-drc-whole-deck: 3104 s

The same run on the top (``make echo_canceller-drc-whole-deck``, 4 threads,
from the end of signoff-9's layout) had not ended when this record was
written, after more than three and a half hours beside the other runs, so
the top's extra rules are not checked for release 1.3.
