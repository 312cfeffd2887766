Run 013: power and drop by the sign-off command, and the grid between the mesh and the memories
==============================================================================================

With the locked macro power table naming only the memories that every shard count holds, the sign-off
command's power and ir checks ran for the first time, on the final layout of run 011 (``--only power,ir``,
signoff 1.6d, four threads). Power passed. Ir failed on both rails::

   PASS  power        4 of 4 items passed, 525 s
   OPEN  ir           0 of 2 items passed, 880 s
         fail drop/VDD: 6.4537 % (at most 3), 45.2 mV at g_shard[3].u_shard.u_rmw.u_state.g_two.u_lower.macro (298.156, 19.104)
         fail drop/VSS: 7.1344 % (at most 3), 49.9 mV at g_shard[0].u_shard.u_rmw.u_state.g_two.u_lower.macro (6.34, 18.72)
   figures: power_mw=319.28

The workload's power is 319 mW, of which 282 mW are in the memories (208 mW from their typical views and
74 mW from the macro power table). Each register file draws about 8 mW in 8.4 by 33.6 um, twelve times the
power density of the standard cells. The own vectorless estimate had counted 74 mW for the memories, and its
drop of 2.1% and 2.9% scales to the command's figure with the power. The estimate is no longer a check.

Cause. The ten worst pins of each rail are memory supply pins, at the memories nearest the die's south-west
and south-east corners and at the heap memories next to the notch. To find where the drop lies, the routed
database of run 011 was loaded with the memories at their workload power, its supply straps were removed and
rebuilt with other settings, and the drop was computed with the same bump points. These trials read 7.9% and
7.3% for the layout as it was, against the command's 6.5% and 7.1%, so they rank settings but are not sign-off
figures.

.. list-table:: Drop trials on the run 011 database (VDD, VSS)
   :header-rows: 1

   * - change
     - drop
   * - none
     - 7.9%, 7.3%
   * - a source on every M9 strap every 6 um (ideal bumps)
     - 6.6%, 6.0%
   * - M5 over the memories at 1.08 um instead of 2.16 um
     - 6.8%, 6.2%
   * - M7 at 6 um instead of 12 um
     - 6.8%, 6.7%
   * - M6 at 6 um instead of 12 um
     - 4.8%, 5.2%
   * - M6 and M7 at 6 um
     - 3.6%, 4.8%
   * - M6 and M7 at 6 um, M5 over the memories at 1.08 um
     - 3.2%, 4.5%
   * - the same, bump array centred on the die
     - 3.4%, 3.1%
   * - the same, each pad feeding its straps along 12 um
     - 2.8%, 2.5%

Ideal bumps leave most of the drop, so it lies below the mesh: the memories' current crosses M7 and M6 to
the macro grid's M5 straps, and M6 at 12 um crossed each memory only twice per rail. The bump array put the
die's west edge 50 um from the nearest VSS bump, which made VSS the worse rail there. Denser M6 and M7 over
the memories alone, as macro grids, did not do better than the core straps at 6 um.

Fix, carried into the next layout: M6 and M7 at 6 um, M5 over the memories at 1.08 um, and the bump array
centred on the die with each 16 um pad feeding the M9 straps beneath it at three points along its height.

The flow then ran from the floorplan with this grid on the run 011 netlist. Its route stage left 7 router
markers, among them a short between two signal nets on M6 at (223.43, 64.96) and three M4 markers at a pin of
shard 3's lower state memory, so the ECO stage stopped at extraction and the run made no final database. The
sign-off power and ir checks on the route stage's database, with its supplies connected, passed::

   PASS  power        4 of 4 items passed, 358 s
   PASS  ir           2 of 2 items passed, 499 s
         drop/VDD: 2.8239 % (at most 3), 19.8 mV at g_shard[1].u_shard.u_heap.u_lower.g_rf64x64.u_ram.macro (145.66, 186.528)
         drop/VSS: 2.328 % (at most 3), 16.3 mV at g_shard[0].u_shard.u_rmw.u_state.g_two.u_lower.macro (6.34, 18.72)
   figures: power_mw=319.26

The worst VDD pin now lies at the top of the north-west arm beside the notch, 37 um from the nearest VDD bump,
with 0.18 points of margin. The denser M6 and M7 take routing room, and the markers of this trial are
carried into the placement work on router markers.
