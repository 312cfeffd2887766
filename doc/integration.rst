Integration notes
=================

Nosaxa-IBA is delivered as one hard block, ``nosaxa_iba``, built with four
shards. It sits in the L-shaped space beside the PCIe doorbell block, with
its host ports facing that block and its grant port facing the DMA read
engine. Its ports and protocols are specified in the interface document.

Clocks
------

``axi_clk`` must be ``clk`` divided by two in the chip's clock controller,
with its rising edges aligned to every second rising edge of ``clk``. The
block times the paths between the two clocks as synchronous and has no
synchronizer between them. The skew between the two clocks at the block's
pins must stay within 20 ps. The SDC holds that skew as inter-clock
uncertainty, added to the setup and hold uncertainty of every path between
``clk`` and ``axi_clk``.

Resets
------

``rst_n`` and ``axi_rst_n`` are asserted asynchronously and released
through the block's own synchronizers. The chip's reset controller must
assert each reset in the first half of a cycle of its domain clock, so that
the cleared handshake outputs reach the partner before its next sampling
edge. Both clocks must run while either reset is asserted. At power-up both
resets are held until the clocks are stable and then for at least their
minimum length.

Pins
----

Pins on the west and notch vertical edges use M4, and pins on the south and
notch horizontal edges use M5. They stand 0.192 um apart. The positions
below are for the outline of the specification (section Floorplan), with
the origin at the south-west corner. Buses run in ascending bit order along
the edge.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Edge
     - Ports, in order along the edge
     - Span
   * - West
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``time_tick``, then
       the AXI AW, W, B, AR and R channels, then ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``, north to south
     - y = 111.9 down to 82.7 um, below the engine macros
   * - South
     - ``grant_valid``, ``grant_vf``, ``grant_bytes``, ``grant_active``,
       ``credit_return``, west to east
     - centred on x = 152.28 um, 5 um wide
   * - Notch, horizontal edge
     - ``host0_*`` then ``host1_*``, from the inner corner eastwards
     - from x = 154.28 um
   * - Notch, vertical edge
     - ``host2_*`` then ``host3_*``, from the inner corner northwards
     - from y = 103.52 um
   * - Outer north and east
     - none
     -

Each host group is ordered ``bytes``, ``ready``, ``valid``, ``vf``, and
each AXI channel by port name in the same way.

Drivers, loads and budgets
--------------------------

Every port is assumed to be driven by a ``BUFx2_ASAP7_75t_L`` and to drive a
load of 3 fF. The budgets below are the delays outside the block, as input
and output delays in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Mode
     - Delay outside the block
   * - ``host*``
     - ``func``
     - 315 ps (the doorbell block is adjacent)
   * - ``grant_*``, ``credit_return``
     - ``func``
     - 450 ps (the DMA engine is across the die)
   * - ``s_axi_*``
     - ``func``
     - 990 ps of the 1,801.8 ps ``axi_clk`` period
   * - ``scan_*``
     - ``func``
     - 450 ps
   * - every port
     - ``shift``
     - 2.0 ns of the 10 ns period

Power
-----

For analysis each ``fakeregfile_128x64`` draws 2.0 mW and each
``fakeram_256x64`` 2.5 mW in addition to the power that their typical
timing views give. The specification gives no figure for the
``fakeregfile_64x64``, so it is taken at the 2.0 mW of the
``fakeregfile_128x64`` as an estimate, since it has the same width and is
read and written as often. Cell and macro power come from the activity of
the sustained-workload testbench run, which gives 319 mW, 282 mW of it in
the memories (run 013, estimate on typical-only memory views).

The block assumes the package's bumps on its M9 mesh in a 50 um grid for
each rail, the VSS bumps 25 um east of the VDD bumps, with the array centred
on the die's bounding box (first VDD column at x = 14.78 um, first row at
y = 26.52 um), each 16 um pad feeding the M9 straps of its rail beneath it.
The static drop within the block stays within the specification's limit of
3% of the supply on each rail, from the bump pads to the cell and macro
pins, at that power. In the chip the drops of the levels add, so this 3% is
the block's share, and the package and chip levels above the bumps must
keep their own drop within the rest of the chip's budget.

Hand-off
--------

The Makefile builds every view from the final routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Merged layout with the standard cells and macros
   * - LEF
     - Abstract with the outline, pins, M1 to M7 obstructions and the M9
       supply pins
   * - Liberty
     - Timing model of the block at the slow and fast corners
   * - Netlist
     - Verilog netlist after routing, with scan stitched
   * - SPEF
     - Extracted parasitics at the slow and fast corners
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes
   * - Pin order
     - Every pin with its edge, layer and centre in micrometres, in the
       order of the table above

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``,
balanced within one flip-flop. In ``shift`` mode ``scan_en`` and
``scan_mode`` are high and both clocks run at 100 MHz from the tester. The
``axi_clk`` flip-flops close the last chain, with no lockup latch. The chain
order for the tester is taken from the routed netlist.
