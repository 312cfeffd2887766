Run 031: release run of the defect mends
========================================

``signoff run signoff/nosaxa_iba.toml --release -j 12`` was run on commit 1e40491, which holds the layout
of run 028, its hand-off views, and the figures that run 030 recorded in ``runs/signoff.csv``. A release
run makes every check of a whole run, compares the figures with ``runs/signoff.csv`` and accepts no
open check. It took 5,966 s, beside a clean-checkout CI run for its first 42 minutes, and ended in::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS nosaxa_iba: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of run 030 came out the same (setup +26.9 ps, hold +8.5 ps, 101,089 cells, 322.4 mW, every
bench figure), and the mutants check again left the two survivors of ``signoff/pending``. Its verdict lines
are in ``runs/signoff/031_release_verdicts.txt``.

No release tag was made for this run.
