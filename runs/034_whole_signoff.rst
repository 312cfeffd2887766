Run 034: whole sign-off run of the release 1.1 layout
=====================================================

``make signoff NUM_THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_RECORD=--record`` was run on commit 66547e9, which
holds run 032's layout and hand-off views and the testbench corrected after run 033. For its first hour a
CI rehearsal ran beside it. Make rebuilt no layout stage (synthesis and placement were run again after a
picture had been drawn with another thread count, and gave the same placement, so the later stages
stood), and every own check passed. The sign-off command's whole run took about 7,430 s and ended in::

   SIGNOFF PASS nosaxa_iba: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its verdict lines are in ``runs/signoff/034_verdicts.txt``, and its 31 figures replace those of run 030 in
``runs/signoff.csv`` (``--record``).

Figures of the run
------------------

::

   slack          45 of 45 items; setup +26.2 ps (func, slow corner, between shard 1's heap macros),
                  hold +6.5 ps (fast corner, shard 3's RMW operand stage); estimates on typical macro views
   gatesim        24 of 24 runs of the synthesized and final netlists from random start states
   bench          16 of 16; goals 9 of 9, committed_rate_inprof_burst_pct 100
   clocks         16 of 16; port-register skew 7.8 ps on clk, clock slew 25.6 ps (at most 60)
   mutants        29 of 30 and 19 of 20 caught; survivors all-module 8 and control 103, as in run 030
   coverage       98.4% of lines, 97.0% of branches
   drc            no violation; 119,320 markers in 16 rules that stock blocks break too, not judged
   ir             2.84% on VDD, 2.35% on VSS (estimate)
   power          325.7 mW on the sustained workload (estimate)
   lvs, equiv, rtl, crossings, exceptions, constrained, sdc, rebuilt, macros, grid, routing: passed

Against run 030 (release 1.0's mends): setup +26.9 to +26.2 ps, hold +8.5 to +6.5 ps, power 322.4 to
325.7 mW, synthesized cells 101,089 to 101,024, wire length 889,432 to 905,220 um.

Not run: the release run (``--release``) of this layout.
