Run 035: the release 1.2 mend laid out anew on the release 1.0 floorplan
=========================================================================

The source now lets a scrub's owed in-profile key take the room of promotions, keeps in the promotion
register the refused VF whose key has the smaller tag increment, retries it ahead of doorbells, and runs the
retry scan ahead of doorbells while its marks hold an in-profile key or promotion. A new usage bit (57)
marks a refused promotion, and only such VFs are promoted by the scan's scrubs. The layout was built from
synthesis with ``make route NUM_THREADS=8``. The outline, pins, pin order, ports and macro placement are
those of release 1.0, and the LEF abstract and the pin order written from the new database are byte for
byte the committed ones. Only the two Liberty views changed (commit cb7bfe7).

Testbench figures, each case run in the simulator with four shards, on the source of release 1.1 (commit
11e9a54, with the new cases added) and on the mended source::

   case                   release 1.1                                mended
   inprof_many_rate       committed_rate_inprof_many_pct 88,         98
                          a VF 5,330 cycles without a grant
   doorbell_flood_rate    committed_rate_doorbell_flood_pct 93,      100
                          4,011 cycles without a grant, and two
                          in-profile keys granted after excess
                          keys made later

With eight shards the two cases gave 100% and 99% before (the flood case with one key-order error) and 100%
and 95% after. The same three loads, started 0 to 89 cycles later, gave 95% to 109% with either shard
count. A probe in a scratch copy of the source, not committed, counted the cycles from a VF's first refusal
to its key or promotion in those loads with four shards: at most 110 for their committed-rate VFs and 1,688
for any VF. With four shards the flood case posts no one-byte doorbell on the mended source, since its
hosts always find an idle VF to post to (``signoff/pending``, row bench_doorbell_flood_idle).

First trial: a retry line and a bit per VF, over the floorplan's utilization
---------------------------------------------------------------------------

The first mend kept every refused VF in a set of its shard: sixteen in a line ordered by tag increment and
the rest as a bit per VF, retried ahead of doorbells. It met the same loads, but synthesis gave 115,673
cells and 24,370 registers against 101,060 and 21,634 (27,766 against 25,616 um^2). Its tree stage first
showed the retry scan's next-group search, written as a loop, synthesized as a chain of about 35 cells and
131.6 ps over the period. With that search rebuilt in chunks of eight, the trial routed clean at +18.5 ps
of setup and +11.6 ps of hold, but the placed design filled 69.3% of the L's core, over the floorplan's
62% and its tolerance of 2 (``make check_floorplan``). The outline is fixed, so that mend was set aside.
The register, the scan's priority and the usage bit took its place at 100,645 cells and 63.9%, and leave
the scan's search as it was in run 032, where it met timing.

First layout: overflow above shard 2's heap memories
----------------------------------------------------

The first layout of the kept source stopped at the route script's gate with four one-track horizontal
overflows after the repair, one before it, at setup +21.8 ps and hold +12.0 ps::

   global route: overflow 4 (1 before repair), setup 21.8 ps, hold 12.0 ps

All four lay at x 164.7 to 171.0 um and y 58.7 to 71.1 um. That is the pocket over shard 2's heap memory
column, which ends at 58.4 um, below the mouth of the spine beside it at 69.4 um, where the spine's wires
turn west. The cell density there was 49%, as in run 032, so the pocket is now kept thin with a soft
placement blockage, as the mouth is, above the shorter column of every spine (commit 7ca4ce8).

Final layout (commit 7ca4ce8, hand-off views in cb7bfe7)
--------------------------------------------------------

::

   synthesis: cells 100645, registers 21706
   placement: design area 28262 um^2, utilization 63.9% over the L's core, wns -5.3 ps
   clock trees: wns 0.0 ps
   global route: overflow 0 (0 before repair), setup 32.9 ps, hold 12.0 ps
   unrouted nets 0
   router violations 0
   setup slack 22.8
   hold slack 8.1

Own checks on the final layout::

   route check: PASS
   floorplan check: PASS
   clk: skew 15.6 ps over 21579 flip-flops, limit 30
   clk: insertion delay 276.4 to 292.0 ps, limit 300
   clk: 36 memory clock pins at 277.2 to 285.5 ps, within 30 ps of the flip-flops
   axi_clk: insertion delay 93.7 to 95.8 ps
   SLVT share 5.0% of the standard cells, limit 25%
   fifo_bound: PASS, neither queue passes its depth

The ``clk`` tree came out with 779 buffers and leaves of about 40 to 50 sinks, against 1,231 buffers and
about 25 in run 032, and with 12 levels against 9. Its insertion delay is 52.5 ps longer than run 032's
and 8 ps under the bound. The settings of the tree are those of run 032, and why the tool clustered the
sinks differently was not traced.

.. image:: routed.png
   :width: 600
