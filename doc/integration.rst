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

Both clocks must run while either reset is asserted. In ``shift`` mode the
tester drives both clock pins at 100 MHz, with the same 20 ps bound on their
skew.

Resets
------

``rst_n`` and ``axi_rst_n`` are asserted asynchronously and released
through the block's own synchronizers. The chip's reset controller must
assert each reset in the first half of a cycle of its domain clock.
``hostN_ready``, ``grant_valid`` and ``grant_active`` then take ``rst_n`` at
the next rising edge of ``clk``, like the AXI readies at the next rising
edge of ``axi_clk``, at least half a ``clk`` period after the assertion, so
every partner sees the same handshake as the block.
``axi_rst_n`` must also reset the AXI master's interface, because the
outputs that it clears can change inside the master's 990 ps budget. At
power-up both resets are held until the clocks are stable and then for at
least their minimum length. ``hostN_ready``, ``grant_valid`` and
``grant_active`` have no defined value before the first rising edge of
``clk`` with ``rst_n`` low, so the hosts and the DMA engine must ignore
them up to and including that edge. After that the two resets may be
asserted and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Reset
     - Minimum length
     - Ready again after release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Once the sweep of the memories ends, ``grant_active`` rises at the
       260th rising ``clk`` edge after ``rst_n`` rises, ``hostN_ready`` at
       the 261st, and AXI address acceptance at the first ``axi_clk`` edge
       after ``grant_active`` rises
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - the AXI slave accepts an address within 8 ``axi_clk`` cycles, once
       the core is ready

What each reset clears, and what happens to a transfer that it interrupts,
is given in the interface document (section Resets).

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
each AXI channel by port name in the same way. The pin order view of the
hand-off lists every signal pin with its edge, its place along the edge,
its layer and its centre. Each pin is 0.24 um deep, and the notch pins stop
0.096 um short of the notch edges.

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Neighbour
     - Ports
     - What the block assumes
   * - PCIe doorbell block, in the notch
     - ``host0_*`` to ``host3_*``
     - Inputs launched from ``clk`` flip-flops within the budget below.
       At most 8,388,607 bytes are outstanding for each VF.
   * - DMA read engine
     - ``grant_*``, ``credit_return``
     - A grant queue of at most 255 entries. ``credit_return`` stays low
       until ``grant_active`` has been sampled high, and then returns one
       credit for each free entry, one per cycle.
   * - AXI4-Lite master
     - ``s_axi_*``
     - Word-aligned accesses on ``axi_clk``. The slave holds one write and
       one read at once and answers within 32 ``axi_clk`` cycles while the
       core is ready.
   * - Clock and reset controller
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``time_tick``
     - The clock relation and resets above, and at least four ``clk``
       cycles between toggles of ``time_tick``.
   * - Tester
     - ``scan_*``
     - ``scan_en`` and ``scan_mode`` low in every functional mode.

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
the sustained-workload testbench run, which gives 323.3 mW on the final
layout (run 035, measured in the sign-off run 036; estimate on typical-only
memory views), and the drop is 2.83% on VDD and 2.34% on VSS.

The block assumes the package's bumps on its M9 mesh in a 50 um grid for
each rail, the VSS bumps 25 um east of the VDD bumps, with the array centred
on the die's bounding box (first VDD column at x = 14.78 um, first row at
y = 26.52 um), each 16 um pad feeding the M9 straps of its rail beneath it.
The static drop within the block stays within the specification's limit of
3% of the supply on each rail, from the bump pads to the cell and macro
pins, at that power. In the chip the drops of the levels add, so this 3% is
the block's share, and the package and chip levels above the bumps must
keep their own drop within the rest of the chip's budget.

Keep-outs
---------

The block uses every layer over the whole L, signals on M2 to M7 and its
supply mesh on M8 and M9, and the abstract blocks every layer over the L,
so no chip wire may cross the block. The notch is free for the doorbell
block and carries no obstruction. The chip's wires meet the signal pins on
their own layers from outside the edge. The package bumps land directly on
the block's M9 straps in the array given above, so the chip must keep the
bump array over the block as it is assumed there.

Service order and the floorplan
-------------------------------

Equal keys of one class (in profile or excess, with equal finish tags) are
granted in the order of the global VF index, lower first, within a shard
and across shards (interface, section Equal keys). Every heap compare and
the selector's compare take the VF index as the last key.

A VF under its committed rate is served ahead of excess traffic whatever
the other VFs send and however often its shard is picked (specification,
section Committed-rate guarantee). In-profile keys wait in a queue of
their own that every heap step takes first, and a full heap swaps its root
out for them. A promotion is refused only while that queue holds three keys,
and it is tried again as soon as the queue has room, ahead of doorbells that
have waited less than 31 cycles.
Such a refusal sets bit 57 of the VF's usage word until the VF's next key
or promotion (interface, section Memory window).
A shard takes doorbells whenever its doorbell register has room, and its
retries hold the register's older doorbell back for at most 31 cycles, so a
busy shard does not hold back the host ports. A first key that finds no room in
the excess queue is owed and made later by a scrub of its VF, so in a shard
that is picked every other cycle a newly backlogged VF waits inside the
block rather than at its port (specification, sections Insertion queues and
Key admission).

The layout keeps the outline, pins, pin order, ports and macro placement of
release 1.0, and the standard cells are placed and routed anew from the
synthesis of the source. The committed LEF abstract and pin order are
compared with the ones built from each layout.

Hand-off
--------

``make handoff`` writes every view into ``build/handoff`` from the final
routed database (``make route`` builds it). The LEF, the pin order and both
Liberty views are also committed in ``handoff/``, and the sign-off run
compares them with the ones just built. ``make update_handoff`` copies new
views there.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File in ``build/handoff``
     - Content
   * - GDS
     - ``nosaxa_iba.gds``
     - Merged layout with the standard cells. The memories stay empty
       cells, since the PDK has no layout for them.
   * - LEF
     - ``nosaxa_iba.lef``
     - Abstract with the bounding box, signal pins, M9 supply pins and
       obstructions over the L on every layer
   * - Liberty
     - ``nosaxa_iba_slow.lib``, ``nosaxa_iba_fast.lib``
     - Timing model of the ``func`` mode at each corner, written with that
       corner alone loaded and without the SDC's driving cells
   * - Netlist
     - ``nosaxa_iba.v``
     - Verilog netlist after routing, with scan stitched
   * - SPEF
     - ``nosaxa_iba_slow.spef``, ``nosaxa_iba_fast.spef``
     - Extracted parasitics. ASAP7 has one set of extraction rules, so both
       carry the same values.
   * - SDC
     - ``nosaxa_iba_func.sdc``, ``nosaxa_iba_shift.sdc``
     - Constraints of each mode, with the port budgets written against
       their reference pins
   * - Pin order
     - ``nosaxa_iba_pins.csv``
     - Every signal pin with its edge, order along the edge, layer and
       centre in micrometres

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, of
1,298 or 1,299 flip-flops each. In ``shift`` mode ``scan_en`` and
``scan_mode`` are high and both clocks run at 100 MHz from the tester. The
``axi_clk`` flip-flops close the last chain, with no lockup latch. The chain
order for the tester is taken from the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation. The resets pass their synchronizers.
   * - ``shift``
     - 1
     - 1
     - The chains shift, and the raw port resets bypass their
       synchronizers.
