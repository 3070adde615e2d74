Held candidate replaced
=======================

Cause
-----

Rule 3 of the tracker replaces a held candidate with an accepted measurement
that lies more than one sample from it and outside ``move_limit`` of any
tracked delay (specification, Tracking and decision). No case up to commit
b5fd43f gave an output that depends on it. An RTL fault that removes the
assignment of ``candidate_base`` in ``delay_tracker.sv`` keeps it at its
reset value, so ``candidate_offset`` is the fraction alone, within +-8, and
every held candidate is confirmed. The model with rule 2 changed the same
way gives every committed case's framer words unchanged.

Test
----

The ``candidate_replace`` case (verification notes, Candidate replacement)
steps the loop delay between searches of G = 1 and N = 64, so that a held
candidate is replaced in top slots 241 and 481, before and after the first
confirmation, and each replacement is confirmed by the next search. It runs
after ``resets`` in ``+test=resets +seed=7 +also=candidate_replace``. The
RTL was not changed.

.. list-table::
   :header-rows: 1

   * - run, Verilator build of the sign-off's bench
     - the RTL
     - a scratch copy with the ``candidate_base`` assignment removed
   * - ``+test=resets +seed=7 +also=candidate_replace``
     - BENCH PASS, 2.05 s
     - BENCH FAIL, 1,356 framer words and 6 reads wrong
   * - ``+test=resets +seed=7``
     - BENCH PASS, 1.47 s
     - BENCH PASS

The faulty copy's first lines::

    MISMATCH case candidate_replace word 964 (sample 241 carrier 0) in core cycle 28751: expected 0111510bc got 01039134e
    ERROR core cycle 34675 at 293879.3 ns: reads.hex line 5: block 0 address 14 reads 61, expected 60 (mask ff)
    ERROR core cycle 34827 at 295159.3 ns: reads.hex line 7: block 0 address 16 reads 4a, expected 47 (mask ff)
    [306039.3 ns] 6 bench errors, 1356 output mismatches, 0 ring errors, 0 framer errors; 7606 ring bytes checked
    BENCH FAIL

The top's function check with the new run (``signoff run
signoff/echo_canceller.toml --only lock,design,bench,coverage,mutants -j
6``) and its gate-level check on a layout rebuilt from the same commit
(``--only gatesim -j 8``)::

    PASS  bench        16 of 16 items passed, 170 s
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 635 s
    PASS  gatesim      24 of 24 items passed, 162 s

Coverage stays at 2,327 of 2,332 lines and 1,185 of 1,187 branches, as in
run signoff-11, and the mutant check at 29 of 30 and 19 of 20. The
survivors are ``sample_capture.sv`` line 74 in the draw over all modules,
as in run signoff-11, and ``channel_filter.sv`` line 138 in the control
draw. The 12 runs took 48 s
together while a bench compile ran on 8 threads beside them, over the 40 s
that the sign-off asks for, as before this case on a busy machine. No full
sign-off was run, since the RTL, constraints and layout did not change.

Model runs of every case with the bound of rule 2 changed give the same
words and reads for any bound from 9 to 28 sixteenths, so the bound itself
is held only to that range (verification notes, Known gaps).
