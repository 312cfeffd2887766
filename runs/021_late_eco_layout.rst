Run 021: the late ECO with the promotion bound, its exact patch and its first layout
====================================================================================

Two changes went into the late ECO. The promotion rule of the patched source now refuses a promotion while
the shard's insertion FIFO holds three keys or more, in place of the refusal on a full heap (design review
finding I5, specification sections Promotion and Insertion FIFO). On the patched source the bench's
committed_rate run measures 101% (0% with the old rule), and every bench run of the sign-off command passes
there (1,679 s). The patch step was then made to build from the patched source alone every value that the
random words cannot judge, and the ECO stage ran on its patch for the first time.

Patch. In run 020 two register inputs still differed on the check seeds. Three causes were found on the
words of the tie rule alone:

- A value that the words never toggled was taken as a constant, and one that they rarely toggled could be
  matched to a laid-out net of another function. Such values are now built from the patched source's cells
  down to registers, ports and macro outputs, with no laid-out net reused between them.
- An input found to differ on one seed could differ again after a rebuild that reused laid-out nets. The
  search now runs over 20 seeds, and an input that differs a second time is built from the source alone.
- A child count's low bit (``count_q[i][0]`` of the heap's flip-flop levels) differed on one word in
  16,384 (seed 113, ``g_shard[2]`` level 5 node 21). Every net of its cone that has a counterpart in either
  source agreed at that word. The laid-out write decode between them had been built by synthesis on the old
  compare's relation to its operands, which the new compare breaks. With 1,024 words and 20 seeds one such
  bit still differed, so the low count bits that the change reaches are built from the source alone.

The step reads the frozen database of run 017 and takes about 11 minutes with eight processes. make
eco_gds on commit 9368cb0 gave the same patch and the same layout figures as the runs before it::

   12864 register and macro inputs reached by the changed compares, 92 with an untouched input
   480 reached inputs matching \.g_flops\.count_q\[\d+\]\[0\]$ rebuilt exactly, 16983 new cells
   166 register and macro inputs rebuilt, 0 of them exactly, 22084 new cells
   146 frontiers, 22084 new cells, 1850 pins moved
   register and macro inputs still differing 0 (over 6 seeds)

.. list-table:: Patch variants (patch step only)
   :header-rows: 1

   * - variant
     - source
     - cells added
     - inputs differing on the check seeds
   * - run 020
     - tie rule
     - 11,844
     - 2 (over 3 seeds)
   * - rare values and residuals built exactly, 8 search seeds
     - tie rule
     - 20,790
     - 1 over 3 seeds (``count_q[39][0]``)
   * - first rebuild reusing nets, 20 search seeds
     - tie rule
     - 15,893
     - 2 over 6 seeds (``count_q`` low bits)
   * - the same, 1,024 words
     - tie rule
     - 15,925
     - 1 over 6 seeds (``count_q[51][0]``)
   * - low count bits built exactly, promotion bound as frontiers
     - tie rule and promotion bound
     - 22,084
     - 0 over 6 seeds

Equivalence. The patch alone, before placement (make eco_patch_equiv, four threads), was not proved. The
checker ended INCONCLUSIVE (exit 2) after 877 s, with the frozen synthesis's hints added as well as the
patched one's::

   points that differ, with registers paired by name or behaviour (42): _32466_[0]:data, _32470_[5]:data ...
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The 42 points are ``u_grant.grant_active`` and ``u_grant.grant_count``, the same as in run 018, outside the
changed logic and among the registers that the patch step leaves out because the laid-out netlist is named
apart from the source there. The checker also found 32 registers of the patched source without a partner:
the local index bits of the lower heap level's pair (``u_lower.pair_q`` bits 0 to 7 and 24 to 31) in shards
2 and 3, which the frozen netlist does not hold and the patch did not add (it added them in shards 0 and
1). Whether the patch is wrong there or the checker cannot relate the registers was not settled. The frozen
netlist against the frozen source is proved in 27 s. The same check of the ECO database's netlist (make
eco_equiv) ended the same way after 875 s, on the same 42 points and the same 32 registers.

Layout. The ECO stage (flow/eco_change.tcl) now spreads the new cells with the global placer, the frozen
cells fixed, before the legalizer, since in run 018 the legalizer alone moved 6,125 cells over a dozen rows.
It lets timing repair spend more area and repeats repair and routing up to four rounds::

   eco: 22044 new cells, 40 spares used, 1973 new cells in the strips, 0 cells removed
   eco: setup -3093.6 ps, hold 4.1 ps after placement
   eco: setup -281.0 ps, hold 3.5 ps and 0 router markers after the first route
   eco: setup -156.7 ps, hold 3.4 ps and 0 router markers after round 2
   eco: setup -142.7 ps, hold 3.4 ps and 0 router markers after round 3
   eco: setup -125.7 ps, hold 3.3 ps and 0 router markers after round 4

The sign-off command on the ECO database (``--only frozen,placement,routing,slack``) passed frozen (6 of 6,
with 77 moved cells under except), placement and routing, and left slack open::

   fail setup/func/SS: -0.11656 ns (at least 0), g_shard[1].u_shard.u_heap.u_upper.g_rf64x64.u_ram.macro/rdata_out[20]
   to g_shard[1].u_shard.u_heap.g_level[5].g_flops.count_q[28][0]$_SDFFE_PP0P_/D; 8238 of 46114 endpoints miss, by 501.1 ns in all

.. image:: eco_routed.png
   :width: 480
   :alt: the ECO layout, new cells in red over the frozen cells

The picture (``make eco_picture``, scripts/eco_picture.py, copied to ``runs/eco_routed.png``) shows the
22,145 cells that the ECO database holds beyond the frozen one (the patch's cells and 101 repair buffers),
grouped beside the heap levels of the four shards.

.. list-table:: ECO figures (run 021)
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 22,084 (22,044 new, 40 spares), 64 of them flops
   * - cells removed
     - 0
   * - cells moved, resized
     - 77, 305 (timing repair)
   * - nets rerouted
     - 29,549
   * - changed endpoints' setup slack, before and after
     - +38.8 ps, -125.7 ps (ECO stage's own timing)
   * - changed endpoints' hold slack, before and after
     - +16.0 ps, +3.3 ps
   * - setup at the slow, typical and fast corners (func, sign-off command)
     - -116.6 ps, +90.8 ps, +201.1 ps
   * - hold, worst (sign-off command)
     - +2.1 ps (fast corner)

Cause of the setup miss. 8,238 endpoints miss, 6,025 of them heap nodes (``node_q``) and 989 child
counts. The worst paths run from the upper heap memory's read data through the forwarding multiplexers and
the rebuilt compare into the step's direction, which then fans out to the 64 counts and nodes of level 5.
The new cells are two-input gates of low drive in the order of the source's cells, where the frozen
synthesis had merged the compare into its multiplexers, so the rebuilt cones are deeper than the frozen
ones, which had 38.8 ps to spare. Repair gained 14 to 17 ps a round after the second. A copy of the stage
with nine rounds (not committed) reached -123.8 ps after round 5 and gained nothing in the four rounds
after it, so more rounds of the same repair will not close it: the cones themselves have to be shallower.

Not run: the whole sign-off run of the ECO configuration, its
gate-level runs, and the hand-off views from the ECO database. The sign-off command's mutants check on the
patched source gave 29 of 30 over all modules and 19 of 20 in control logic, with the frozen design's two
listed survivors (7 and 104) and the new compare's mutants caught.
