Run 029: whole sign-off run of the defect mends
===============================================

``make signoff NUM_THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record`` was run on commit 9930f7b, which
holds the layout of run 028 and its hand-off views. It rebuilt nothing, ran the own checks (all passed, run
028) and then every check of the sign-off command. A clean-checkout CI run of the same commit ran beside it
for its first hour, so the check times below are longer than an idle machine gives.

Checks reported when this record was written::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 2798 s
   PASS  lvs          7 of 7 items passed, 3045 s
   PASS  crossings    6 of 6 items passed, 6248 s
   PASS  bench        16 of 16 items passed, 6648 s
   PASS  parasitics   3 of 3 items passed, 7163 s
   PASS  electrical   13 of 13 items passed, 7163 s
   PASS  slack        45 of 45 items passed, 7174 s
   PASS  corners      11 of 11 items passed, 7174 s
   PASS  power        4 of 4 items passed, 7340 s
   PASS  coverage     3 of 3 items passed, 9025 s
   PASS  grid         7 of 7 items passed, 9132 s
   PASS  ir           2 of 2 items passed, 9598 s

The ir check read a static drop of 2.83% on VDD and 2.34% on VSS (estimates, since the macros have typical
views only).

The rebuilt check found the LEF abstract, the pin order and both Liberty views equal to the committed ones.
Worst slack in the command's own analysis (first path of each report)::

   func   slow  setup +56.5 ps  hold +32.7 ps
   func   typ   setup +98.7 ps  hold +20.9 ps
   func   fast  setup +121.3 ps hold +12.9 ps
   shift  slow  hold +36.5 ps, typ hold +22.5 ps, fast hold +16.0 ps

The mutants check of the CI run of the same commit passed (2 of 2 items). The
mutants check left two survivors, all-module 8 and control 103, the mutations that runs 019 and 021 left as
7 and 104 (``signoff/pending``).

Not reported when this record was written: rtl, mutants, gatesim, routing, macros, drc, clocks, sdc, constrained, exceptions, levels, goals, faults and record, and so the verdict. The
gate-level runs of the netlists were still compiling. ``runs/signoff.csv`` is not renewed.
