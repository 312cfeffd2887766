Run 028: the defect mends laid out anew on the release 1.0 floorplan
===================================================================

The source now carries the tie rule of release 1.0 and the mends of six defects found in that release: the
in-profile queue with the swap of a full heap's root, owed keys with their retry scan and the doorbell
admission by the doorbell register alone (shards), one response per AXI access, an AXI reset that drops
what the slave holds, the four-phase assertion of the register block, and the AXI readies taking the core
reset at an ``axi_clk`` edge. The layout was built from synthesis with ``make route NUM_THREADS=8`` on the
unchanged floorplan scripts, so the outline, pins, pin order, ports and macro placement are those of
release 1.0. The LEF abstract and the pin order written from the new database are byte for byte the
committed ones, and only the two Liberty views changed.

Testbench figures, each case run on the release 1.0 source (the tie rule folded in, commit c657d07) and on
the mended source (every case in the simulator, four shards)::

   case                        release 1.0                          mended
   rare_pick_rate              committed_rate_rare_pick_pct 50      104
   held_queue_rate             committed_rate_held_queue_pct 43     103
   inprof_newcomer             no grant in 6,000 cycles             granted 12 cycles after the doorbell
   busy_shard_intake           0 of 48 doorbells in 1,024 cycles    all in 257 cycles, 1,000 grants per kcycle
   axi_under_load              port wait 1,562 cycles               28 cycles
   axi_one_response            two B responses for one write        one
   axi_reset_held_write        ERROR bit 0 reads 0 in 5 of 5        1 in 5 of 5
   axi_reset_in_core           register assertion fails 24 times    holds
   axi_core_reset_handshake    readies change between axi_clk edges only at edges

With eight shards the first case gave 0% on release 1.0 and passes on the mended source. Every run of the
design description passes with four shards; with eight, credit_starve and tied_tags fail their
single-credit order checks, as they do on release 1.0 once the timing shifts (``signoff/pending``).

First layout
------------

The first trial kept one owed bit for each VF and searched them with a 256-bit round-robin encoder. Its
synthesis had 108,310 cells, 11,000 more than release 1.0's source, and a scan over groups of four VFs
replaced it (99,256 cells). The trial of commit e60a039 with the group scan then stopped at global route
on its own check::

   global route: overflow 1, setup -145.9 ps, hold 10.5 ps

The worst path ran from the group marks through the 64-group search to the scan's group register
(``owed_groups[59]`` to ``scan_group[0]``, -195.2 ps after placement). The search result is now
registered, a cycle late at worst, which costs at most one spare scrub slot.

Layouts of the reset bound
--------------------------

The layout of commit 9af2e2c closed at +32.7 ps of setup and +10.0 ps of hold, but the sign-off command's
early run refused its bound of ``rst_n`` to the host and grant outputs: the timing analysis does not trace
through a flip-flop's clear arc, so that exception matched no path. The bound now ends at the clear pins
(207 ps). With the clear arcs enabled in a separate analysis of the final layout (slow corner, extracted
wires), ``rst_n`` reaches ``grant_valid`` at its pin in 417.6 ps, ``grant_active`` in 351.2 ps and the
slowest ``hostN_ready`` in 320.1 ps, 242.0 ps of them from the clear pin of ``grant_valid``'s register. An
assertion in the first half of a ``clk`` cycle therefore clears these outputs within that cycle. A partner
whose input budget ends after the fall can still see the last handshake, as the interface now states.

Final layout (commit f557d7e, hand-off views in 9930f7b)
--------------------------------------------------------

::

   synthesis: cells 101125, registers 21598
   placement: design area 28178 um^2, wns -23.8 ps before clock trees
   global route: overflow 0 (0 before repair), setup 16.4 ps, hold 12.0 ps
   unrouted nets 0
   router violations 0
   setup slack 15.6
   hold slack 9.3

The worst setup path is the grant length times the excess inverse in shard 1's operand stage
(``operand_length[2]`` to ``math_excess_increment[6]``, +15.6 ps), and the worst hold path ends in shard
2's lower heap level (+9.3 ps at the fast corner). The reset bound keeps +29.9 ps and the asynchronous
paths +56.7 ps.

Own checks on the final layout, in ``make signoff``::

   route check: PASS
   floorplan check: PASS (utilization 63.7% over the L's core, target 62.0% + 2.0)
   EQUIVALENT (exit 0), the routed netlist against the source
   scan chains: 21569 of 21569 scan flops on a chain, lengths 1348 to 1349; scan shift: all 16 chains pass
   reset_x: every control output known after the resets
   SLVT share 6.6% of the standard cells, limit 25%
   clk: skew 13.9 ps over 21471 flip-flops, limit 30
   clk: insertion delay 285.8 to 299.7 ps, limit 300
   clk: 36 memory clock pins at 287.7 to 298.4 ps, within 30 ps of the flip-flops
   clock check: PASS
   fifo_bound: PASS, neither queue passes its depth

The clock insertion delay, a listed miss since run 016 (315.2 ps), now meets its bound with 0.3 ps to
spare. The tree scripts are unchanged, so the new placement gave the shorter tree; where the latest
flip-flops now lie was not examined. The earlier layouts of this run read 312.6 ps (commit 9af2e2c), so the margin
depends on the placement and is not a property of the tree.

Not run: the release bars (``--release``) and the eight-shard layout.
