Run 025: the late ECO with the frozen cells locked through repair
=================================================================

Run 022's ECO stage moved 7 frozen cells, against the ECO's goal of none. Its pending row gave the cause as
timing repair resizing frozen cells and the legalizer then moving them. A trial stage that only kept the
frozen cells' masters (dont-touch) resized none and still moved 12. A second trial counted the frozen cells
that had left their sites after each step: none after global placement and the first legalization, one
after the first ``repair_design`` (``rebuffer2954``, one site) and twelve after the repair of the second
round, all by one to three sites along their rows. The resizer legalizes the buffers that it inserts by
shifting the cells beside them, and the frozen cells were only locked during the project's own
legalization, not during the repair.

Fix. From the first repair to the last round, every frozen cell at its start site is locked and marked
dont-touch, so the resizer sizes and buffers only the new logic (``flow/eco_change.tcl``, commit afbf907).
The patch is the same as run 022's::

   cells added 48112 (48061 new, 51 spares)
   cells removed 41619
   cells moved 0
   cells resized 0
   nets rerouted 111045
   changed endpoints setup slack before 33.8 ps after 2.0 ps
   changed endpoints hold slack before 16.0 ps after 4.1 ps
   worst setup slack 2.0 ps, hold 3.0 ps

.. list-table:: ECO stage, before and after (ECO stage's own timing)
   :header-rows: 1

   * - figure
     - run 022
     - run 025
   * - frozen cells moved, resized
     - 7, 55
     - 0, 0
   * - setup after the first route, ps
     - -106.5
     - -129.1
   * - setup, hold at the end, ps
     - +1.9, +4.5
     - +2.0, +3.0
   * - rounds of repair and routing
     - 3
     - 3

The ECO netlist is proved equal to the patched synthesis register by register again (``make eco_equiv``,
13 s). ``[frozen] except`` now lists only the 41,619 removed cells (``make eco_except``), and both Liberty
views in ``handoff/`` were rebuilt from the new database; the LEF and the pin order did not change.

Sign-off. The whole run of ``signoff/nosaxa_iba_eco.toml`` on commit 598d8ca (eight jobs, ``--record``,
beside the release run of run 024) ended in SIGNOFF OPEN, every check passed and the cells-added goal
listed; cells moved now meets its goal (verdict lines in ``runs/signoff/025_eco_verdicts.txt``)::

   OPEN  goals        7 of 8 items passed, 0 s
           fail cells_added: 52645 (at most 8000) [open: listed in signoff/pending]
   SIGNOFF OPEN nosaxa_iba_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

.. list-table:: Whole runs of the ECO configuration
   :header-rows: 1

   * - item
     - run 023 (run 022's layout)
     - run 025
   * - setup, func, slow corner, ps
     - +9.8
     - +14.6 (lower heap memory of shard 2 to ``u_upper.pending_entry[20]``)
   * - hold, fast corner, ps
     - +3.8
     - +2.4 (heap level 6 ``operation_carried[16]`` to the scan input of ``u_lower.valid[55]``, shard 1)
   * - cells moved, command's count
     - 7
     - 0
   * - cells added, command's count
     - 52,785
     - 52,645
   * - power, drop on VDD and VSS (estimates)
     - 325.0 mW, 2.84%, 2.34%
     - 324.9 mW, 2.84%, 2.34%
   * - gate-level runs, mutants
     - 24 of 24, 29 of 30 and 19 of 20
     - 24 of 24, 29 of 30 and 19 of 20

The figures of ``runs/signoff.csv`` (rows ``nosaxa_iba_eco``) were written by this run.
