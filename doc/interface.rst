Interface
=========

Nosaxa-IBA has four host doorbell ports, one grant port with credit return,
an AXI4-Lite slave, a meter tick input and scan ports. Every port is
synchronous to ``clk`` except the AXI4-Lite slave, which is synchronous to
``axi_clk``, and ``time_tick``, which is asynchronous. Functions and
arithmetic behind the ports are given in the specification.

Ports
-----

In the table ``N`` is 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``axi_clk``
     - in
     - 1
     -
     - ``clk`` divided by two, rising edges aligned with every second rising
       edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``time_tick``
     - in
     - 1
     - async
     - Toggles once per meter tick
   * - ``hostN_valid``
     - in
     - 1
     - ``clk``
     - Doorbell valid
   * - ``hostN_vf``
     - in
     - 10
     - ``clk``
     - Global VF index
   * - ``hostN_bytes``
     - in
     - 20
     - ``clk``
     - Bytes added to the VF's backlog, 0 accepted and adding nothing
   * - ``hostN_ready``
     - out
     - 1
     - ``clk``
     - Doorbell ready, registered
   * - ``grant_valid``
     - out
     - 1
     - ``clk``
     - Grant valid, registered
   * - ``grant_vf``
     - out
     - 10
     - ``clk``
     - Registered, global VF index
   * - ``grant_bytes``
     - out
     - 13
     - ``clk``
     - Registered, 1 to 4,096
   * - ``grant_active``
     - out
     - 1
     - ``clk``
     - Credit returns count while high, registered
   * - ``credit_return``
     - in
     - 1
     - ``clk``
     - One credit per cycle in which it is high, registered at the pin
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``axi_clk``
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``axi_clk``
     - Byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``axi_clk``
     - Write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - Write data, little endian
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - Byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``axi_clk``
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``axi_clk``
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - ``axi_clk``
     - Byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``axi_clk``
     - Read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - Read data, 0 with SLVERR
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (0) or SLVERR (2)
   * - ``scan_en``
     - in
     - 1
     -
     - Shift enable of the chains and test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     -
     - Selects the raw port resets around the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     -
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Chain outputs

The AXI ready and valid outputs are registered. The slave has no
protection ports.

Host doorbell ports
-------------------

A doorbell is transferred at every rising edge of ``clk`` at which
``hostN_valid`` and ``hostN_ready`` are both high. ``hostN_ready`` is a
register and does not depend on ``hostN_valid`` in the same cycle. The
block samples ``hostN_vf`` and ``hostN_bytes`` only at a transfer, so a host
may change or withdraw a doorbell that has not been transferred. A port can
transfer one doorbell in every cycle while the VFs' shards take them. A
shard takes a doorbell whenever its two-entry doorbell register has room,
whatever its heap and queues hold. The register's older doorbell waits at
most 31 cycles for the shard's retries and a few more for grants and the
other work of the shard (specification, section RMW slots), so a doorbell
waits in its port only behind other doorbells of its shard, and a busy shard
does not hold back the doorbells of other shards.

A host must keep at most 8,388,607 bytes outstanding (posted and not yet
granted) for each VF. A doorbell that would take a backlog beyond that
saturates it, sets ERROR bit 1 and records the VF in ERROR_VF.

Grant port and credits
----------------------

A grant is one cycle in which ``grant_valid`` is high. ``grant_vf`` and
``grant_bytes`` are valid in that cycle, and grants can come in consecutive
cycles. The port has no ready, so the block sends a grant only against a
credit, one credit for each free entry of the DMA engine's grant queue. The
queue must have at most 255 entries.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Rule
   * - Core reset
     - The credit count is 0 and ``grant_active`` is low.
   * - End of the reset sweep
     - ``grant_active`` rises in the cycle after every shard has finished
       its sweep and then stays high until the next core reset.
   * - DMA engine start
     - The DMA engine holds ``credit_return`` low until it has sampled
       ``grant_active`` high, then returns one credit for each entry that is
       free or becomes free, one per cycle.
   * - Return
     - A return counts only if ``grant_active`` was high in the cycle in
       which ``credit_return`` was driven high.
   * - Spend
     - One credit is spent when the selector registers a pick, three cycles
       before its grant appears. No pick is made while the count is 0.
   * - Return and spend together
     - The count becomes ``count - spend + return``.
   * - Over-return
     - A return that would take the count beyond 255 is dropped and sets
       ERROR bit 0.

When ``grant_active`` falls at a core reset, the DMA engine treats it as a
new start. Entries that were taken by grants sent before the reset are
returned when they become free, after ``grant_active`` is high again.

Meter tick
----------

``time_tick`` toggles once per meter tick, with at least four ``clk`` cycles
between toggles. Each toggle advances the meter time
(METER_TIME) by one. The meter time is 0 after a core reset. Toggles are
counted from the end of the synchronized core reset, three ``clk`` cycles
after ``rst_n`` rises, those during the sweep included. Because the tick
synchronizer takes two cycles, a toggle made after the first rising ``clk``
edge that follows the rise of ``rst_n`` is counted.

AXI4-Lite slave
---------------

The slave holds one write and one read at once, and answers each with
exactly one response. ``awready``, ``wready``
and ``arready`` are high while the core is ready and their channel holds
nothing, so ``awready`` and ``wready`` rise again after the B handshake and
``arready`` after the R handshake. AW and W can arrive in either order, and
the write is performed when both are held. If a write and a read are both
held, the write is performed first. Address bits 1 and 0 are ignored. While
the core is ready, a response is driven within 32 ``axi_clk`` cycles after
the access is held. A held access whose core is not ready ends with
SLVERR within five ``axi_clk`` cycles after ``rst_n`` falls.

Transfer between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each access crosses from ``axi_clk`` to ``clk`` in a four-phase handshake of
held levels, each launched from a flip-flop.

#. The AXI side raises the request, with the write flag, address, data and
   strobes held.
#. The core performs the access and raises the acknowledge, with the read
   data and the error flag held.
#. The AXI side drops the request and drives its response.
#. The core drops the acknowledge.

The AXI side raises no request while the core still holds an earlier one
or its acknowledge is high. An AXI reset can drop the request before the
acknowledge. The core then completes the access, raises the acknowledge and
drops it once it sees the request low.

Registers
~~~~~~~~~

Registers are 32 bits wide. Bits not listed read 0 and ignore writes.
Writes to global registers use ``wstrb`` per byte. Reads and writes of an
unmapped address, and writes to a read-only register, complete with OKAY,
and unmapped reads return 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x49424101
     - Block identifier
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - [0] engine enable
   * - 0x0008
     - STATUS
     - RO
     - 0
     - [0] core ready (sweep done), [1] ``grant_active``, [2] engine busy
   * - 0x000C
     - ERROR
     - RW1C
     - 0
     - [0] credit over-return, [1] backlog overflow
   * - 0x0010
     - ERROR_VF
     - RO
     - 0
     - [9:0] VF of the first backlog overflow since ERROR bit 1 was clear
   * - 0x0014
     - CREDITS
     - RO
     - 0
     - [7:0] credit count
   * - 0x0018
     - WINDOW
     - RW
     - 65536
     - [31:0] engine window in ``clk`` cycles, values below 16,384 read
       back as written and act as 16,384
   * - 0x001C
     - CAPACITY
     - RW
     - 0x8000
     - [23:0] excess capacity per window in 64-byte units
   * - 0x0020
     - VTIME
     - RO
     - 0
     - [14:0] in-profile virtual time, [30:16] excess virtual time
   * - 0x0024
     - METER_TIME
     - RO
     - 0
     - [9:0] meter time
   * - 0x0028
     - WINDOWS
     - RO
     - 0
     - [31:0] completed engine runs, wrapping
   * - 0x002C
     - GRANTS
     - RO
     - 0
     - [31:0] grants since core reset, wrapping
   * - 0x8000
     - Memory window
     - RW
     - 0
     - See below

An error bit that is set by an event in the cycle in which software clears
it stays set. When two shards overflow a backlog in one cycle, ERROR_VF
records the VF of the lower shard index.

Memory window
~~~~~~~~~~~~~

Software reads and writes the configuration, state and usage words of every
VF at ``0x8000 + m * 0x2000 + vf * 8 + h * 4``, with ``m`` 0 for
configuration, 1 for state and 2 for usage, ``vf`` the global VF index, and
``h`` 0 for bits 31:0 and 1 for bits 63:32. Addresses from 0xE000 are
unmapped. The word layouts are given in the specification's section on
memories.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - ``h``
     - ``wstrb[1:0]`` both set
     - ``wstrb[3:2]`` both set
     - Note
   * - 0
     - writes field 0 (bits 15:0)
     - writes field 1 (bits 31:16)
     - A field with one strobe set is not written.
   * - 1
     - writes field 2 (bits 47:32)
     - writes field 3 (bits 63:48)
     -

Each access is one software RMW of the VF's word, so the two halves of a
word are read by separate accesses and can come from different updates. A
read returns the word as it stands after every earlier RMW of the VF. A
configuration write takes effect for every key made after its B handshake.
A write to a state or usage word does not key, re-key or remove the VF, so
software writes these words only while the VF is neither keyed nor owed
(usage bits 54 and 56 are 0) and no doorbell for it is outstanding. Otherwise the VF's later service
is not specified until its backlog next reaches zero.

Bits 57:40 of a usage word (the grant length, the key class and the keyed,
paired, owed and refused flags) are kept by the hardware: a write of field 2
or 3 changes only bits 39:32 and leaves them as they are.

Scan ports
----------

In ``func`` mode ``scan_en`` and ``scan_mode`` must be low. In ``shift``
mode both are high, both clocks run at 100 MHz, and each chain shifts from
``scan_in[i]`` to ``scan_out[i]`` on rising edges. The RTL ties
``scan_out`` to 0, and the chains are stitched after placement.

Resets
------

Both clocks must run while a reset is asserted, because the functional
flip-flops reset synchronously. ``hostN_ready``, ``grant_valid`` and
``grant_active`` take ``rst_n`` at the first rising edge of ``clk`` after
it is asserted, like ``awready``, ``wready`` and ``arready`` at the first
rising edge of ``axi_clk``. A transfer at that edge completes on both
sides, and none completes after it until the core is ready again.
``axi_rst_n`` clears every AXI ready and valid output within its cycle, so
AXI transfers complete only at an edge before which it was high for the
whole cycle. Resets may be asserted and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears the intake, shards, selector, credit count, engine, global
       registers and time base. Then the sweep clears every configuration,
       state and usage word. ``hostN_ready``, ``grant_valid``,
       ``grant_active`` and the AXI readies fall at their next clock edge
       and stay low until the sweep ends, at most ``VFS_PER_SHARD + 8``
       ``clk`` cycles after ``rst_n`` rises. The AXI slave keeps running.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Returns the AXI slave to idle and drops every response still owed,
       together with every address and data that it holds, so no held
       access is performed after the reset. A request that has reached the
       core completes there (a write takes
       effect), and the core waits for the request to fall. Registers,
       memories and the core's traffic are not affected. The synchronizer
       holds the reset for three ``axi_clk`` edges after ``axi_rst_n``
       rises, and the slave accepts an address again within 8 ``axi_clk``
       cycles after that rise, once the core is ready and its acknowledge
       is low.

Ordering and collisions
-----------------------

Where requests meet on one VF, word or counter, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two hosts post doorbells to one VF in one cycle
     - Both are accepted and applied one after the other in round-robin
       order. The order is free, and it can change the first key's grant
       length.
   * - A doorbell and a grant RMW of one VF
     - The grant takes the slot first, and both take effect. If the grant
       empties the backlog, the doorbell keys the VF anew.
   * - Software and the engine write one configuration word
     - The write port serves software first. Field 3 belongs to the engine
       while it is enabled, and the last writer wins.
   * - A read and a write of one address held by the AXI slave together
     - The write is performed first.
   * - Equal keys (two keys of one class with equal tags)
     - The lower global VF index wins, in the heap and in the selector
       (section Equal keys below).
   * - A credit return in the cycle of a spend
     - The count becomes ``count - spend + return``.
   * - A backlog that would pass 8,388,607 bytes
     - It saturates, ERROR bit 1 is set and the VF is recorded.

Equal keys
~~~~~~~~~~

Wherever two keys of one class with equal finish tags meet, the key of the
lower VF index is served first. In a shard's heap the compare takes the
local index. In the selector the shard heads are ordered by the global
index, which is the local index and then the shard, since VF ``v`` lies in
shard ``v mod SHARDS`` at local index ``v / SHARDS``.

For example, with four shards and every credit free, VFs 9, 6 and 13 are
keyed as excess with tag 500, each with a backlog of one grant, while
nothing else is backlogged. VF 9 is local
index 2 of shard 1, VF 6 local index 1 of shard 2, and VF 13 local index 3
of shard 1. VF 6 is granted first, because its global index is the lowest,
then VF 9, then VF 13.

Resets in the middle of a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Transfer and reset
     - Outcome
   * - Host doorbell, ``rst_n``
     - A doorbell offered to a high ``hostN_ready`` is transferred at the
       next rising edge of ``clk`` and cleared with the backlogs, like every
       doorbell transferred earlier. A doorbell not transferred by then
       stays with its host and is transferred after the sweep.
   * - Grant, ``rst_n``
     - A grant on the port is delivered at the next rising edge of ``clk``,
       and it stands like every grant delivered earlier.
   * - Credit return, ``rst_n``
     - ``grant_active`` falls at the next rising edge of ``clk``, and
       returns driven from then on are ignored until it rises again.
   * - AXI access not yet held, ``rst_n``
     - An address or data offered to a ready channel is taken at the first
       rising edge of ``axi_clk`` after the reset is asserted, and the
       access then ends as a held one. After that edge the slave takes no
       address or data until the core is ready.
   * - AXI access held, before the core's acknowledge is seen, ``rst_n``
     - The access ends with OKAY if the core finished it before its reset
       took hold, otherwise with SLVERR. Either way the reset then clears
       what a write changed. A write of which only the address or only the
       data was taken is completed by the other half after the sweep and
       performed then.
   * - AXI access after the acknowledge is seen, ``rst_n``
     - The response is delivered as computed.
   * - AXI access at any phase, ``axi_rst_n``
     - The response is dropped, and an access that the slave holds is not
       performed after the reset. A request that has reached the core
       completes there.
   * - Any transfer, both resets
     - Each domain behaves as under its own reset.
