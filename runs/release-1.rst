First release run: a top netlist that depended on the build's history
===================================================================

Run release-1 is ``make release`` with 8 threads in a fresh clone of commit
5c9329d and an empty build folder. It took 58 minutes (layout, flat timing,
scan and four-state checks and hand-off about 12, the partition's sign-off
21, the top's 24, then the project's own checks) and gave SIGNOFF PASS at
both levels under the release bars: no item open, every figure within 2% of
``signoff.csv``, the kit's main deck at both levels. The project's own
checks passed after it.

It is not the release. Its top was synthesized against a black box where
run signoff-6 had synthesized it against the partition's routed slow view:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6 (record)
     - release-1
   * - top synthesis cells (the synthesis' own count)
     - 10,527
     - 10,547
   * - top cells (sign-off's ``synth_cells``)
     - 10,521
     - 10,541
   * - top setup, slow, ns
     - +0.437
     - +0.442
   * - top hold, fast, ns
     - +0.111
     - +0.115
   * - top cell area, um2
     - 286,526
     - 285,700
   * - top power, mW
     - 127.46
     - 127.68
   * - flat timing setup (slow) / hold (fast), ns
     - +0.429 / +0.099
     - +0.520 / +0.103
   * - partition figures
     - as recorded
     - equal to the record

Cause: the top's synthesis step chose between the partition's views and a
black box by testing, when make read its files, whether the slow view
existed. In a clean build the views are written later in the same make
run, so the test failed and the top met a black box. In a build that
already held views from an earlier run it met them. The synthesis log of
release-1 lacks the note that the library's ``carrier_canceller`` cell takes
the place of the RTL text, which signoff-6's log has. Commit d94bdb8 passes
the views in every build; the synthesis step depends on them, so they are
always there first.

The partition's part is the same layout as signoff-6's: every partition
figure equals the record. Static IR drop: partition 0.085% (VDD), top
0.072% (VSS, the worse rail). Grid current: worst 0.144 (partition) and
0.128 (top) of the technology's DC limit, none over.
