Metal-only trial on release 1.4's top
=====================================

Release 1.4's top carries 14 groups of spare cells, so that a later change
can be made in the metal layers alone. Run metal-eco-trial made such a
change on the released routed top to prove the route before a real change
needs it. The change keeps the function: two spare inverters of group 8
(``spare_g08_inv_0`` and ``spare_g08_inv_1``, beside the estimator's
sequencer) are put in series on net ``_09245_``, between the AND gate
``_18044_`` and the ``D`` input of ``u_estimator.u_peak.absolute_valid``.
Two inversions give the register the same next state, so the sign-off's
equiv and rtl checks must still prove the layout equal to the synthesized
netlist and to the RTL. The register had 6.97 ns of setup slack at the slow
corner, and the gate and register lie 12 um from the group. No cell is
added, removed, resized or moved. Only connections and wires change.

Flow
----

``make echo_canceller-metal-eco-trial THREADS=6`` copies the top's routed
database (``6_final.odb`` of ``make echo_canceller-final``) into
``build/metal_eco_trial`` and runs ``flow/echo_canceller/metal_eco.tcl`` on
the copy. The script opens an incremental global route, takes both
inverters' inputs off their low tie ``spare_g08_low_1`` (which keeps five
spare inputs), connects them, removes the wires of the four touched nets,
closes the global route and routes in detail. Antennas are cured with metal
bridges alone, since a diode would be a new cell. The script stops if a cell
moved or changed, or if a routing or antenna fault or an unrouted net is
left. Its result is the filled stage of a flow variant of its own, and the
stock flow's final report and GDS steps then write the DEF, netlist, SPEF
and merged GDS as for the release. The flow has no metal fill, and the fill
cells stay where they are, so no fill step runs again. For this run the
build folder was seeded with copies of the top's and the partition's folders
from run release-6's build instead of a new build.

::

    metal_eco.tcl: 0 routing violations and 0 antenna violations left, no unrouted nets
    metal_eco.tcl: 0 cells moved, resized or removed, 0 added
    metal_eco.tcl: 4 nets rerouted, 4 touched by the change and 0 others
    echo_canceller-metal-eco-trial: change and route 3 s
    echo_canceller-metal-eco-trial: final report and GDS 18 s

The rerouted nets are ``_09245_``, ``spare_g08_low_1`` and the two new nets
``metal_eco_inverted`` and ``metal_eco_restored``. Their new wires lie on
Metal2 and Metal3 with Via1 and Via2, and the other 18,245 nets of the DEF
are unchanged. The whole stage, with the timing of three corners, took
about half a minute.

Sign-off
--------

``make echo_canceller-metal-eco-signoff THREADS=6`` writes a copy of the
top's configuration into the trial's folder, with ``files.def`` and
``files.gds`` on the trial's layout and a frozen section against the
release's routed DEF. It keeps ports, pins, outline and base layers. The
frozen check's ``layers`` are those that must not change. A run of frozen
alone with the touched layers listed failed on exactly the touched nets.

::

    fail layer/Metal2: 4 changes: _09245_ (Via1_XY new at 700.8 1429.68), ...

The list therefore names every layer from Via3 up to TopMetal2. The run of
``--only frozen,equiv,rtl,structure,drc,lvs,antenna,slack -j 6``, with the
kit's main drc deck alone, passed every check in 1,206 s. It was the last of
three such runs, each after a clean rebuild of the trial. The two before it
ran earlier forms of the script, which counted the route's faults with other
commands. They gave the same DEF and passed the same checks, in 1,252 s and
1,077 s.

::

    PASS  structure    7 of 7 items passed, 10 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  slack        45 of 45 items passed, 88 s
    PASS  frozen       12 of 12 items passed, 129 s
    PASS  rtl          7 of 7 items passed, 841 s
            note: not a full proof: 14 of 10469 compare points rest on 20000 random cycles (...)
    PASS  lvs          11 of 11 items passed, 1067 s
    PASS  drc          3 of 3 items passed, 1201 s
    SIGNOFF PARTIAL echo_canceller (not signed off): 8 passed; not run: lock, design, bench, ...

The frozen check found 0 changes in ports, pins, outline, base layers and
each held layer, and gives 0 cells added, removed, resized and moved and 4
nets rerouted. Equiv proved all 3,249 registers and 44 outputs equal to
the synthesized netlist. Rtl proved 3,221 of 3,235 registers, as for the
release, and the other 14 (``u_estimator.u_tracker.peak_times_groups``)
rest on the random runs. In drc and lvs every shape of the database was in
the GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - trial
   * - setup, slow corner, sign-off, ns
     - +0.516
     - +0.516
   * - hold, fast corner, sign-off, ns
     - +0.128
     - +0.128
   * - setup at ``absolute_valid/D``, slow corner, ns
     - +6.970
     - +6.853
   * - hold at ``absolute_valid/D``, fast corner, ns
     - +0.308
     - +0.349
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 4

The release's figures are those of run release-6. The endpoint's slacks come
from the layout tool on each layout's own corner extraction, and the
inverter pair adds 0.12 ns to the path at the slow corner. The layout tool's
corner reports give the same worst slacks before and after (setup +0.401 ns
at the slow corner, hold +0.150 ns at the fast corner).

Own checks
----------

The floorplan check (``scripts/check_floorplan.py`` with the top's flow
settings) passes 31 of its 32 items on the trial's DEF. Its spare tie item
fails on the two inverters that the change uses, as it must, and passes on
the release's DEF.

::

    check_floorplan: spare ties: FAIL: 308 tied pins, 2 off their group's ties such as spare_g08_inv_0/A on _09245_

The script's own check was seen to fail once by hand. A copy that moves
``spare_g08_nand2_0`` by one site before the route stopped with
``1 cells moved, resized or removed`` and named the rerouted tie net
``spare_g08_low_0``.

Not checked
-----------

- The rest of the sign-off was not run on the trial: gatesim, crossings,
  placement, routing, electrical, clocks, parasitics, power, ir, levels and
  record among others. drc ran without the kit's extra rules and without
  density.
- The flat timing, the top's views, the hand-off and the bench on the
  changed netlist were not run.
- The router was free to use Metal2 to TopMetal1. This change stayed on
  Metal2 and Metal3, and nothing holds a larger change to them.
- The trial is no release, and its layout does not replace release 1.4's.
