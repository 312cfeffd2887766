Run 041: the via-width rules over the whole die, and the whole sign-off run of run 039's final layout
======================================================================================================

Both parts ran on run 039's final layout (commit 607af02, hand-off views 1bcb1a7), the layout that the
repository hands off. Make rebuilt no layout stage for either; it streamed the GDS again from the same DEF,
185,301,692 bytes as before.

The via-width rules over the whole die
--------------------------------------

Release 1.3's V0.M1.AUX.3 fault was router metal drawn across a via inside a cell's pin, so that the metal
over the via was wider than the via. The kit's deck has the same rule for each via layer up to M7
(V1.M2.AUX.2 to V6.M7.AUX.2: a via is exactly as wide as the metal above it, across that metal; design rule
manual, sections 3.13 to 3.16). The six ran over the whole die, with the tiled run-time copy of the kit's
deck that runs V0.M1.AUX.3 (tiles of 25 um, eight threads, 205 s)::

   python3 scripts/drc_rule_die.py build/flow/final.gds build/drc_die/vias/vias.lyrdb \
     V1.M2.AUX.2 V2.M3.AUX.2 V3.M4.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V6.M7.AUX.2 --threads 8

To tell the router's vias from the supply grid's, ``scripts/routing_layout.py`` wrote the final DEF's nets
alone (the router's wires, vias and patches, and the pin shapes) and its special nets alone (the grid) as two
GDS files without cell geometry, and the same six rules ran on each (38 s and 209 s). A marker that a tile
line cuts counts twice, so the table counts the marked vias, after merging the pieces:

.. list-table:: Vias that break each rule over the whole die
   :header-rows: 1

   * - rule
     - whole GDS (markers)
     - router's vias
     - supply grid's vias
   * - V1.M2.AUX.2
     - 0
     - 0
     - 0
   * - V2.M3.AUX.2
     - 18,848 (18,848)
     - 0
     - 18,848
   * - V3.M4.AUX.2
     - 0
     - 0
     - 0
   * - V4.M5.AUX.2
     - 84,122 (84,376)
     - 0
     - 84,122
   * - V5.M6.AUX.2, as the deck's line reads it
     - 38,922 (39,020)
     - 28,608
     - 10,314
   * - V5.M6.AUX.2, as the manual gives it
     - not run
     - 0
     - 16
   * - V6.M7.AUX.2
     - 70,000 (70,200)
     - 0
     - 70,000

For each rule the marked vias of the two split layouts together are exactly those of the whole GDS (their
symmetric difference is empty), as they have to be: a via touches no metal of another net, since the
sign-off command's lvs check finds no short.

**V5.M6.AUX.2.** The router's 28,608 marked V5 are all of its VIA56 vias. The manual gives V5 the rules of V4
with M6 in place of M5 (section 3.15), and M6 runs horizontally (section 3.16), so a V5 as tall as its M6
wire is clean. The deck's line for V5 keeps the filter of vertical edges of the line for V4 under the
vertical M5, and so marks every V5 in a plain M6 wire. On the failing case below the deck's line marked both
the good V5 and the bad one; with the filter of horizontal edges (``--as-manual V5.M6.AUX.2``) it marks the
bad one only, and no V5 of the router.

**The router's vias.** No via of the router breaks any of the six rules: the cause of the V0.M1.AUX.3 fault
occurs nowhere in this layout. ``make check_via_width`` keeps the six on every via of the router over the
whole die, V5.M6.AUX.2 as the manual gives it; it runs in ``make signoff`` and in CI after routing, and
``make test_check_via_width`` (CI) expects one marker for each rule on ``tests/cases/via_width_bad.def``,
which holds for each via layer one via under a patch twice as wide as its metal and one on a wire of the
metal's own width.

**The supply grid's vias** break four of the rules, in the via arrays that the grid draws:

- V2.M3.AUX.2: the middle one of the three V2 in each of the 18,848 M3 pads (90 x 34 nm) of the stacks from
  the M2 rails to the M5 straps;
- V4.M5.AUX.2: both V4 (24 nm) of each of those stacks under the 120 nm M5 straps;
- V6.M7.AUX.2: the 4 x 7 arrays of 32 nm V6 under the 544 nm M7 straps, 2,500 arrays;
- V5.M6.AUX.2 as the manual gives it: 16 V5 at the ends of the memories' M5 straps, under 56 nm of M6. The
  grid's other V5 are bars 288 nm tall across the 288 nm M6 straps, which meet the rule.

The sign-off command counts these rules as stock markers of the platform's supply grids and does not judge
them. The kit's technology LEF has bar vias as wide as the strap for M5 straps of 216 nm and M6 and M7
straps of 288 nm (via rules M5_M4widePWR0p864, M6_M5widePWR1p152 and M7_M6widePWR1p152). The grid's M5 and
M7 widths do not take them, and the stacks' M3 pads are wider than their V2. A grid on those widths, with
each stack's M3 drawn as an 18 nm vertical piece, is a new power grid with its own drop and routing figures;
it was not laid out, and the markers stay a miss (``signoff/pending``, drc_supply_via_width).

The whole sign-off run
----------------------

``make signoff NUM_THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_RECORD=--record`` was run alone on the machine on
commit 7ee53b5, which holds run 039's final layout and hand-off views and the check above. Make rebuilt no
layout stage and wrote the GDS and the hand-off views again. Every own check passed: the route check, the M1
check, V0.M1.AUX.3 over the whole die, the via-width rules on every via of the router (none of the six
broken), the floorplan, the equivalence of the routed netlist with the source (exit 0), the scan shift
through all 16 chains, the four-state reset run, the SLVT share (9.7%), the clock check (skew 15.5 ps on
``clk``, insertion 251.2 to 266.7 ps) and the queue-occupancy model. The run took 12,851 s in all; the
sign-off command's rtl check ended last, 12,275 s after the command started, and the command's run ended
in::

   SIGNOFF PASS nosaxa_iba: 29 passed; not applicable: frozen, antenna, levels, faults, record

No check timed out: the first three builds of the bench's model, side by side, ended within 70 minutes,
inside the doubled time-outs (``patience = 2``). Its verdict lines are in ``runs/signoff/041_verdicts.txt``, and its 36 figures replace
those of run 038 in ``runs/signoff.csv`` (``--record``).

Figures of the run
------------------

::

   slack          45 of 45 items; setup +29.7 ps (func, slow corner, from the AXI slave's request register
                  to the register block's write data), hold +9.6 ps (fast corner, the engine's memory write
                  data register to a heap level's scan input); estimates on typical macro views
   gatesim        24 of 24 runs of the synthesized and final netlists from random start states
   bench          16 of 16; goals 11 of 11, with the same bench figures as run 038
   clocks         16 of 16; port-register skew 5.7 ps on clk at the slow corner, clock slew 32.5 ps
                  (at most 60)
   mutants        29 of 30 and 18 of 20 caught; survivors all-module 8 and controls 99 and 103, as in run 038
   coverage       98.5% of lines, 97.1% of branches
   drc            4 of 4 items, no violation on 131 of the die's 651 windows (the default draw); its own
                  deck found no gap at short edges over the whole die; 115,465 markers in 17 rules that
                  stock blocks break too, not judged
   ir             2.83% on VDD, 2.35% on VSS (estimate)
   power          325.1 mW on the sustained workload (estimate)
   equiv          6 of 6 items; rtl 7 of 7 items, 209 of 71,574 compare points resting on 20,000 random
                  cycles, with no difference
   lvs, crossings, exceptions, constrained, sdc, rebuilt, macros, grid, routing, electrical, parasitics,
   corners, structure, placement, design, size, lock: passed

Against run 038 (release 1.3's layout): setup +20.3 to +29.7 ps, hold +7.1 to +9.6 ps, power 326.5 to
325.1 mW, drop on VDD 2.84 to 2.83% and on VSS 2.35 to 2.35%, wire length 882,795 to 877,251 um, cell area
17,618.6 to 17,566.8 um2. The synthesized netlist is the same (98,965 cells, the command's count). The setup
and hold figures equal those of run 040's slack check on its own.

Not run: the release run (``--release``) of this layout, and the whole-die runs of the kit's deck beyond the
rules named in this record.
