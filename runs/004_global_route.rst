Run 004: global route and its layer adjustments
===============================================

The clock-tree database of run 003 was routed globally on M1 to M7 with timing repair in both modes at both
corners. Before the routing stage could be judged, the global router warned that 179 pins lay outside the
die: ``place_pin`` takes the pin's centre, and the floorplan gave the edge itself, so every pin stood half
outside the die, and the notch pins half in the notch. The pins now stand inside the edge (the floorplan
check holds each pin's shape inside the L), and the notch pins stop 0.096 um short of the notch, since the
router takes the notch for an obstruction and 256 end-of-line and short markers stood between the notch pins
and it in the first detailed route.

The stock adjustment of 0.25 on every layer left overflow, almost all on M6 over the memory columns. The
memories close M1 to M4, so M6 is the only horizontal layer across a column, and its straps already count as
blockages. M1 keeps half its tracks for pin access.

.. list-table:: Global route of the clock-tree database, before repair
   :header-rows: 1

   * - adjustments M1 / M2 / M3 / M4 / M5 / M6 / M7
     - overflow (edges)
     - tightest area
   * - 0.25 on all
     - 51 (47 on M6)
     - 102% at (202.9, 38.8)
   * - 0.5 / 0.3 / 0.25 / 0.25 / 0.2 / 0.1 / 0.1
     - 2
     - 120%, 1.5% of the die above 100%
   * - 0.5 / 0.25 / 0.25 / 0.25 / 0.2 / 0.2 / 0.15
     - 16 (15 on M6)
     - 108%
   * - 0.6 / 0.35 / 0.3 / 0.3 / 0.25 / 0.2 / 0.2
     - 43 (40 on M6)
     - 109%
   * - 0.5 / 0.25 / 0.25 / 0.25 / 0.2 / 0.05 / 0.15 (kept)
     - 0
     - 120%, 1.6% of the die above 100%
   * - 0.5 / 0.2 / 0.2 / 0.2 / 0.15 / 0.1 / 0.1
     - 0
     - 120%, 1.6% of the die above 100%

Usage stayed near 22% overall and 30% on M3 and M4. The tightest areas lie in the read-modify-write spines
of shards 2 and 3.

Shift mode is now timed beside the functional mode in the routing stage, as two more scenes, so that hold
repair sees the asynchronous clears of the AXI handshake registers and the scan shift paths, which the
functional case analysis hides.

.. list-table:: Slack on the global routes (ps), kept adjustments, first routed floorplan
   :header-rows: 1

   * - scene
     - before repair
     - after repair
   * - setup, slow
     - -0.4
     - +16.5
   * - hold, fast
     - -15.1
     - +6.7
   * - shift hold, slow (``axi_rst_n`` clears)
     - -24.6
     - +35.5
   * - shift hold, fast (``axi_rst_n`` clears)
     - -18.4
     - +13.5

Hold repair in shift mode added about 40 buffers on the reset and scan paths; functional setup kept its
margin. The route of the final floorplan kept one edge over its adjusted capacity (capacity 12, usage 13 at
(205.2, 61.6), on the mouth of shard 2's read-modify-write spine, with free tracks beside it), which the
stage now counts and refuses before detailed routing.
