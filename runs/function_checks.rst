Bench, mutants and coverage
===========================

These runs held the RTL to the sign-off command's function checks, each with
an output folder of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - ``--only lock,design,bench`` at c5410ac, with cases written before the
     pose model raised ``last`` on every solve
     - bench
     - FAIL: six runs failed on the pose beats, because the committed cases
       were older than the model. The cases were regenerated, and
       ``make cases-check`` now fails CI when they fall behind the model.
   * - ``--only lock,design,bench,mutants -j 6`` after the pivot floor rule
       was settled
     - bench, mutants
     - PASS: all twelve runs, ``bench_stall_beats`` 0,
       ``bench_solve_cycles`` 12,560. Mutants caught: 28 of 30 over all
       modules and 16 of 20 in control logic, with six survivors.
   * - The same, after cases for four survivors were added
     - bench, mutants
     - PASS: 30 of 30 and 18 of 20. Mutant 103 survives, and mutant 109 is
       argued to be unobservable at the pins (``doc/verification.rst``).
   * - ``--only mutants -j 4``, after a case for mutant 103 was added to
       the workload run
     - mutants
     - PASS: 30 of 30 and 19 of 20. Mutant 109 is the only survivor, and
       ``bench_solve_cycles`` is now 12,703 on the changed workload frame.
   * - ``--only coverage -j 4``
     - coverage
     - PASS: 98.8% of lines and 96.9% of branches, against 90%.

The uncovered branches are listed by the tool in its
``coverage/uncovered.txt``. Most are defaults of case statements and arms
that the tied ``last`` input of the solve step switches off.
