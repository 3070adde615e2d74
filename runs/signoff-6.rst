Sign-off with corner-true partition views
=========================================

Run signoff-6 is ``make signoff SIGNOFF_OPTIONS=--record`` on the build of
commit c7f59c9, with 8 threads. It took 86 minutes and gave SIGNOFF PASS at
both levels, and the project's own checks passed after it (grid current,
floorplan measure, delay stages). Its figures are in ``signoff.csv``.

What changed from run signoff-5:

- Each corner of both levels is now timed on its own extraction: the slow
  corner on max RC and the fast corner on min RC (the nominal capacitance
  times 1.12 and 0.88), in the routed reports, the timing views and flat
  timing. The partition's slow view now carries the max-RC boundary, so the
  top's timing repair and its sign-off see the boundary as flat timing does
  (run boundary-1 found them within 8 ps of each other).
- Chain 3 ends at ``u_register_bridge.hold_data[7]`` in every placement
  (run scan-chain-end).
- The partition's locked limits hold the frozen outline as a goal on
  ``die_area_um2``. The goal passed (1,415,315 um2).
- The bench holds the ``loop_limit`` case at 135 us. While this run was under
  way the bench gained that case's suppression check, and the top's bench,
  coverage and mutants ran with it, so the top's part of this run is not of
  one commit. The release run is to be made from a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5
     - signoff-6
   * - partition setup, slow, ns
     - +1.193
     - +1.193
   * - partition hold, fast, ns
     - +0.075
     - +0.075
   * - top setup, slow, ns
     - +0.567
     - +0.437
   * - top hold, fast, ns
     - +0.105
     - +0.111
   * - flat timing setup (slow) / hold (fast), ns
     - +0.771 / +0.119
     - +0.429 / +0.099
   * - top cells (synthesis)
     - 10,541
     - 10,521
   * - top IR drop
     - 0.062%
     - 0.105%
   * - top drc, main deck, minutes
     - 19
     - 20
   * - partition drc with the extra rules, minutes
     - 52
     - 61

The partition's layout did not change; only its views did. The top's worst
setup lost 0.13 ns because its slow corner now sees max RC on its own wires.
The top's IR figure is the worst of its two rails; signoff-5 gave the first.

The top's drc ran the kit's main deck (590 rules) as its configuration sets.
The whole deck, with the extra rules (862 rules), ran once on this layout in
``make echo_canceller-drc-whole-deck`` with its own output folder and 6
threads: 0 markers in 3,884 s, the partition and the kit's SRAMs taken as
checked black boxes. Density was not checked in either.
