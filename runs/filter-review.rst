Channel filter review runs
==========================

These runs back the channel filter's rows C1 to C7 of the design review.
None of them changed the RTL.

Step recovery
-------------

Run ``step-recovery`` measured ``step_recovery_samples`` with the reference
model's step recovery measure (``python3 -m model.step_recovery``), as
committed in a318436. Each figure is the mean residual of 32 seeds with four carriers
each. Every seed runs the ``delay_step`` case three times, with one direct
step of the bulk delay, at the old delay throughout and at the new delay
throughout, and steps at its own point of the pilot's period. The
canceller converges at ``mu_shift`` 4 for 1,200 samples, and larger settings
are written then and held for at least 400 samples before the step. A
figure is the first 16-sample block from which four blocks in a row lie
within 1 dB above the run at the new delay::

    step_recovery: pilot mu_shift 5 step +1 loop delay 100.4 from D = 96: 128 samples against the new delay's level, 0 against the old one; first block +2.34 dB, old over new level +2.23 dB; 103 s
    step_recovery: pilot mu_shift 9 step +1 loop delay 100.4 from D = 96: 2096 samples against the new delay's level, 0 against the old one; first block +2.45 dB, old over new level +2.24 dB; 280 s

.. list-table::
   :header-rows: 1

   * - ``mu_shift``
     - pilot alone, +1 from D = 96, loop delay 100.4
     - ``delay_step`` traffic, same step
   * - 0, 1, 2
     - 16, 16, 16
     - 0, 0, 0
   * - 3, 4, 5
     - 32, 64, 128
     - 0, 0, 0
   * - 6, 7, 8
     - 272, 544, 1,072
     - 0, 0, 0
   * - 9
     - 2,096
     - not run

At ``mu_shift`` 5 with the pilot alone, loop delays of 100.2, 100.3, 100.5,
100.5625 and 100.625 from D = 96 gave 128, 128, 128, 80 and 64 samples, and
100.75 gave 0, because the new last tap then holds little of the echo (the
old level 0.50 dB over the new one). Steps of -1 from D = 97 at 100.4 and
from D = 96 at 99.25 gave 0 at ``mu_shift`` 4, 5 and 6 against the new
level. Against the level before the step they never came within 1 dB,
because the new level is 2.2 and 1.8 dB higher. With traffic, the levels
before and after the step differ by 0.2 dB or less.

Settings 10 to 15 were not run. Before this measure used a random point of
the pilot's period for each seed, the pilot's own pattern moved the residual
alike in every seed and carrier, by about 1 dB from block to block, and the
figures scattered (192 samples at ``mu_shift`` 5 with 16 seeds).

Channel filter faults
---------------------

Run ``filter-review-mutants`` ran the bench on copies of the RTL, each with
one fault in ``channel_filter.sv``, at commit 3d1fe3a.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that failed
     - runs that passed
   * - accumulator of 30 bits instead of 31
     - ``full_scale_tone`` (216 of 2,415 words), ``estimator_move``
       (2,893 words)
     - the other 10 runs and the ``weak_peak`` case
   * - low byte of the coefficient taken as signed
     - ``weak_peak`` (3,588 words), ``full_scale_tone`` (5,788 words)
     - not run

Bench of the sign-off
---------------------

Run ``filter-review-bench`` is ``signoff run signoff/carrier_canceller.toml
--only bench -j 3`` on commit ab79bdd, which holds the ``full_scale_tone``
case in the ``weak_peak`` run::

    PASS  bench        15 of 15 items passed, 103 s
    figures: bench_cycles_per_sample=16 bench_cycles=25833 bench_step_recovery_samples=0 bench_delay_apply_cycles=10
    SIGNOFF PARTIAL carrier_canceller (not signed off): 1 passed; not run: lock, design, coverage, mutants, ...

Every one of the 12 runs compared every framer word with the model and
passed, so the RTL's window power and step match the model's in every case.
The mutant, coverage and gate-level checks were not run on the new case.
