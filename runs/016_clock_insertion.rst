Run 016: clock insertion delay on the promotion RTL
===================================================

On run 015's layout the last ``clk`` flop, ``g_shard[3].u_shard.u_rmw.operand_usage[5]``, sees the clock
308.3 ps after the pin at the slow corner without derates, against the specification's 300 ps. Its clock
passes nine buffers::

   clk (in)                          10.9
   clkbuf_0_clk/Y                    25.8
   clkbuf_leaf_0_clk/Y               45.2
   clone_1_clock_root7476/Y          42.0
   clkbuf_leaf_1_clock_centre7476/Y  38.5
   clkbuf_3_6_0_clock_centre7476/Y   39.8
   clkbuf_5_16_0_clock_centre7476/Y  26.6
   clkbuf_6_50__f_clock_centre7476/Y 27.1
   clkbuf_leaf_495_clock_centre7476/Y 36.6

The shard 3 flops at the east end of the south arm lie about 410 um of wire from the pin, and the tree was
290.0 ps on run 014's netlist. The 5,371 new cells spread the shards, and the far branch gained 18 ps. Three
trials started from run 015's placement, each at the clock tree stage, and none shortened it:

.. list-table::
   :header-rows: 1

   * - trial
     - clock tree stage (derated)
     - routed, make check_clock
   * - run 015's tree, bound 20 ps
     - 306.7 to 322.5 ps, skew 15.8 ps
     - 284.6 to 308.3 ps, skew 23.7 ps
   * - tree from the root buffer's net only (``-clk_nets``), so that the port's net stays one wire
     - 295.8 to 786.9 ps, slew 1,696 ps at a register
     - not routed
   * - trunk nets (the port's net and four levels below the root) at twice the width and spacing
     - as run 015
     - 283.9 to 322.1 ps, skew 38.2 ps
   * - tree bound 10 ps
     - 306.7 to 322.5 ps, skew 15.8 ps (the same tree)
     - not routed

With ``-clk_nets`` the tree builder builds no tree behind the clock gates, whose nets the list did not name,
so their registers were driven straight from the gates. Twice the width halves a trunk wire's resistance but
doubles its area capacitance, and its wires took longer ways for the wider spacing. The bound does not bind:
the tree is balanced to 15.8 ps before it, and the far branch sets the delay. Run 014's trials on the earlier
netlist had also found no shorter tree: no centre root 316.4 ps, leaf clusters of 64 347.2 ps and larger
buffers 309.9 ps, against 304.0 ps. The miss stays listed in ``signoff/pending`` (``clock_insertion``) at
308.3 ps. The sign-off command's own clocks check passed on run 014 and is judged again in run 017.
