Run 027: make signoff on a clean checkout of both configurations
=================================================================

``make signoff`` was run on a fresh clone of commit b318fc1 with an empty ``build/`` folder, eight threads
for the flow and for the sign-off command (``make signoff NUM_THREADS=8 SIGNOFF_THREADS=8``, 15 cores, no
other run beside it). It built the frozen database to GDS, the patched source and the ECO database to GDS,
and the hand-off views, then ran the project's own checks and the command's whole run on each
configuration, one after the other. The whole target took 12,519 s: about 25 minutes of building,
4,456 s for the frozen configuration and 6,299 s for the ECO configuration.

The run rebuilt everything byte for byte. The ECO's patch file is identical to run 025's. The ECO stage's
summary gives the figures of run 025 again, and the four committed hand-off views (LEF, pin order, slow and
fast Liberty) equal the views just built::

   cells added 48112 (48061 new, 51 spares)
   cells removed 41619
   cells moved 0
   cells resized 0
   nets rerouted 111045
   changed endpoints setup slack before 33.8 ps after 2.0 ps
   changed endpoints hold slack before 16.0 ps after 4.1 ps

Verdicts
--------

The frozen configuration passed every check::

   PASS  mutants      2 of 2 items passed, 4456 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS nosaxa_iba: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO configuration passed every check but the listed cells-added goal::

   PASS  frozen       6 of 6 items passed, 2300 s
   PASS  gatesim      24 of 24 items passed, 4813 s
   OPEN  goals        7 of 8 items passed, 0 s
           fail cells_added: 52645 (at most 8000) [open: listed in signoff/pending]
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF OPEN nosaxa_iba_eco (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults

The verdict lines are in ``runs/signoff/027_verdicts.txt`` and ``runs/signoff/027_eco_verdicts.txt``. In
the second file the pending row's reason after ``open:`` is shortened to a pointer to ``signoff/pending``.
The run was made without ``--record``, and both configurations matched the 25 recorded figures.

Own checks. The route, floorplan, scan (20,776 scan flops on 16 chains of 1,298 to 1,299, every chain
shifts), unknowns after reset, SLVT share (6.4%) and FIFO bound checks passed, and so did the three
equivalence proofs (frozen netlist, patched synthesis, ECO netlist). ``make check_clock`` failed on the
clk insertion delay of 297.7 to 315.2 ps against 300 ps, the listed miss ``clock_insertion``, so ``make
signoff`` ended with an error (exit 2), as the README states.

.. list-table:: Figures from the sign-off command (run 027)
   :header-rows: 1

   * - figure
     - frozen
     - ECO
   * - setup slack, func at the slow corner
     - +41.4 ps
     - +14.6 ps
   * - hold slack, fast corner
     - +11.3 ps
     - +2.4 ps
   * - power
     - 322.75 mW
     - 324.93 mW
   * - static drop
     - 2.84%
     - 2.84%
   * - cells added, removed, moved, resized
     - \-
     - 52,645, 41,619, 0, 0

Power and drop are estimates, since the macros have typical-only views. Every figure equals that of the
earlier run of the same database (runs 019 and 025), so the frozen database's sign-off and the ECO's open
goal stand on the commit named above as well.

Not run: the release bars (``--release``), which run 024 gave on commits 75923d5 and 598d8ca.
