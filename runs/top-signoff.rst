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
