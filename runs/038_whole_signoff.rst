Run 038: whole sign-off run of the release 1.3 layout
=====================================================

``make signoff NUM_THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_RECORD=--record`` was run on commit 87e6b6f, which
holds run 037's layout and hand-off views. A CI rehearsal of the same commit ran beside it for its first
hour. Make rebuilt no layout stage and wrote the GDS, and every own check passed, the equivalence of the
routed netlist with the source included. The run took 10,597 s in all. The sign-off command's rtl check
ended last, 10,431 s after the command started (6,820 s in run 036), and the command's run ended in::

   SIGNOFF PASS nosaxa_iba: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its verdict lines are in ``runs/signoff/038_verdicts.txt``, and its 36 figures replace those of run 036 in
``runs/signoff.csv`` (``--record``). The three figures added are those of the new bench cases.

Figures of the run
------------------

::

   slack          45 of 45 items; setup +20.3 ps (func, slow corner, from the AXI slave's request register
                  to the register block's strobe), hold +7.1 ps (fast corner, the engine's memory address
                  register to a working memory); estimates on typical macro views
   gatesim        24 of 24 runs of the synthesized and final netlists from random start states
   bench          16 of 16; goals 11 of 11, busy_shard_doorbell_wait_cycles 12,
                  busy_shard_new_backlog_grants_per_kcycle 1000, committed_rate_inprof_many_pct 99,
                  committed_rate_doorbell_flood_pct 101, committed_rate_inprof_burst_pct 103
   clocks         16 of 16; port-register skew 9.1 ps on clk, clock slew 24.4 ps (at most 60)
   mutants        29 of 30 and 18 of 20 caught; survivors all-module 8 and control 103, as in run 036,
                  and control 99
   coverage       98.5% of lines, 97.1% of branches
   drc            no violation; 114,918 markers in 16 rules that stock blocks break too, not judged
   ir             2.84% on VDD, 2.35% on VSS (estimate)
   power          326.5 mW on the sustained workload (estimate)
   rtl            7 of 7 items; 300 of 71,574 compare points rest on 20,000 random cycles, with no difference
   lvs, equiv, crossings, exceptions, constrained, sdc, rebuilt, macros, grid, routing: passed

Against run 036 (release 1.2): setup +34.1 to +20.3 ps, hold +8.4 to +7.1 ps, power 323.3 to 326.5 mW,
synthesized cells 100,609 to 98,965 (the command's count), wire length 897,577 to 882,795 um. Of the bench
figures, committed_rate_inprof_burst_pct went from 110 to 103, committed_rate_inprof_many_pct from 98 to 99
and committed_rate_doorbell_flood_pct from 100 to 101 (a ten-walk share can read up to about 10% either side
of the rate; specification, section Committed-rate guarantee).

Control mutant 99 (``stopping && !run_end`` stuck at 0 in ``iba_maxmin``) was drawn for the first time in
this run, since the new source changed the draw. It changes only the next value of ``satisfied_sum`` while a
stopped run ends. After a stop the engine returns to idle, and every later read of ``satisfied_sum``, at a
pass's evaluation, follows the clear that starts the pass's scan, so the mutant is equivalent by reasoning
(``signoff/pending``). No bench case had cleared CONTROL bit 0 during a run, so the case ``engine_stop`` was
added after this run (commit 641db1a). It fails with the whole stop branch held off by hand, the engine
still busy 200 cycles after the bit was cleared, and passes on the source. The CI rehearsal of commit
641db1a ended with exit 0 after 4,069 s, and its mutants check (2 of 2) still lists all-module 8 and
control 99 and 103 as survivors. The mutants check was not run again on the whole sign-off's build.

The CI rehearsal of commit 87e6b6f in a clean clone with an empty HOME ended with exit 0 after 3,581 s: the
lock, design and bench run (16 of 16), coverage (3 of 3), mutants (2 of 2), the own checks with their
failing cases, and the layout to its route check and equivalence.

Not run: the release run (``--release``) of this layout.
