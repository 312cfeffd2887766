Run 036: whole sign-off run of the release 1.2 layout
=====================================================

``make signoff NUM_THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_RECORD=--record`` was run on commit 7441289, which
holds run 035's layout and hand-off views. A CI rehearsal of the same commit ran beside it for its first
hour. Make rebuilt no layout stage, and every own check passed, the equivalence of the routed netlist with
the source included. The run took 6,970 s in all, and the sign-off command's run ended in::

   SIGNOFF PASS nosaxa_iba: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its verdict lines are in ``runs/signoff/036_verdicts.txt``, and its 33 figures replace those of run 034 in
``runs/signoff.csv`` (``--record``). The two figures added are the goals of the new committed-rate loads.

Figures of the run
------------------

::

   slack          45 of 45 items; setup +34.1 ps (func, slow corner, from the AXI slave's request register
                  to the register file's address), hold +8.4 ps (fast corner, shard 3's RMW to a heap
                  level's scan input); estimates on typical macro views
   gatesim        24 of 24 runs of the synthesized and final netlists from random start states
   bench          16 of 16; goals 11 of 11, committed_rate_inprof_many_pct 98,
                  committed_rate_doorbell_flood_pct 100, committed_rate_inprof_burst_pct 110
   clocks         16 of 16; port-register skew 6.0 ps on clk, clock slew 29.7 ps (at most 60)
   mutants        29 of 30 and 19 of 20 caught; survivors all-module 8 and control 103, as in run 034
   coverage       98.4% of lines, 97.1% of branches
   drc            no violation; 120,532 markers in 16 rules that stock blocks break too, not judged
   ir             2.83% on VDD, 2.34% on VSS (estimate)
   power          323.3 mW on the sustained workload (estimate)
   rtl            7 of 7 items; 210 of 71,514 compare points rest on 20,000 random cycles, with no difference
   lvs, equiv, crossings, exceptions, constrained, sdc, rebuilt, macros, grid, routing: passed

Against run 034 (release 1.1): setup +26.2 to +34.1 ps, hold +6.5 to +8.4 ps, power 325.7 to 323.3 mW,
synthesized cells 101,024 to 100,609 (the command's count), wire length 905,220 to 897,577 um. Of the
bench figures, committed_rate_held_queue_pct went from 105 to 104 and committed_rate_inprof_burst_pct from
100 to 110 (a ten-walk share can read up to about 10% either side of the rate; specification, section
Committed-rate guarantee), and the others are those of run 034.

The CI rehearsal of commit 7441289 in a clean clone with an empty HOME ended with exit 0 after 3,223 s: the
lock, design and bench run (16 of 16), coverage (3 of 3), mutants (2 of 2), the own checks with their
failing cases, and the layout to its route check and equivalence.

Not run: the release run (``--release``) of this layout.
