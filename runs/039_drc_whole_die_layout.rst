Run 039: V0 over widened M1 and gaps at short metal edges, measured over the whole die and laid out anew
========================================================================================================

The layout of release 1.3 (commit eed5b0c, rebuilt from a clean checkout with ``make gds NUM_THREADS=8``,
setup +5.4 ps and hold +9.5 ps as in run 037) breaks rule V0.M1.AUX.3 of the kit's deck at (129.030,
189.676) um, and the kit's deck measures the gaps at short metal edges only in part. The sign-off command's
drc check runs that deck on a draw of the die's windows, and its default draw left the fault out.

Rule V0.M1.AUX.3 on release 1.3
-------------------------------

``signoff run signoff/nosaxa_iba.toml --only drc --seed 5 -j 4`` on the rebuilt layout::

   FAIL  drc          3 of 4 items passed, 2953 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
           perpendicular to the M1 length' at (129.03, 189.68) in nosaxa_iba; stock blocks have none
           note: the deck ran on 131 of the die's 651 windows; --seed draws others

The V0 is input A2 of an OAI21x1 (instance ``_136992_``, net ``_019421_``). A2's M1 is a bar 18 nm tall
across the V0, and the router, which then had M1 among its signal layers, set two V1 vias inside the pin
and joined them with a vertical M1 stub across the bar and the V0, with two M1 patches beside it. The M1
over the V0 is then wider than the V0 in both directions. The routed DEF held 1,623 such M1 wire segments
and 21,681 M1 patches in signal nets.

The rule alone was then run over the whole die, from a run-time copy of the kit's deck that keeps its layer
set-up and that one rule and runs flat in tiles of 25 um on four threads, written outside the repository;
``make check_v0_m1`` (commit a8450a6) now makes the same copy and run. The deck as a whole, in one process,
was still in its front-end rules after 45 minutes and was stopped. The rule found exactly one marker on
release 1.3, the reported one, at (129.021, 189.667; 129.039, 189.685).

Gaps at short edges
-------------------

The kit's design rule manual (section 3.12) sets the gap between two M1 to M3 edges by their lengths: 25 nm
from an edge of 36 nm or less to a longer one (M1.S.2), 27 nm between two edges of 24 to 36 nm (M1.S.3) and
31 nm between two tips of which one is under 24 nm (M1.S.4, M1.S.5). The kit's deck drops each such marker
that touches a longer edge: run on the project's test layout, which breaks each of the four rules once by
1 nm on M1, M2 and M3, it reports none of the 12. The project's deck ``signoff/decks/short_edge_gaps.drc``
measures the four rules between facing edges in projection, over the whole die; the sign-off command runs it
as its own deck (``[decks] own``), and ``make test_short_edge_gaps`` (CI) holds it to the 12 markers of the
test layout and to none on the same shapes at exactly each gap. On the whole die (one thread, 18 minutes alone
and up to 32 beside other runs)::

   layout                                   M1.S.2              M1.S.4   M3.S.2
   release 1.3                              657 (18 to 22 nm)   2        3,097 (23 nm)
   signals on M2 to M7                      0                   0        3,106 (23 nm)
   and the supply stacks' M3 pads 38 nm     0                   0        133 (24 nm)
   signals on M2 to M7, M3 closed beside    0                   0        0 (the sign-off command's
   the pads (final)                                                      drc check, run 040)

No marker of M1.S.3, M1.S.5 or of any rule on M2 was found in any of them. The M1 gaps were those of the
router's M1 stubs against cell pins and rail ends. Each M3 gap of 23 nm lay between the end of an M3 pad of
a rail-to-strap via stack (90 nm wide, 34 nm tall, whose ends count as tips) and a signal on the next M3
track.

Mends
-----

- Signals run on M2 to M7 (commit bad3308). The router reaches the cells' M1 pins by V1 vias inside them and
  draws no other M1; ``make check_m1_wires`` (commit 1f71859, in CI and in ``make signoff``) fails a routed
  DEF with any signal wire or patch on M1, and refuses the project's case of one stub and one patch.
- The supply stacks' M3 pads were first made 38 nm tall (commit 5b9b701), so that all their edges were long.
  Signal vias whose M3 tips stand 43 nm above or below a rail, 26 nm from the 34 nm pad, then came within
  24 nm of the taller pad: 133 markers. The change was taken out (commit 2f59421).
- While signals are routed, M3 is closed for 25 nm beside each end of each of the 18,848 pads, over the
  pad's height (commit 607af02); the obstructions go before each database is written, as those at the
  memories' pin edges do.
- ``make check_v0_m1`` (commit a8450a6, in ``make signoff``) runs rule V0.M1.AUX.3 alone over the whole die;
  ``make test_check_v0_m1`` (CI) expects its one marker on a generated layout with a V0 inside a wider M1
  beside one on an M1 of its own width.
- Make now reads the placed and final DEFs as new once their stages have run (commit 0bd5f9d). Before, a
  build folder that held an older GDS kept it after the ECO stage wrote a new final DEF, and the deck of
  short-edge gaps first ran on such a stale GDS.

Layouts
-------

Each from the release 1.3 netlist, synthesized anew (99,001 cells, as in run 037), on the release 1.0
floorplan with ``make gds NUM_THREADS=8``. The
outline, pins, pin order, ports and macro placement are kept, and the LEF abstract and the pin order
written from the final database equal the committed ones.

::

   layout                          overflow  route violations  setup (ps)  hold (ps)  M1 wires, patches
   release 1.3 (rebuilt)           0         0                 +5.4        +9.5       1,623, 21,681
   signals on M2 to M7             0         0                 +19.6       +9.8       0, 0
   and 38 nm M3 pads               0         0                 +16.8       +8.3       0, 0
   final: signals on M2 to M7,     0         0                 +16.9       +10.0      0, 0
   M3 closed beside the pads

The final layout (commit 607af02, views in commit 1bcb1a7; every own check passed in ``make signoff``,
run 040)::

   utilization            63.3% over the L's core (make check_floorplan)
   cells                  118,014 standard cells, SLVT 9.7% (make check_vt)
   clk                    skew 15.5 ps over 21,599 flip-flops; insertion 251.2 to 266.7 ps at the
                          flip-flops, 256.5 to 268.5 ps at the 36 macros (make check_clock)
   axi_clk                skew 1.5 ps over 127 flip-flops
   scan                   16 chains of 1,356 or 1,357 flops, each shifts (make check_scan)
   equivalence            the routed netlist proved equal to the source (make equiv)
   M1                     no signal wire or patch, 433,032 V1 vias onto pins (make check_m1_wires)
   V0.M1.AUX.3            no marker over the whole die (the rule alone, tiled, 12 min 49 s on two threads)

Against run 037 (release 1.3), setup at routing went from +5.4 to +16.9 ps and hold from +9.5 to +10.0 ps;
SLVT rose from 9.1% to 9.7%. The placed picture (``runs/placed.png``) and the routed one
(``runs/routed.png``, scaled to 800 pixels) are of the final layout.

Not run: the kit's deck as a whole over the whole die, and rules of the kit's deck other than V0.M1.AUX.3
over the windows that the sign-off's draws leave out.
