Run 017: the release candidate from an empty build
==================================================

A clean clone of commit 4b62b69 was built from an empty ``build/`` with four pinned threads (``make gds
handoff``), and the hold margins were then set twice on its layout (commits 1aadb6e and 8a10418), each time
restarting at the stage that changed. The whole sign-off run with ``--record`` was made on commit 378d507,
whose flow inputs equal those of 8a10418 (only the testbench changed since), with ten cores. make signoff
does the same in one target; here its own checks ran beside the command to save time. Its verdict lines
are in ``runs/signoff/017_verdicts.txt`` and its figures went to ``runs/signoff.csv``::

   SIGNOFF PASS nosaxa_iba: 29 passed; not applicable: frozen, antenna, levels, faults, record

Hold. The first build read +1.4 ps at the fast corner after the ECO stage, although the route stage had
left +8.0 ps on its estimated wires: detailed routing took up to 6.6 ps from endpoints that the repair had
padded just to its 8 ps margin. A margin of 12 ps at the route stage left +5.3 ps. The ECO stage now pads
hold under 7 ps to 7 ps on the extracted wires and routes the 1,826 touched nets again, with no router
marker; hold then read +11.5 ps in the flow and +11.3 ps at sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (sign-off size check)
     - 89,926
   * - design area after the ECO stage, utilization over the L
     - 28,287 um^2, 64.0% (60.7% placed)
   * - worst setup path, func, slow corner
     - +41.4 ps, ``g_shard[1].u_shard.u_heap.g_level[1]...hit_ahead[1]`` to ``...g_level[1]...node_q[1][23]``
   * - worst hold path, shift, fast corner
     - +11.3 ps, ``g_shard[3].u_shard.u_heap.g_level[1]...pair_ahead[1][19]`` to
       ``...g_level[2]...node_ahead[21]``
   * - router markers, DRC beyond a stock block's (131 of 651 windows)
     - 0, 0
   * - power at the bench's workload
     - 322.75 mW (estimate)
   * - static drop, VDD and VSS
     - 2.84%, 2.34% (estimate)
   * - committed rate (bench ``committed_rate``)
     - 101% (0% on the frozen RTL)
   * - widest span of two live keys (bench ``drift_wrap``)
     - 8,191 tags
   * - clk skew, insertion delay (make check_clock)
     - 17.5 ps, 297.7 to 315.2 ps (fails the 300 ps bound)
   * - scan chains (make check_scan)
     - 16 chains of 1,298 or 1,299 flops, every chain shifts
   * - SLVT share (make check_vt)
     - 6.6%

The own checks on the same layout passed apart from the clock insertion delay: route, floorplan,
equivalence of the routed netlist (make equiv), scan shift, unknowns after reset and the SLVT share. The
mutants check passed its bars with six survivors, four of them in the new promotion and floor logic, which
no test catches yet. Both stay listed in ``signoff/pending``, so the design is not signed off. The bench's
order check no longer judges a newly backlogged VF's first key against older keys, since the ports do not
show when its doorbell leaves the intake; re-keys are judged as before.
