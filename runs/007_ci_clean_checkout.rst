Run 007: CI on a clean checkout
===============================

``.ci/run`` was run on a fresh clone of commit 64037da with an empty home folder and a plain ``build/``
folder. It passed in 36 minutes with 8 pinned threads for the layout and 4 for the checks.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 340 s
   SIGNOFF PARTIAL (lock, design, bench, mutants)
   PASS  constrained  19 of 19 items passed       (early run on the placed DEF)
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   pass  utilization 59.0% over the L's core, target 62.0% + 2.0
   open  router violations 17 (listed in the pending file as route_router_violations)
   pass  setup slack 7.6 ps
   pass  hold slack 6.9 ps
   EQUIVALENT (exit 0), routed netlist against the RTL, scan_en = 0 and scan_mode = 0, 22 s
   scan shift: all 16 chains pass (1,249 or 1,250 flops)
   pass  SLVT share 11.6% of the standard cells, limit 25%

Each own check's failing case failed as expected: a cut scan chain, a control flop without its reset, a
gate changed at ``grant_valid`` (not equivalent), a floorplan outside its targets, and a placement with 60%
SLVT cells. The route and its figures were the same as run 005, so the flow repeats with pinned threads.
