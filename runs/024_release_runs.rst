Run 024: release runs
=====================

The sign-off command's release bars were run on both configurations (``signoff run ... --release``). A
release run makes every check of a whole run, compares the figures with ``runs/signoff.csv`` and accepts
nothing open.

Frozen configuration. The run on commit 75923d5 (four jobs, 8,044 s) ended in SIGNOFF PASS, with 30 checks
passed, the 25 recorded figures of run 019 matched, and the goals met::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS nosaxa_iba: 30 passed; not applicable: frozen, antenna, levels, faults

Its verdict lines are in ``runs/signoff/024_frozen_release_verdicts.txt``. The frozen database, its
configuration and the committed LEF and pin order that it compares are the same on every later commit of
this record.

ECO configuration. The run on commit 598d8ca (run 025's layout, four jobs, beside the whole run
of run 025) ended in SIGNOFF FAIL on the listed cells-added goal alone, since a release accepts nothing
open. Every other check passed, and the 25 recorded figures matched::

   FAIL  goals        7 of 8 items passed, 0 s
           fail cells_added: 52645 (at most 8000) [listed in signoff/pending]
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL nosaxa_iba_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

Its verdict lines are in ``runs/signoff/024_eco_release_verdicts.txt``. A first release run of the ECO
configuration on commit 75923d5 was stopped, since its build folder held no ECO GDS, and a second one was
ended by the machine (exit 137) before it had passed the design check.
