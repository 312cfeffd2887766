Run 040: whole sign-off run of run 039's final layout, stopped, and the drc and slack checks on their own
=========================================================================================================

``make signoff NUM_THREADS=8 SIGNOFF_THREADS=12 "SIGNOFF_RECORD=--record --seed 5"`` was run on commit
061eda4, which holds run 039's final layout and its hand-off views; ``--seed 5`` draws the windows of the
drc check that cover the place of release 1.3's V0.M1.AUX.3 fault. Make rebuilt no layout stage, and every
own check passed: the route check, the M1 check, the floorplan, the equivalence of the routed netlist with
the source, the scan shift through all 16 chains, the four-state reset run, the SLVT share, the clock check
and the queue-occupancy model.

The run did not end, and no figure of it was recorded in ``runs/signoff.csv``:

- A first attempt, started beside a CI rehearsal and two whole-die DRC runs of the project's, was ended by
  the kernel's out-of-memory killer 33 minutes in. Its drc check's own deck had by then run over the whole
  die and found no gap at short edges (12 rules ran).
- The second attempt passed lock (2 of 2 items), rebuilt (4 of 4), size (2 of 2), structure (7 of 7), design
  (14 of 14), placement (4 of 4), crossings (6 of 6) and lvs (7 of 7), and its drc check's own deck again
  found no gap over the whole die. Its bench and coverage checks stopped with "make had not finished after
  60 minutes" on the build of the simulator's model, which ran beside the three builds of the same model of a
  CI rehearsal (that rehearsal failed the same way in its bench, coverage and mutants runs). The run was then
  stopped, 73 minutes in, before its other checks ended.

The drc and slack checks were then run on their own on the same layout, beside a CI rehearsal alone:

``signoff run signoff/nosaxa_iba.toml --only drc --seed 5 -j 4`` (4,137 s; the draw that covers release
1.3's fault)::

   PASS  drc          4 of 4 items passed, 4137 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
           note: 118457 markers lie in 15 rules that stock blocks break too, and are not judged

Its own deck found no gap at short edges over the whole die, and the kit's deck no marker beyond the stock
rules in its windows. Against the same draw on release 1.3 (run 039) the V0.M1.AUX.3 marker is gone, and of
the stock rules V1.S.4 went from 23 to 6 markers, M4.S.3 from 57 to 31 and GATE.S.1 from 44 to 22; the
others moved by a few percent.

``signoff run signoff/nosaxa_iba.toml --only slack,electrical -j 2`` (2,644 s)::

   PASS  electrical   13 of 13 items passed, 2639 s
   PASS  slack        45 of 45 items passed, 2644 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64 are estimates: the
           timing views are typical only
   figures: period_ns=0.9009 setup_slack_ns=0.029654 hold_slack_ns=0.009648

Setup is +29.7 ps in func at the slow corner, from the AXI slave's request register to the register block's
write data (+20.3 ps in run 038); hold is +9.6 ps at the fast corner in both modes, from the engine's memory
write data register to a heap level's scan input (+7.1 ps in run 038). Both are estimates on the macros'
typical-only views.

Not run on this layout: the command's bench, coverage, mutants, gatesim, rtl, equiv, power, ir, clocks, sdc,
constrained, exceptions, grid, routing, macros, parasitics, corners and goals checks as part of a whole run,
and the release run (``--release``). The checks that the stopped run had passed were not repeated. The source and testbench are those of run 038 but for the bench case
``engine_stop``, so run 038's bench, coverage and mutants figures stand for them; its timing, power and drop
figures are of release 1.3's layout.

The CI rehearsals of commits a8450a6 (beside the stopped run) and again a8450a6 (beside the two runs above
only) passed every part of ``make ci`` but the bench and coverage runs, whose builds of the model had not
finished after 60 minutes; the second also had its mutants run cut short when make stopped. The bench's
model is a C++ file of 17.6 MB. ``signoff/nosaxa_iba.toml`` now sets ``patience = 2``, which doubles every
time-out of the command; no CI rehearsal has run with it.
