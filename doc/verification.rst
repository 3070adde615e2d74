Verification
============

The design is checked against a bit-exact reference model in Python
(``model/``), written from the specification before the RTL. The model closes
the echo loop itself: it feeds each partition's output through an echo path
back into the converter stream, and writes what the converter delivers and
what the framer must send as case files under ``tests/cases``. The top-level
testbench (``tb/``) replays a case at the pins, configures the design through
ring packets and compares every framer word with the model. Because the RTL
is exact, the replayed stream is the one that the closed loop would give.

``tb/README.rst`` lists the bench's runs and what each checks. This page
says what they cover, what the sign-off command found, and what is not
covered yet.

Runs and the review findings
----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - four carriers with echo, exact outputs, ``cycles_per_sample``, R4, S1
   * - ``delay_step``
     - steps of +1, -1, +5 and past the range, ``step_recovery_samples``, R3
   * - ``estimator``
     - acquisition, confirmation and tracking at a fractional delay,
       ``delay_apply_cycles``, R12, S1, S2, F1
   * - ``weak_peak``
     - searches that find only noise, S2
   * - ``converter_errors``
     - missing and out-of-phase samples with a delay command on time, R9
   * - ``clamp_direct``
     - clamped commands and a direct step from 255 to 256, R10, R11
   * - ``resets``
     - each reset alone and both together in mid-traffic, an access right
       after each reset
   * - ``ring``
     - every block's registers through the ring, pass-through, fetch, busy,
       packet spacing, two node numbers, R6, R13, S5
   * - ``reset_crossing``
     - resets at the minimum length in each ring cycle of a transfer, from a
       random start, R7, S6
   * - ``framer_pacing``
     - sparsest legal pacing and an illegal one, R8

R1 (scan shift with a long run of zeros) and R5 (two-stage multipliers at the
slow corner) are covered by the scan shift simulation and by placed timing.
The scan shift simulation is not written yet. R2 is covered by the sign-off's
gate-level runs from random and all-ones memory contents.

The bench starts every run by asserting both resets once with ``test_mode``
high, which routes each reset root straight from its pin, and then resets
again through the synchronizers at the minimum length. A two-state simulator
can otherwise start with a reset root at 0 that never falls, and registers
behind a closed clock gate then keep a random value through reset.

Results
-------

In the sign-off command's function checks (run ``function-1``, commit
96fb201) every bench run passed in Verilator, coverage passed, and the
mutant check passed with 26 or more of 30 mutants and 14 or more of 20
control mutants caught. Five mutants survived, all in the estimator.

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - status
   * - ``delay_tracker.sv`` line 221
     - bit 15 of the tracked offset stuck at 1
     - survives
   * - ``peak_tracker.sv`` line 182
     - bit 22 of the magnitude sum inverted
     - survives
   * - ``pilot_delay_line.sv`` line 65
     - bit 2 of the positioning count stuck at 0
     - survives
   * - ``search_sequencer.sv`` line 47
     - the snapshot gate's enable stuck
     - survives
   * - ``search_sequencer.sv`` line 122
     - the first dwell slot adding onto old sums
     - survives

Each needs a better test: a second search whose peak lies at another lag, a
search decided near the acceptance threshold, a long pilot positioning, and
a register write during a search.

Known gaps
----------

- ``delay_apply_cycles`` is derived at slot resolution. The bench cannot see
  the decision register, so it takes the decision cycle from the
  specification's schedule and the first sample with the new delay from the
  exact comparison.
- No write at 4-cycle packet spacing was refused at the functional clock
  periods, so the busy path of a register request is only exercised by a
  fetch that follows its read closely.
- A register access performed twice is visible only through the
  write-one-to-clear tests.
- Scan is not simulated: ``scan_en`` and ``test_mode`` are 0 after the
  power-up reset.
- Clear-taps and partition control writes during traffic are in no case.
- A realign command in mid-traffic is not modelled, and the partitions
  expect a slot start every 16 cycles once running.
