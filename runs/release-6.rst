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

On the top they ran in run top-drc-whole-deck-2, ``make
echo_canceller-drc-whole-deck THREADS=9``,
on signoff-10's layout at the start of a session, with nothing beside it
but a seven-minute trial of one KLayout thread in its first half hour.
Its DEF is the same as this run's byte for byte and its GDS the same shape
for shape (KLayout's layout comparison; the files differ only in their
time stamps)::

    PASS  drc          3 of 3 items passed, 3459 s
            note: black boxes, not checked inside: carrier_canceller (passed in build/carrier_canceller/signoff/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
            note: density was not checked
    echo_canceller-drc-whole-deck: 3462 s

The sign-off's drc item ran 862 KLayout rules and found no marker. Its
decks ran side by side on one thread each, and their own logs give their
times:

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - seconds
   * - extra rules, part 0
     - wells, buried layer, active, fill, thick oxide, poly, implants,
       salicide, contacts, bipolar, resistors, pads, seal ring, MIM,
       LBE
     - 2,701
   * - extra rules, part 4
     - LU.c, LU.c1
     - 2,251
   * - extra rules, part 1
     - LU.a
     - 726
   * - extra rules, part 2
     - LU.d
     - 507
   * - extra rules, part 3
     - LU.d1
     - 474
   * - extra rules, part 5
     - metal and via extra rules, metal fill, slits
     - 337
   * - main deck, front end, back end, wells
     - the kit's tables
     - 291, 228, 309

On release 1.3's top the same decks had run beside layout runs and a
deep-mode run of the kit's own script: LU.a took 7,567 s there against
726 s here, and two decks had not ended after four hours. The cause of that
difference was not isolated beyond the load beside them.
