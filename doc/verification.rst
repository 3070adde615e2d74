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
     - clamped commands and a direct step from 255 to 256, R10, R11, then
       the ``adjacent_carrier`` case: received and cleaned samples with
       neighbouring carriers 5 MHz away, S3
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

R1 (scan shift with a long run of zeros) is covered by the scan shift check
(``make scan-shift-check``), which flushes 2,000 zeros, 2,000 ones and a
random pattern through all 20 chains of the routed top with its four
partitions and compares every bit at the ports. R5 (two-stage multipliers
at the slow corner) is covered by placed and routed timing. R2 is covered by
the sign-off's gate-level runs from random and all-ones memory contents.
``make control-x-check`` runs the routed netlist in four states from X and
finds no framer or ring control output unknown after reset. Both run
without cell delays, so hold in shift mode is left to static timing.

The bench starts every run by asserting both resets once with ``test_mode``
high, which routes each reset root straight from its pin, and then resets
again through the synchronizers at the minimum length. A two-state simulator
can otherwise start with a reset root at 0 that never falls, and registers
behind a closed clock gate then keep a random value through reset.

Results
-------

In the sign-off command's function checks every bench run passed in
Verilator, with 12 runs taking about 15 s of simulation together. Coverage
is 99.5% of lines and 99.4% of branches at the top, and 99.7% and 99.8% in
the partition. The first mutant check (run ``function-1``) left five
survivors in the estimator and five in the partition. The runs
``estimator_move`` and ``controls`` and a core reset with the clock stopped
in the ``resets`` run were added for them (run ``function-2``, commits
248188e and 55debda), and each killed mutant was seen to fail its new test.
The top's check then caught 30 of 30 and 20 of 20, and the partition's 28 of
30 and 20 of 20.

Two partition mutants survive, and no test at the ports can show them:

- ``reset_synchronizer.sv`` line 14, the last stage of the partition's reset
  synchronizer without its reset. The partition's reset root then falls one
  edge later, while the top's own reset root is already low and every
  partition register has an asynchronous reset, so the state converges
  before the partition can leave reset.
- ``reference_buffer.sv`` line 59, bit 0 of the read count inverted. The
  buffer then keeps reading after its window reads until the next slot
  start. The lanes load only the reads of cycles 1 to 4, and reads change no
  memory, so no output changes. The RTL's own ``write_after_reads``
  assertion does catch it, but the mutant check removes assertions.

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
- The bench itself runs no scan: ``scan_en`` and ``test_mode`` are 0 after
  the power-up reset. Scan is flushed only on the netlist, without a capture
  cycle.
- A realign command in mid-traffic is not modelled, and the partitions
  expect a slot start every 16 cycles once running.
