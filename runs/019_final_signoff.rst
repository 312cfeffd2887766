Run 019: the whole sign-off with the new bench cases
====================================================

The release-candidate clone of run 017 was brought to commit 5d273eb, which adds the bench cases
``bin_walk``, ``paired_refill`` and ``engine_first_run`` to existing run lines of the design description.
The flow inputs are those of run 017, so ``make signoff`` rebuilt nothing of the layout. It ran with four
layout threads and six sign-off jobs, and ``--record``. Its verdict lines are in
``runs/signoff/019_verdicts.txt`` and its figures in ``runs/signoff.csv``::

   SIGNOFF PASS nosaxa_iba: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff`` itself ends with an error, since its own check ``make check_clock`` fails on the clk
insertion delay (315.2 ps against 300 ps), which stays listed in ``signoff/pending``. Every other own check
passed (route, floorplan, equivalence, scan shift, unknowns after reset, SLVT share).

Mutants. The four survivors of run 017 that the new cases were written for (all-module 0 and 3 and 32,
control 110) are caught. Two survive, as the pending row explains: all-module 7, which is equivalent, and
control 104, which shows only after a core reset shorter than the interface's eight cycles.

.. list-table::
   :header-rows: 1

   * - mutants (sign-off draw)
     - run 017
     - run 019
   * - all modules, caught of those scored
     - bars met, four survivors
     - 29 of 30 (3 equivalent, 1 set aside)
   * - control logic, caught of those scored
     - bars met, two survivors
     - 19 of 20 (2 equivalent)

The layout figures are run 017's: setup +41.4 ps, hold +11.3 ps, 322.75 mW, drop 2.84% and 2.34%. The run
took 110 minutes on six jobs, beside other work on the machine.
