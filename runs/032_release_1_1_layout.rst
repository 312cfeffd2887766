Run 032: the release 1.1 mends laid out anew on the release 1.0 floorplan
=========================================================================

The source now keeps in-profile keys out of the excess queue, keeps a refused promotion in a register of
its shard and retries it as soon as the in-profile queue has room, and takes the core reset at a ``clk``
edge in the host readies, ``grant_valid`` and ``grant_active``. The layout was built from synthesis with
``make route NUM_THREADS=8`` on the unchanged floorplan scripts, so the outline, pins, pin order, ports and
macro placement are those of release 1.0. The LEF abstract and the pin order written from the new database
are byte for byte the committed ones, and only the two Liberty views changed (commit ad49713).

Testbench figures, each case run in the simulator with four shards on the source of release 1.0's mends
(commit f6ee635, with the new case added) and on the mended source::

   case                    before                                   mended
   inprof_burst_rate       committed_rate_inprof_burst_pct 66,      100, at most 825 cycles without a grant
                           8,589 cycles without a grant
   core_reset_handshake    24 errors: outputs fall with rst_n,      passes: the outputs change at clk edges
                           doorbells and grants of the edge not      only, and the edge after the assertion
                           taken                                     carries the last handshake

With eight shards ``inprof_burst_rate`` gave 106% before and 100% after; every other run gives what it gave
before (``signoff/pending``, row bench_eight_shards). A probe in a scratch copy of the source, not
committed, counted 19 promotion refusals in ``inprof_burst_rate``, all kept by the promotion register, and
518 in ``rare_pick_rate``, of which 53 found the register taken and went to the retry scan; that VF still
received 104%.

First layout: the clock tree over its bound
-------------------------------------------

The first layout of the new source routed clean at +14.9 ps of setup and +9.0 ps of hold, but its ``clk``
tree reached the flip-flops at 305.3 to 320.8 ps (``make check_clock``), over the specification's 300 ps,
with ten buffer levels. The latest pin's clock passed eight buffers of about 30 ps each, and two of them
carried the port's net to the root buffer at the centre (99.6 ps)::

   clk (in)                                10.8
   clkbuf_0_clk/Y                          36.2
   clkbuf_leaf_0_clk/Y                     94.5
   clock_root8243/Y                       134.4
   ...
   clkbuf_leaf_88_clock_centre8243/Y      319.9
   fakeregfile_128x64 rclk (shard 0)      323.5

The buffers take most of the delay, so the trees are now built from the SLVT versions of the same three
buffers. The tree stage then read 238.6 to 253.4 ps with derates (327.8 to 343.1 ps before), with nine
levels, and 3,907 hold buffers against 5,212.

The second layout's ECO stage inserted one buffer for a slew violation on the net of ``rst_n``'s test-mode
branch and left one open at that buffer's pin after two reroutes. The stage's parser of the router's
markers expected no space inside the report's brackets, so it had found no marker in any run; it now reads
them, and markers left after the reroute move their cells two sites and route the moved nets again
(commit f68c909). The third layout routed clean.

Final layout (commit f68c909, hand-off views in ad49713)
--------------------------------------------------------

::

   synthesis: cells 101060, registers 21634
   placement: design area 28219 um^2, wns 0.0 ps before clock trees
   global route: overflow 0 (0 before repair), setup 31.7 ps, hold 12.0 ps
   unrouted nets 0
   router violations 0
   setup slack 23.2
   hold slack 7.8

The worst setup path in the sign-off command's slack check runs between shard 1's heap macros (+26.2 ps,
an estimate on the macros' typical views), and the worst hold path is in shard 3's RMW operand stage (+6.5
ps at the fast corner). The bound of ``rst_n`` to the handshake registers' data inputs keeps +182.8 ps.

Own checks on the final layout::

   route check: PASS
   clk: skew 17.3 ps over 21507 flip-flops, limit 30
   clk: insertion delay 222.2 to 239.5 ps, limit 300
   clk: 36 memory clock pins at 225.6 to 239.6 ps, within 30 ps of the flip-flops
   axi_clk: insertion delay 95.1 to 98.8 ps
   SLVT share 8.8% of the standard cells, limit 25%
   scan: 21495 core and 116 axi flops in 16 chains of 1,350 or 1,351
   fifo_bound: PASS, neither queue passes its depth

Not run: the eight-shard layout.
