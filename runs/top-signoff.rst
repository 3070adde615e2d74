First whole sign-off of the top
===============================

Run ``top-signoff-1`` rebuilt both levels from a clean checkout of commit
2529e90 (``make echo_canceller-final``) and ran ``signoff run
signoff/echo_canceller.toml`` whole on 6 threads, with the kit's extra DRC
rules left out as a release run of this size does.

::

    FAIL  structure    5 of 6 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_latch
    FAIL  crossings    3 of 4 items passed
            fail unlisted/func: 1055 crossings with no [[crossing]] entry: u_core_reset.stage_last (core_clk) to ...
    ERROR lvs          11 of 12 items passed
            error inside/carrier_canceller: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Every other check that had finished passed: slack (45 items), clocks,
electrical, sdc, constrained, exceptions, equiv, rtl, gatesim, bench,
coverage, mutants, placement, macros, grid, routing, antenna, power and ir.

Cause and fix:

- The lockup latch before the ring-domain flops of chain 3 was not listed.
  It is now listed under ``[[allow]]`` with its reason.
- The register bridge's crossings had no entries. The request and
  acknowledge toggles are synchronizers, the reset roots reach the other
  domain through reset synchronizers, the holding registers and the read
  data are qualified by the synchronized toggles, and the end of chain 3
  drives ``scan_out[3]``, which nothing reads in functional mode. With these
  entries, ``--only structure,crossings`` passed on the same layout (9 of 9
  crossing items, commit da256b9).
- LVS could not take the partition as clean, because this checkout had not
  signed the partition off. The partition's macro entry now names the
  report of its own sign-off, which ``make signoff`` writes before the top's.
  The whole top has not been run again since, so lvs and the run record stay
  in ``signoff/pending``.

The run ended after 61 minutes (9.8 GB at most) with two more failures::

    FAIL  drc          3 of 4 items passed, 3663 s
            fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2125.02, 2464.01) in echo_canceller, ...
    FAIL  levels       0 of 1 items passed
            fail carrier_canceller: no run of its own has judged this GDS
    SIGNOFF FAIL echo_canceller (not signed off): 25 passed; failed: structure, crossings, drc, lvs, levels, record

The DRC markers are Metal1 pin shapes in the top cell of the merged GDS, in
the area of ``u_partition1``. Their cause is not found yet. The merge brings
the partition's GDS, which carries its own standard cells, so pin shapes may
be drawn a second time with the partition's placement transform; the
partition's own DRC was clean. ``levels``, like LVS, needs the partition's
own sign-off of the same GDS in the same build, which ``make signoff`` now
runs first.

Cause of the off-grid markers
-----------------------------

The markers lie inside ``RM_IHPSG13_1P_BLDRV``, a cell of the kit's 512x32
SRAM, at (0.001, 3.900) in the cell, and reach the top through the
partition. A kit SRAM is a black box when it sits in the checked block
itself, which is why the partition's own DRC was clean. In run
top-signoff-1 the partition had no sign-off of its own in the same build, so
the top's DRC read the partition flat, the SRAMs inside it too.

Run ``top-signoff-2`` checked this with ``--only drc,lvs,levels`` on the same
routed top (commit 2529e90), assembled with a partition GDS that its own
whole sign-off had passed (run partition-signoff-2, named by the macro's
``report`` entry). The partition was then taken as a checked black box::

    FAIL  drc          3 of 4 items passed, 1096 s
            fail pending/*: nothing fails under the pending row echo_canceller:drc: remove the row
            note: black boxes, not checked inside: carrier_canceller (passed in build/carrier_canceller/signoff/report.json)
    FAIL  lvs          11 of 12 items passed, 1190 s
            fail pending/*: nothing fails under the pending row echo_canceller:lvs: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row echo_canceller:levels: remove the row

Every rule of drc and every item of lvs and levels passed, and the only
failures were the pending rows, which are removed. The top's DRC took 18
minutes instead of 61.

Frozen design
-------------

Run ``signoff-3`` is ``make signoff --record`` on a clean checkout of commit
a7c0741, the frozen RTL with the channel filter and the partition's fixed
outline. It built both levels to GDS in about 6 minutes, flushed all 20
chains, passed the four-state check and wrote the hand-off views. Flat
timing across both levels, with each partition's SPEF on its instance path::

    flat_timing.tcl: slow func: setup worst slack 0.771 ns, TNS 0.000 ns; hold worst slack 0.307 ns, TNS 0.000 ns
    flat_timing.tcl: slow shift: setup worst slack 17.264 ns, TNS 0.000 ns; hold worst slack 0.307 ns, TNS 0.000 ns
    flat_timing.tcl: fast func: setup worst slack 2.119 ns, TNS 0.000 ns; hold worst slack 0.119 ns, TNS 0.000 ns
    flat_timing.tcl: fast shift: setup worst slack 18.755 ns, TNS 0.000 ns; hold worst slack 0.119 ns, TNS 0.000 ns

The partition signed off (run ``partition-signoff-3``). The top's whole
sign-off, run ``top-signoff-3``, failed on one check only::

    FAIL  crossings    7 of 9 items passed, 58 s
            fail qualified/u_register_bridge.hold_address: scan_out[3] takes u_register_bridge.hold_data with no select, enable or clock gate that follows from a listed synchroniser out of ring_clk
            fail other/u_register_bridge.u_ring_side_reset.stage_last: u_register_bridge.u_ring_side_reset.stage_last, scan_out: matches no crossing that an earlier entry has not taken
    PASS  drc          3 of 3 items passed, 1158 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL echo_canceller (not signed off): 29 passed; failed: crossings

The larger partition moved the top's cells, and chain 3, stitched by
location, now ends on ``u_register_bridge.hold_data[4]`` instead of the ring
side's reset synchronizer. The crossing entry for ``scan_out[3]`` named the
old last flop, and the bridge's qualified entry took the new one. The entry
now names ``u_register_bridge.hold_data`` and stands ahead of the qualified
one (commit 4f0b45f). ``--only crossings`` then passed 9 of 9 on the same
layout. DRC, LVS and levels passed with the partition taken as a checked
black box, and the top's DRC took 19 minutes.

Run ``top-signoff-4`` ran the top's whole sign-off again with ``--record``
on the same build, at commit 9337b2a, which changes only the crossing entry
and documents against a7c0741::

    PASS  crossings    9 of 9 items passed, 55 s
    PASS  lvs          11 of 11 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1142 s
    PASS  mutants      2 of 2 items passed, 1335 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks then passed on the same build: the grid current
check of both levels (worst 0.144 of the limit in the partition and 0.137 at
the top, both on Metal1), the floorplan measure and the delay stage count.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-1 (before the filter)
     - top-signoff-4 (frozen)
   * - synthesized cells of its own
     - 10,457
     - 10,541
   * - die
     - 2275.68 x 2642.22 um
     - 2439.84 x 2804.76 um
   * - setup slack, func, slow corner
     - +0.452 ns
     - +0.567 ns
   * - hold slack, fast corner
     - +0.118 ns
     - +0.105 ns (shift), +0.125 ns (func)
   * - clock latency and skew, slow corner
     - not recorded
     - 1.906 ns, 0.160 ns
   * - static drop
     - passed
     - 0.062% at 127.7 mW, against 1.0%
   * - DRC markers
     - 4,096 (partition read flat)
     - 0
   * - coverage, lines and branches
     - 99.5%, 99.4%
     - 99.7%, 99.6%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20

Both levels are signed off at this commit. Two top mutants survived this
draw, the filter's ``product_valid`` (see the verification notes) and
``peak_tracker.sv`` line 182, bit 22 of the magnitude sum.

Run ``signoff-5`` repeated the whole of ``make signoff SIGNOFF_OPTIONS=--record``
on a clean checkout of commit a93fdee in 79 minutes. Both levels gave
SIGNOFF PASS in the one run, the own checks passed, and every figure,
``runs/signoff.csv`` included, came out equal to runs partition-signoff-3
and top-signoff-4::

    SIGNOFF PASS carrier_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, rebuilt, faults, record
    check_em: PASS
    check_em: PASS
    measure_floorplan: PASS
    check_delay_path: PASS
