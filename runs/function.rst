Function checks of the sign-off command
=======================================

Run ``function-1``: ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants`` on both levels, from a clean checkout of
commit 4fa6283 through ``make ci`` (16 minutes for every CI step, of which
about 9 for each level's function checks).

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        14 of 14 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 98 s
    PASS  mutants      2 of 2 items passed, 529 s
    figures: bench_cycles_per_sample=16 bench_cycles=25833 bench_step_recovery_samples=0 bench_delay_apply_cycles=10

The partition, tested where it stands in the top's bench, passed the same
four checks. An earlier bench start-up let a two-state start hold a reset
root at 0, so that registers behind closed clock gates kept random values and
the canceller's slot assertion fired before reset had acted. The bench now
asserts both resets once with ``test_mode`` high, and the ``reset_crossing``
run passes from five random start states.

Surviving mutants
-----------------

The mutant check passed, but each survivor still needs a better test.

.. list-table::
   :header-rows: 1

   * - level
     - place
     - mutant
   * - top
     - ``delay_tracker.sv`` line 221
     - bit 15 of the tracked offset stuck at 1
   * - top
     - ``peak_tracker.sv`` line 182
     - bit 22 of the magnitude sum inverted
   * - top
     - ``pilot_delay_line.sv`` line 65
     - bit 2 of the positioning count stuck at 0
   * - top
     - ``search_sequencer.sv`` line 47
     - the snapshot gate's enable stuck on
   * - top
     - ``search_sequencer.sv`` line 122
     - the first dwell slot adds onto old sums
   * - partition
     - ``reset_synchronizer.sv`` line 14
     - the synchronizer's last stage not reset
   * - partition
     - ``reference_buffer.sv`` line 59
     - bit 0 of the read count inverted while reading
   * - partition
     - ``canceller_core.sv`` line 114
     - a clear-taps command at a slot start not held
   * - partition
     - ``canceller_core.sv`` line 179
     - bit 0 of the sampled ``mu_shift`` stuck at 0
   * - partition
     - ``carrier_canceller.sv`` line 270
     - the output valid register not reset

The partition's survivors show that no case writes an odd ``mu_shift`` or a
clear-taps command during traffic.

Second check
------------

Run ``function-2`` added ``estimator_move`` (commit 248188e) and ``controls``
with the stopped-clock core reset (commit 55debda), and ran ``--only
bench,mutants,coverage`` on each level.

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all
     - mutants caught, control
     - survivors
   * - top
     - 30 of 30
     - 20 of 20
     - none
   * - partition
     - 28 of 30
     - 20 of 20
     - ``reset_synchronizer.sv`` line 14, ``reference_buffer.sv`` line 59

Each killed survivor was applied by hand to a copy of the RTL and failed its
new test, for example::

    MISMATCH case controls word 416 (sample 104 carrier 0): expected 0ff000d2b got 0fef70d2e
    ERROR core cycle 10496: framer word 000000000 while none may come

The stopped-clock reset trips ``halfband_stage.sv`` line 314 on the
unchanged RTL in Verilator, which evaluates ``disable iff`` only at clock
edges, so the bench turns assertions off from the clock stop to the first
edge after it. The verification notes explain why the two remaining
survivors cannot change any port.
