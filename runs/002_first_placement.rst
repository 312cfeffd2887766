Run 002: first global placement, eight shards
=============================================

The eight-shard netlist of run 001 was taken through the floorplan, scan swap, power grid and global
placement at 1.11 GHz. The L outline was 317.5 x 211.7 um with 61.5% utilization over the L.

.. code-block:: text

   wns max -1600.7
   tns max -248722.0
   Startpoint: g_shard[5].u_shard.u_heap.g_level[0].g_flops.node_q[0][20]
   Endpoint:   u_select.pick_tag[0]          arrival 2438.2 ps, required 837.5 ps

The worst paths had causes in the RTL, not in the floorplan:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - path
     - cause
   * - -1,601
     - shard heap root to ``u_select.pick_tag``
     - the head left the shard through mux gates after the root register, then an eight-way modular minimum
   * - -1,058
     - ``u_vtime`` meter time to ``u_rmw.operand_elapsed``
     - a broadcast across the die into a subtraction in the same cycle
   * - -323
     - ``u_rmw.math_usage``
     - RMW arithmetic step too deep
   * - -236
     - ``u_maxmin.memory_write_data``
     - engine write-data step too deep
   * - -182
     - ``u_rmw.read_from_write``
     - forwarding address compare in the data cycle
   * - -133
     - ``rst_n`` through the scan bypass of the core reset synchronizer
     - the bypass mux was mapped so that case analysis did not block the raw reset
   * - +75
     - heap macro to ``u_heap.u_upper.pending_entry``
     - the macro-to-flop-to-macro step of the heap met

The fix was made in the RTL at each cause: head registers in each shard, a shallower selector, registered
broadcasts, rebalanced RMW stages, precomputed forwarding matches, prefetched heap pairs, and a reset bypass
built from kit cells. The shard fences also closed the shard strips to later buffers, so the fences were
replaced. Clock tree, routing and hold were not run.
