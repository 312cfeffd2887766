Run 022: the late ECO from the patched synthesis's cones
=========================================================

The equivalence check of run 021 had found 32 registers of the patched source without a partner, and the
patch step's own check had passed. The cause was in the check. A register's output can carry several names
in the word-level reference (``node_q`` of a heap level is also ``flop_node`` of the heap, ``pair_q`` is also
``lower_pair_q``), and the map from register inputs to laid-out flops took the last of them. Only 3,640 of
the 12,864 register and macro inputs that the change reaches could be found in the routed netlist, and the
others were neither rebuilt nor compared. With the register's own name taken, the frontier patch of run 021
left 759 reached inputs on their old logic and 2,646 more inputs differing on the search seeds.

Patch. Three methods were compared on the patch step alone, each checked on every reached input:

.. list-table::
   :header-rows: 1

   * - method
     - cells added
     - cells removed
     - inputs differing on the check seeds
   * - frontiers at the first changed signals, the rest copied from the patched synthesis
     - 31,407
     - 7,310
     - 127 heap node inputs
   * - only the inputs that differ on a search seed copied from the patched synthesis
     - more than 36,800
     - not recorded
     - 264 (node, count and valid inputs that differ only on rare words)
   * - every reached input copied from the patched synthesis, old logic removed
     - 48,112
     - 41,619
     - 0

The last was taken (``make eco_gds``, options in ``eco/eco.mk``). Each reached register or macro input takes
the cone of the patched synthesis down to the routed registers, paired by name, and to the ports and macro
outputs. 96 registers that the frozen synthesis had removed come back as plain flops: the local index bits
of each heap's lower pair and of the shard's head entry. The routed logic that is left without loads is
removed, and is listed under ``[frozen] except`` (``make eco_except``). A first layout of this method
(``pick_tag`` of the selector not yet reached, since the word-level reference has no named ``later``) met
setup at +7.1 ps in the sign-off command; the paired proof below then found ``u_select.pick_tag`` bits 5 and
13 on their old logic, and the selector's ``winner`` now seeds the reached inputs as well::

   12884 register and macro inputs reached by the changed compares, 12788 with an untouched input
   48016 cells copied from the patched synthesis, 0 copied inputs apart from the patched source on the first seed
   41619 laid-out cells left without loads are removed
   register and macro inputs still differing 0 (over 6 seeds)

Equivalence. The patch is proved in two steps. The patched synthesis is proved equal to the patched
source (25 s), and since the ECO netlist now holds the synthesis's registers under the same names, it is
proved equal to the synthesis register by register (mode ``strict``, registers paired)::

   make eco_patch_equiv   EQUIVALENT (exit 0) ... mode strict, register by register   49 s
   make eco_equiv         EQUIVALENT (exit 0) ... mode strict, register by register   12 s
   make test_eco_equiv    frozen netlist refused against the patched synthesis, as expected (exit 2)

The checker's replace mode against the patched source directly, as in run 021, ended inconclusive on this
netlist too (no relation found between the registers, and the wall budget with the reset named).

Layout. The ECO stage is unchanged (``flow/eco_change.tcl``, eight threads)::

   eco: 12788 changed endpoints, setup 33.8 ps, hold 16.0 ps before
   eco: 48061 new cells, 51 spares used, 1357 new cells in the strips, 41619 cells removed
   eco: setup -2522.4 ps, hold -1.9 ps after placement
   eco: setup -106.5 ps, hold 3.9 ps and 0 router markers after the first route
   eco: setup -0.6 ps, hold 4.5 ps and 0 router markers after round 2
   eco: setup 1.9 ps, hold 4.5 ps and 0 router markers after round 3

The copied cones are the synthesis's own, timing-driven structure, and they take the places of the logic
that they replace beside the heap levels. The deep two-input cones of run 021 are gone, and with them its
setup miss.

.. image:: eco_routed.png
   :width: 480
   :alt: the ECO layout, new cells in red over the frozen cells

.. list-table:: ECO figures (run 022)
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 48,112 (48,061 new, 51 spares), 96 of them flops
   * - cells removed
     - 41,619
   * - cells moved, resized
     - 7, 55 (timing repair)
   * - nets rerouted
     - 111,193
   * - changed endpoints' setup slack, before and after
     - +33.8 ps, +1.9 ps (ECO stage's own timing)
   * - changed endpoints' hold slack, before and after
     - +16.0 ps, +4.5 ps

Sign-off. A first layout of the same method, before the selector's winner seeded the reached inputs, was run
through the command's frozen, placement, routing and slack checks: frozen 6 of 6 (41,448 names under
``except``), placement 4 of 4, routing 6 of 6, and slack with every corner and mode met (setup +7.1 ps in
func at the slow corner, hold +6.9 ps at the fast corner), failing only on its pending row, which nothing
failed under any more. The whole run of the ECO configuration on the final layout, on commit 03496d2
(``--record``, four jobs), had not ended when this record was written, after more than two hours. The
checks that it had reported by then (``runs/signoff/022_eco_verdicts.txt``):

.. list-table:: Sign-off checks of the whole run (commit 03496d2)
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt (hand-off views), size, structure, design
     - pass
   * - crossings, frozen (6 of 6), equiv (6 of 6), placement (4 of 4), LVS (7 of 7)
     - pass
   * - slack, func mode, slow corner
     - setup +9.8 ps (``g_shard[1]`` heap level 1 ``hit_ahead[0]`` to ``node_q[0][21]``), hold +23.7 ps
   * - slack, func mode, fast corner
     - setup +241.3 ps, hold +3.8 ps (``g_shard[0]`` heap level 5 ``count_ahead[0][1]`` into the lower heap
       memory)
   * - slack, shift mode, typical corner
     - setup +7,281.1 ps, hold +13.6 ps
   * - bench, gate-level runs, mutants, coverage, DRC, power and drop, the three other timing scenes, goals
     - not reported by then

Not run: the release bars (``signoff run --release``) of either configuration. A release run of the ECO
configuration was started beside the whole run and stopped, since it could not end within the session,
and the command's release bars need nothing open, while ``signoff/pending`` lists the ECO's two cell goals
and three project rows.
