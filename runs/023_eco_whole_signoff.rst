Run 023: whole sign-off run of the late ECO
===========================================

The ECO database of run 022 was built again from commit 75923d5 (``make handoff eco_equiv``, eight threads)
and came out the same as in run 022: 48,112 cells added, 41,619 removed, 7 moved, 55 resized, 111,193 nets
rerouted, and the ECO DEF, the patched synthesis and both Liberty views equal byte for byte to a second
build with six threads. Both equivalence proofs passed again (24 s and 13 s).

The whole run of ``signoff/nosaxa_iba_eco.toml`` on that build (``signoff run ... -j 8 --record``) took
5,318 s and ended in SIGNOFF OPEN. Every check passed except the goals, whose two misses are the listed
cell goals of the ECO::

   OPEN  goals        6 of 8 items passed, 0 s
           fail cells_added: 52785 (at most 8000) [open: listed in signoff/pending]
           fail cells_moved: 7 (at most 0) [open: listed in signoff/pending]
   SIGNOFF OPEN nosaxa_iba_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The command counts 52,785 cells added where the ECO stage counts 48,112. The ECO stage counts the logic
cells of the patch, and the command compares every instance with the frozen database.

.. list-table:: Figures of the whole run (commit 75923d5)
   :header-rows: 1

   * - item
     - result
   * - setup, func, slow corner
     - +9.8 ps, ``g_shard[1]`` heap level 1 ``hit_ahead[0]`` to ``node_q[0][21]``
   * - setup, func, typical and fast corners
     - +186.8 ps and +269.7 ps
   * - hold, fast corner (func and shift)
     - +3.8 ps, ``g_shard[0]`` heap level 5 ``count_ahead[0][1]`` to the lower heap memory's ``raddr_in[0]``
   * - hold, slow and typical corners
     - +23.7 ps and +13.6 ps, ``head_entry[22]`` to the scan input of level 0 ``node_q[0][22]``
   * - slack items
     - 45 of 45, both modes, three corners
   * - gate-level runs
     - 24 of 24: all twelve bench runs, ``tied_tags`` among them, pass on the patched synthesis and on the
       ECO netlist from three random starts and from all ones
   * - equivalence
     - equiv 6 of 6 and rtl 7 of 7; the rtl check notes that 297 of 67,720 compare points rest on 20,000
       random cycles rather than a proof, while ``make eco_equiv`` proves the whole netlist
   * - mutants on the patched source
     - 29 of 30 and 19 of 20 caught; survivors 7 and 104, the two listed for the frozen source
   * - power, static drop
     - 325 mW (workload, func, typical corner); 2.84% on VDD and 2.34% on VSS (estimates, typical-only
       macro views)
   * - frozen, placement, LVS, DRC, routing
     - pass (41,626 names under ``[frozen] except``; the DRC deck on 131 of 651 windows)
   * - committed rate
     - 101% (bench ``committed_rate``)

The verdict lines are in ``runs/signoff/023_eco_verdicts.txt`` and the figures in ``runs/signoff.csv``
(rows ``nosaxa_iba_eco``, written by the command's ``--record``).

Not run in this record: the release bars (run 024).
