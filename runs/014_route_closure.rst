Run 014: the lockup latch, the route gate and the memory pin shorts
====================================================================

The flow ran from the floorplan on the frozen netlist with the new power grid, four threads, through the ECO
stage to a filled database and a GDS. It started from a trial that padded AOI221x1 by two sites, kept the
memories on the register tree as ordinary sinks (tree built to 20 ps, hold margin 8 ps) and kept vias inside
pins from M1 to M4. That trial had stopped at the route gate with an overflow of 3 and setup at -16.1 ps.
Four runs followed. Three of them restarted at the floorplan, since the settings take part in every stage's
stamp, and the clock tree stage's database came out byte for byte the same each time.

Lockup latch. The only failing path was func-mode ``axi_clk``, from ``scan_lockup_15`` (a latch open while
``clk`` is low) into ``u_axi.s_axi_rresp[0]/SI``. The latch launches on the falling ``clk`` edge, whose clock
arrives 368 ps into the tree, and the ``axi_clk`` flop captures at about 110 ps, so half a ``clk``
period was lost to the difference between the trees. A lockup latch is needed only where the capturing clock
can come later than the launching one, and here it always comes earlier. The last chain now passes from
the last core flop's QN straight to the first axi flop's SI. Setup on ``axi_clk`` went from -16.1 ps to
+208.6 ps, and the shift simulation passes on every chain of the final netlist (make check_scan), while the
cut chain still fails (make test_check_scan).

Route gate. With the latch gone the first global route ended with 2 one-track overflows, and the incremental
route after repair with 4, all on M6 over the upper usage and configuration memories of shard 2, where M6
is the only horizontal layer and the straps are now 6 um apart. The router reported that every such edge
still had free tracks, so the overflows lay inside the share that the M6 adjustment held back. The
incremental route keeps untouched nets in place, so the repair's new nets there found the gcells full. The
whole design is now routed again after the repair, and M6 keeps no reserve (0.05 before). A scratch
route of the repaired database with timing loaded read 1 overflow at 0.05 and none at 0. The incremental
call also wrote its report into the first route's file, since the router keeps the last name it was given,
so the gate line had read the wrong figure before repair. Each route now has a file of its own.

Memory pin shorts. The route stage then left 22 markers, all on M4 at seven memory pins, five of them
shorts with the memories' supply stripes, and the ECO stage stopped because the shorted layout could not be
extracted::

   Error: eco.tcl, 12 eco: the routed database gives no parasitics (RCX-0577)

A memory pin is 24 nm square, 24 nm short of the memory's M4 supply stripes, and the floorplan puts it
midway between two M5 tracks. At ``rdata_out[8]`` of shard 2's lower state memory the router set its V4 on
the track 36 nm inside the memory, and the via's M4 reached the VDD stripe. M5 is now closed along the
inside of each pin edge, from 24 nm to 240 nm, while the router runs, so the via goes to the track outside
and its M4 ends on the pin. The route stage then left no marker, and vias outside their pins fell from 1,373
to 160::

   global route: overflow 0 (0 before repair), setup 18.4 ps, hold 5.6 ps
   [WARNING DRT-9935] 160 vias stand out of their pins on the layers of -via_in_pin (first: _114529_/B).
   eco: 0 cells moved off 0 router markers
   eco: setup slack 10.8 ps, no setup repair
   eco: hold slack 7.2 ps, no hold repair

The padding trial is judged by the route stage: no M1 marker was left at any AOI221x1 pin in either run
that reached detailed routing, against four M1 corner-spacing markers in run 011.

Clock. The tree came to 291.4 to 304.0 ps at the clock tree stage (path depth 7 to 10), against 328.7 to
343.2 ps in the trial (9 to 11), and to 274.1 to 290.0 ps on the extracted final layout (make check_clock).
The insertion delay is set by distance: the farthest flip-flops, in shard 3, lie about 410 um from the
``clk`` pin, and the root at the centre of the L already lies on that path. At the clock tree stage a
tree without the centre root read 316.4 ps, leaf clusters of 64 read 347.2 ps, and BUFx16f and BUFx24 in
the tree read 309.9 ps, so none of them was kept.

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - trial, global route
     - run 014, route stage
     - run 014, final
   * - global route overflow after repair (edges)
     - 1
     - 3
     - 0
     - \-
   * - setup slack, slow corner (ps)
     - +24.9
     - -16.1
     - +10.8
     - +10.8
   * - hold slack, fast corner (ps)
     - +7.0
     - +8.7
     - +7.2
     - +7.2
   * - router markers
     - 9, then 1 after the ECO
     - \-
     - 0
     - 0
   * - ``clk`` skew, check_clock (ps)
     - 35.5
     - \-
     - \-
     - 15.9
   * - ``clk`` insertion delay, check_clock (ps)
     - 295.4
     - \-
     - \-
     - 290.0
   * - memory clock pins (ps)
     - 247.6 to 317.3
     - \-
     - \-
     - 272.6 to 285.7
   * - SLVT share of the standard cells
     - 13.9%
     - \-
     - \-
     - 5.8%
   * - design area (um^2)
     - 27,451
     - \-
     - \-
     - 27,264

The slacks of the flow are on its own extraction. The intermediate runs are in the rows of ``runs/runs.rst``.

Sign-off checks. On the final database the sign-off command (version 1.6d, four threads) ran slack, drc,
routing and power with ir, each with an output folder of its own. Every item passed apart from the pending
rows of the routing, drc and ir misses, which the command failed because nothing fails under them any
more, so those rows are removed along with the project's rows for the route-stage markers and the clock
skew::

   PASS  slack        45 of 45 items passed, 833 s
   figures: period_ns=0.9009 setup_slack_ns=0.025967 hold_slack_ns=0.007302
   FAIL  routing      6 of 7 items passed, 1085 s
         fail pending/*: nothing fails under the pending row nosaxa_iba:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1854 s
         fail pending/*: nothing fails under the pending row nosaxa_iba:drc: remove the row
         note: the deck ran on 131 of the die's 651 windows; --seed draws others
   PASS  power        4 of 4 items passed, 1059 s
   FAIL  ir           2 of 3 items passed, 1472 s
         drop/VDD: 2.8263 % (at most 3), 19.8 mV at g_shard[1].u_shard.u_heap.u_lower.g_rf64x64.u_ram.macro (145.66, 186.528)
         drop/VSS: 2.3277 % (at most 3), 16.3 mV at g_shard[0].u_shard.u_rmw.u_state.g_two.u_lower.macro (6.34, 18.72)
         fail pending/*: nothing fails under the pending row nosaxa_iba:ir: remove the row

A second draw of 131 windows (``--seed 2``), run after the drc row was removed, passed as well, and the
electrical, clocks and structure checks passed on the same layout::

   PASS  drc          3 of 3 items passed, 1702 s
   PASS  electrical   13 of 13 items passed, 892 s
   PASS  clocks       16 of 16 items passed, 1805 s
   PASS  structure    7 of 7 items passed, 68 s

No V0.M1.AUX.3 marker is left in either draw, against two in run 012, so the vias kept inside M1 pins
removed the stub that widened a pin's M1 over its V0. The structure check finds no latch, so the lockup
latch's entry under [[allow]] is not missed. The bump source points written by
``scripts/power_sources.py`` from the final DEF are the same as those in the configuration, since the grid
is unchanged. Hold at sign-off is 0.1 ps above the flow's own figure and 0.7 ps above the 6.6 ps of the
specification. The routed netlist is proved equal to the source (make equiv, 24 s). The whole sign-off run
was not repeated, and LVS, gate-level simulation and the bench were not run on this layout.
