Run 003: four-shard floorplan and placement
===========================================

The four-shard netlist was taken through a new floorplan, the scan swap, the power grid and global
placement at 1.11 GHz, first with the RTL before the path fixes and then with each landing of them. The
outline was recomputed for the four-shard areas at 62% utilization over the L, from the netlist of
the first shard fixes, and the final netlist comes to 62.6% by the same budget.

.. list-table:: Area budget (um^2)
   :header-rows: 1

   * - item
     - area
   * - cells after synthesis
     - 12,480
   * - scan flops (19,995 swapped, 0.073 each)
     - 1,460
   * - repair (8%)
     - 1,110
   * - clock tree
     - 250
   * - hold buffers (two on each of 4,888 flop-driven macro inputs)
     - 710
   * - taps, end caps and spares
     - 240
   * - macros (LEF outlines)
     - 11,423
   * - total, 62.6% of the L core of 44,200 (die 304.56 x 203.04)
     - 27,670

With two whole shards in each southern quarter those quarters would reach about 80% and the north-west
quarter, with the engine alone, about 30%. Shard 1 therefore hangs from the north edge against the notch,
and shard 2 spreads west across the selector gap. The shard fences were replaced by placement alone: shard
clusters were tried and dropped, since they held each shard's registers in one lump (wire length 3.3 m
against 0.59 m without them, and the placer stopped at 19% overflow).

.. list-table:: Placed, slow corner, ideal clocks
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - before the fixes
     - -90.4
     - -1,320
     - shard 0 heap ``u_lower.read_address_q`` to ``u_upper.pending_entry``, split around its heap column
   * - shard fixes in part
     - -8.9
     - -18
     - shard 2 ``u_rmw.math_burst_over_length``, a 16-bit ripple compare of 580 ps
   * - 5c67a30
     - +24.2
     - 0
     - ``u_regs.address`` to ``u_regs.ack_rdata``

.. list-table:: Placed paths of the late change, 5c67a30
   :header-rows: 1

   * - path
     - worst slack (ps)
   * - shard heads into the selector
     - 112
   * - selector out to the shards and virtual time
     - 182
   * - heap macro to flops
     - 104
   * - flops to heap macro
     - 107
   * - heap compares
     - 69.5

Quarter utilization at placement was 57.8%, 58.4% and 60.8% (south-west, south-east, north-west), and
the early sign-off run ended SIGNOFF PARTIAL with the sdc, constrained and exceptions checks passed. Its
first try failed the sdc check, because an early cell-check derate of 0.90 on the memories shrank their
hold checks. The early derate on checks is now 1.10.

Scan stitching and the clock tree ran as a trial: 16 chains of 1,249 or 1,250 flops, the axi flops behind
one lockup latch, a tree with 13 ps of skew at 291 to 304 ps of latency, and setup met at the slow corner
with hold within 5 ps at the fast one. Shift-mode hold still misses on ``axi_rst_n`` to the asynchronous
clears of the AXI handshake registers (-24 ps). Routing was not run.
