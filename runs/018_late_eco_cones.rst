Run 018: the late ECO as copied cones, on the promotion and floor database
==========================================================================

The late ECO (equal keys of one class go to the lower VF index) was moved onto the design with the
committed-rate promotion and the virtual-time floor. Its frozen database is run 015's routed final
database, copied into the ECO build. The patched source was synthesized with the frozen build's script at
four threads, and the ECO stage ran on three cores with four threads.

Source and bench. The source patch applies to the new source unchanged apart from offsets. The model's
same-shard order check now works on tag ranges, so the bench patch gained its own tie rule there: with both
tags known and equal, the lower VF must go first. On the patched source the simulator passes tied_tags and
every other run but two, and the frozen source fails tied_tags (make test_eco_bench)::

   BENCH ERROR at cycle 2566 (tied_tags): VF 88 (class 1 tag 125) granted before VF 68 (class 1 tag 125)
   frozen source refused on the tied keys as expected

The axi_resets and axi_under_load run fails the same way on the frozen source, as it is listed for the
frozen design. The other, committed_rate, fails on the patched source only (the frozen source passes it)::

   committed rate: 0 bytes in 5460 ticks at 120 bytes per tick (65536 before), 30098 grants of the block
   BENCH FAIL 1 errors, first: committed_rate: VF 21 received 0% of its committed rate

Its cause was not found in this run. In that case every other VF holds an excess key of the largest
inverse, so their tags tie often, and VF 21 (local index 5 of shard 1) loses every such tie to a lower
index once the tie rule holds.

Patch. The earlier patch moved the loads of each old net whose function was gone to a new net that agreed
with it on random words, and 409 registers came out different in the equivalence check. The new patch
(scripts/eco_cones.py) takes the patched synthesis's whole cone for every changed endpoint. Inside a cone
an old net is kept only where it is known to compute the same function, in one of two ways: its driver has
the same truth table over the same inputs (buffers, sizes, threshold voltages and swapped inputs set
aside), or the two cones, cut at old nets already kept and at registers, agree on every value of the cuts
(at most 16 cuts). Endpoints were found by simulation, 256 words of shared register values::

   changed endpoints 3678 in 3670 registers and macros
   new registers added 96
   gates proved equal to an old net 2315
   cells added 20570, removed 7342, pins rewired 3678
   endpoints still differing 0

Between the laid-out netlist and its own synthesis 11,713 registers already have a different cone
structure, since the layout's repairs rewrite gates. Between the frozen and the patched synthesis 17,422
registers do. Structure alone therefore cannot tell the changed endpoints, and the new registers are the
local index bits of each shard's head entry, which the frozen synthesis had removed as unread.

Equivalence. The frozen database with this patch alone (before placement, make eco_patch_equiv, built from
the first version of the patch, which kept old nets by truth table of a single driver only) was not proved
against the patched source. The checker ended without an answer (exit 2) after 1,151 s, with 42 points
that differed from a start state that it could not relate to the golden's::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset,
   which may be axi_rst_n=0, rst_n=0

A second run of the same job from the core and bus resets (16 cycles) used up its budget at 1,471 s and
ended the same way, on the same 42 points, first ``u_grant.grant_active`` and ``u_grant.grant_count``. The
reset was therefore not kept in the job. Every rebuilt endpoint agreed with the patched synthesis on words
of other seeds, but 945 endpoints that seed 7 had shown equal differed on seed 17 (948 on seed 19), among
them ``u_select.pick_tag`` and the level-1 heap nodes of every shard. These endpoints were never rebuilt.
The patch now takes every endpoint that differs on any of eight seeds.

Layout. The ECO stage (commit 5247bf6) ran on run 015's database with the second version of the patch
(20,532 new cells after 38 spares took the place of others, 7,342 cells removed). It placed each new cell
at the middle of the cells on its nets, six passes in the patch's order. A copied cone reaches from its registers to its
endpoint, and the gaps between the locked frozen cells held too few sites near those middles::

   [WARNING DPL-9537] On the routed layout 6125 cell(s) moved over 12 rows, eco_cell_9644 by 20.2 um,
   since no place was free nearer. Check the timing after the route.

The first detailed route of the 16,451 touched nets began with 26,132 violations and ended clean. On the
extracted wires the stage then read::

   eco: setup -436.5 ps, hold 7.1 ps and 0 router markers after the first route

The second round (setup repair on those wires and a second route) began with 7,040 router violations and
was stopped for time, so the stage wrote no database, no summary and no list of moved cells. In that run the frozen cells were locked by place alone. The stage now also keeps a resized frozen
cell free to move.

.. list-table::
   :header-rows: 1

   * - step of the ECO stage (run 018)
     - setup (ps)
     - hold (ps)
     - note
   * - frozen database, changed endpoints
     - +53.3
     - +14.8
     - extracted wires of run 015
   * - after placement, whole design
     - -7,339.6
     - -6.6
     - new nets on estimates
   * - after repair, whole design
     - -299.3
     - +2.0
     - 4,606 setup endpoints still failing; 188 buffers and 57 resizes for slew and load, 131 resizes
       for setup, 73 hold buffers and 20 resizes for hold
   * - after the first route, whole design
     - -436.5
     - +7.1
     - extracted wires, 0 router markers

Not run: the ECO stage to its end, the equivalence check of an ECO layout,
the patch of eight seeds in the layout and the sign-off run. The slack on the widened compares after the
ECO is therefore not known.

With eight seeds the patch takes 6,175 endpoints, and the count still grew on the last seed (6,048 after
seven), so random words do not find every endpoint that the tie rule changes::

   changed endpoints 6175 in 6167 registers and macros
   gates proved equal to an old net 2774
   cells added 24857, removed 12382, pins rewired 6175

This patch was neither checked for equivalence nor laid out.
