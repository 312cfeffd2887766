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
The figures that this record first gave as the worst setup and hold slack (+56.5 ps setup in func at the
slow corner, +12.9 ps hold at the fast corner) were read from the first path of the command's timing
reports. The first path of the setup report is the bound of ``rst_n`` to the clear pins (a recovery check),
not the worst register-to-register path. The slack check's own items, read in run 030 on the same layout,
give +26.9 ps of setup and +8.5 ps of hold.

The mutants check of the CI run of the same commit passed (2 of 2 items). The
mutants check left two survivors, all-module 8 and control 103, the mutations that runs 019 and 021 left as
7 and 104 (``signoff/pending``).

The run then passed rtl (7 of 7 items, 9,761 s) and was ended with the machine's session before it
reported mutants, gatesim, routing, macros, drc, clocks, sdc, constrained, exceptions, levels, goals,
faults and record, so it gave no verdict and did not renew ``runs/signoff.csv``. Run 030 is the whole run
of the same layout, with its verdict.
