Nosaxa-IBA specification
========================

Nosaxa-IBA is the per-VF ingress bandwidth arbiter of one 400 Gb/s
host-ingress pipe of a multi-host DPU. Four PCIe hosts post doorbells that
add bytes to the backlog of one of 1,024 virtual functions (VFs). The block
grants DMA budget of 1 to 4,096 bytes at a time to the DMA read engine. VFs
within their committed rate are served first. The remaining bandwidth is
shared by weighted finish tags, whose weights a max-min engine recomputes
every window from measured demand.

The block is one flat level, ``nosaxa_iba``, on ASAP7 with 44 SRAM macros and
about 80,000 cells. Its ports, protocols and registers are specified in
the interface document, and its integration in the integration notes.

Function
--------

The size parameter ``SHARDS`` is 8 (the planned build) or 4, and any other
value is an elaboration error. Each shard serves ``1024 / SHARDS`` VFs. VF
``v`` lives in shard ``v % SHARDS`` at local index ``v / SHARDS``, so the
global index of a shard's local VF ``l`` is ``l * SHARDS + shard``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 50 16

   * - Unit
     - Module
     - Function
     - Cells (estimate)
   * - Intake
     - ``iba_intake``
     - Two-entry skid buffer for each host port, steering to the shard of the
       VF, one doorbell per shard per cycle by round robin over the hosts
     - 3,000
   * - Shard (one per ``SHARDS``)
     - ``iba_shard``
     - Read-modify-write (RMW) of VF state, committed-rate meter, finish
       tag, insertion FIFO, pipelined heap, scrubber
     - 8,500 each
   * - Selector and grant
     - ``iba_select``, ``iba_grant``
     - Minimum over the shard heads, credit counter, grant register
     - 1,500
   * - Max-min engine
     - ``iba_maxmin``
     - Demand gather, up to four water-filling passes, excess-rate write-back
     - 5,000
   * - Registers and time base
     - ``iba_axi``, ``iba_regs``, ``iba_vtime``
     - AXI4-Lite slave, global registers, software access to the memories,
       tick synchronizer, meter time, virtual time of each class
     - 3,000
   * - Wrappers
     - ``iba_ram_*``, ``iba_clock_gate``, ``iba_sync``, ``iba_reset_sync``
     - Every macro, clock gate and synchronizer
     -

Shards work independently, so doorbells and grants of VFs in different
shards proceed concurrently, in the way that independent banks let a
pipelined memory overlap requests (Direct Rambus Technology: The New Main
Memory Standard, section "Direct RDRAM architecture").

Shard pipeline
--------------

RMW slots
~~~~~~~~~

Every shard starts one RMW in each cycle. An RMW reads the VF's state,
configuration and usage words in the same cycle and writes the state and
usage words back a fixed number of cycles later. The slot goes to the first
of these that has a request:

#. a grant (the shard was picked by the selector),
#. an owed scrub slot,
#. an owed engine slot,
#. a software access,
#. a doorbell,
#. an engine access,
#. a scrub.

A scrub slot is owed when the scrubber has had no slot in the last 15
cycles, and an engine slot is owed when the engine has waited 15 cycles
with a request pending. A shard is picked at most every other cycle, so a
software access reaches an RMW slot within six cycles of its request.

Forwarding
~~~~~~~~~~

The state and usage memories are read and written in every cycle with one
fixed latency and no idle slot between a read and a write, as in a pipelined
zero-bus-turnaround SRAM (reference chapter on synchronous SRAM, section on
ZBT devices and Figure 8.12). The macros return the old word when one
address is read and written in the same cycle, and the design never relies
on that. A second RMW of a VF that starts before the first has written its
words takes its operands from the in-flight result instead of the memory.
Whether a doorbell makes a VF newly backlogged is decided from this
forwarded backlog and from nothing else.

Meter
~~~~~

Every doorbell, grant and scrub RMW first refreshes the VF's committed
token bucket from the 10-bit meter time ``T``::

    elapsed = (T - last) mod 1024
    tokens  = min(burst, tokens + elapsed * rate)
    last    = T

Software and engine RMWs leave the meter as it is. A software write
replaces the fields that its field mask selects and nothing else.

Keying
~~~~~~

A VF is keyed when a doorbell makes its forwarded backlog go from zero to
non-zero, and when a grant leaves its backlog non-zero. The key is computed
from the refreshed word::

    len    = min(backlog, 4096)
    inprof = tokens >= len           (class c = inprof)
    tokens = tokens - len            (only if inprof)
    inv    = max(inprof ? inverse_weight : excess_inverse, 256)
    inc    = clamp((len * inv) >> 15, 1, 8192)
    tag    = (start + inc) mod 2^15

The start tag is the class's virtual time ``V_c`` when the VF is newly
backlogged or its class differs from the class of its last key (usage bit
53). Otherwise it is the stored finish tag ``F`` clamped to
``[V_c, V_c + 8192]``, where ``F`` lies behind ``V_c`` when
``(F - V_c) mod 2^15 >= 2^14``. The RMW stores ``tag`` as the finish tag and
``len``, ``c`` and the keyed flag in the usage word. The grant moves exactly
``len`` bytes, and doorbells that arrive later are served by later grants.
A doorbell of 0 bytes refreshes the meter and changes nothing else.

Doorbell and grant RMWs
~~~~~~~~~~~~~~~~~~~~~~~

A doorbell adds its bytes to the backlog, saturating at 2^23 - 1 and
reporting the VF to the ERROR register when it saturates. A grant subtracts
the stored grant length from the backlog, adds it to the window's granted
bytes (saturating at 2^24 - 1), presents it as the grant's byte count, and
re-keys the VF if its backlog is still non-zero. Otherwise it clears the
keyed flag.

Virtual time
~~~~~~~~~~~~

Each class (in profile and excess) has its own 15-bit virtual time, 0 after
reset. When the selector registers a pick of class ``c`` with tag ``t``, it
sets ``V_c = t`` if ``(t - V_c) mod 2^15`` lies in ``[1, 2^14)``, so each
virtual time moves only forward and only to the tag of a grant of its class.
The registered values are sent to every shard. Tags of idle VFs are never
compared, because a newly backlogged VF starts from ``V_c``.

A legal increment is at most 8,191 (``4096 * 65535 >> 15``), so a new tag
lies between ``V_c + 1`` and ``V_c + 16,383`` of the virtual time at its
keying, inside the range that the 15-bit modular compare orders correctly.

Heap
~~~~

The heap holds one entry per keyed VF and orders entries by the in-profile
bit and then by tag. Entry ``a`` is served before ``b`` if ``a`` is in
profile and ``b`` is not, or both are of one class and
``(a.tag - b.tag) mod 2^15 >= 2^14``. The order of equal keys is free in
this release (the late ECO gives them to the lower VF index).

An entry is ``{inprof, tag[14:0], vf}`` with a 7-bit local VF index (8 bits
with four shards). The root and the levels above the last two are
flip-flops. The last two levels are macros whose words each hold a sibling
pair, so one read fetches both children. With eight shards levels 0 to 4
(31 entries) are flip-flops and levels 5 and 6 (32 and 64 entries) are the
two 32x46 macros. Levels 0 to 6 hold 127 entries, and a VF between its grant
and its reinsertion, or in the holding register, covers the 128th. With four
shards levels 0 to 5 are flip-flops and levels 6 and 7 are 64x64 macros.
The valid bit of every macro entry is a flip-flop.

The heap takes one operation every two cycles. An operation removes the
root, inserts an entry, or both at once, and moves down one level per
cycle, so consecutive operations are two levels apart and every bypass comes
from a registered result. The compare at each level drives the read address
of the next level's pair. A heap-level macro is read in one cycle and
written in the next.

A grant removes the root. The re-key of a still-backlogged VF is inserted
together with a later removal where there is one. A pending insertion waits
at most one step, then takes the operation slot ahead of a removal at the
cost of that step's removal.

Insertion FIFO
~~~~~~~~~~~~~~

A key that cannot enter the heap at once waits in the shard's insertion
FIFO of eight entries. The shard raises ``db_ready`` only while the FIFO has
a free entry for every doorbell in its RMW pipeline and one more, so no key
is ever dropped.

Scrubber
~~~~~~~~

The scrubber walks the shard's local VFs in order, idle and backlogged
alike, and its RMW only refreshes the meter. It takes spare slots and its
owed slot, so a walk takes at most ``16 * VFS_PER_SHARD`` cycles. Its
clock gate closes while it waits for a slot.

Selector and grant
------------------

In each cycle the selector considers the heads of the shards that hold a
valid root and were not picked in the previous cycle, but only while the
credit count is non-zero. It picks the smallest head by the heap order,
with equal keys going to the lowest shard index, registers the one-hot pick,
spends one credit and moves the virtual time of the pick's class. The picked
shard's grant RMW reads the stored grant length, and its result reaches the
grant register at the port exactly three cycles after the pick register
(``GRANT_LATENCY``) in every shard, so grants leave in the order of their
picks. ``grant_vf`` is the global index of the granted VF.

Each head is the smallest key in its shard's heap. A key that is still in
the RMW pipeline or the insertion FIFO is not yet a candidate, and every key
is in its heap 1,024 cycles after it was made.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Traffic
     - Grants
   * - Backlog in two or more shards, each with several backlogged VFs
     - One per cycle
   * - Backlog in one shard only
     - One every two cycles
   * - One backlogged VF
     - **to be measured** per 1,000 cycles (bounded by the VF's own loop of
       pick, grant RMW, re-key and reinsertion)

64-byte grants at one per cycle carry 568 Gb/s against the pipe's 400 Gb/s.

Latency
-------

A doorbell to an idle block (every credit available, the VF not keyed) is
granted within the specification's limit of 12 cycles. The budget counts
rising edges of ``clk`` after the edge of the host handshake, up to the edge
that sets ``grant_valid``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - 1
     - Intake skid buffer
   * - 2
     - Shard request register, after the crossbar
   * - 3
     - State, configuration and usage read captured by the macros
   * - 4
     - Read data registered
   * - 5 and 6
     - Meter and tag arithmetic
   * - 7
     - Heap root written, state and usage words written
   * - 8
     - Selector pick registered
   * - 9 and 10
     - Grant RMW reads the stored grant length
   * - 11
     - Grant register at the port

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 12 50

   * - Memory
     - Macro
     - Count
     - Access
   * - Configuration
     - ``fakeregfile_128x64``
     - one per shard
     - Read by every RMW, written by software and by the engine through one
       write port with a 16-bit field mask, software first
   * - State
     - ``fakeregfile_128x64``
     - one per shard
     - RMW every cycle
   * - Usage
     - ``fakeregfile_128x64``
     - one per shard
     - RMW every cycle, including the engine's gather
   * - Heap levels
     - ``fakeregfile_32x46`` (``fakeregfile_64x64`` with four shards)
     - two per shard
     - One read and one write per step
   * - Engine working values
     - ``fakeram_256x64``
     - four, shared
     - Single port, VFs ``256k`` to ``256k + 255`` in memory ``k``

The register files are two-clock 1R1W macros with both clocks tied to
``clk``. Every macro stands behind an ``iba_ram_*`` wrapper, which widens
the 4-bit field mask to the macro's per-bit mask. After a core reset every
shard writes zero to each of its configuration, state and usage words in a
sweep of exactly ``VFS_PER_SHARD`` cycles. A cleared configuration word acts
as inverse weight 256, rate 0, burst 0 and excess inverse 256.

Every 64-bit word is written by 16-bit fields, field ``k`` being bits
``16k+15`` to ``16k``.

.. list-table:: Configuration word
   :header-rows: 1
   :widths: 15 35 50

   * - Bits
     - Field
     - Unit and use
   * - 15:0
     - Inverse weight
     - In-profile inverse, values below 256 act as 256
   * - 31:16
     - Committed rate
     - Bytes per meter tick
   * - 47:32
     - Burst
     - Bytes, the bucket's ceiling
   * - 63:48
     - Excess inverse
     - Written by the engine while it is enabled, values below 256 act as 256

.. list-table:: State word
   :header-rows: 1
   :widths: 15 35 50

   * - Bits
     - Field
     - Unit and use
   * - 22:0
     - Backlog
     - Bytes, saturating at 8,388,607
   * - 38:23
     - Tokens
     - Bytes
   * - 53:39
     - Finish tag
     - Tag of the VF's last key
   * - 63:54
     - Last meter time
     - Meter time of the last refresh

.. list-table:: Usage word
   :header-rows: 1
   :widths: 15 35 50

   * - Bits
     - Field
     - Unit and use
   * - 23:0
     - Granted bytes
     - Bytes granted since the last gather, saturating
   * - 39:24
     - Smoothed demand
     - 64-byte units per window
   * - 52:40
     - Next grant length
     - Bytes, 1 to 4,096
   * - 53
     - Key class
     - 1 when the last key was in profile
   * - 54
     - Keyed
     - 1 while the backlog is non-zero
   * - 63:55
     - Zero
     -

.. list-table:: Heap-level word
   :header-rows: 1
   :widths: 25 25 50

   * - Eight shards (46 bits)
     - Four shards (64 bits)
     - Content
   * - 22:0
     - 23:0
     - Left child entry
   * - 45:23
     - 47:24
     - Right child entry
   * -
     - 63:48
     - Zero

An entry is ``{inprof, tag, vf}`` from its most significant bit down. Word
``n`` of a level's macro holds the children ``2n`` and ``2n + 1`` of node
``n`` of the level above, so the level-5 macro uses words 0 to 15 with eight
shards.

.. list-table:: Engine working word (word ``v % 256`` of memory ``v / 256``)
   :header-rows: 1
   :widths: 15 35 50

   * - Bits
     - Field
     - Use
   * - 15:0
     - Demand
     - Smoothed demand from the gather
   * - 16
     - Keyed
     - Keyed flag from the gather
   * - 17
     - Satisfied
     - Set in the pass that satisfies the VF
   * - 63:18
     - Zero
     -

Max-min engine
--------------

The engine runs while CONTROL bit 0 is set. A run starts when the bit is
set, and again each time the window (the WINDOW register, values below
16,384 acting as 16,384) has elapsed since the last start, but never before
the last run's write-back ends. WINDOWS counts the runs whose write-back has
ended. Clearing the bit stops the engine after its outstanding memory
access, and the rest of that run is dropped.

A run has three phases, all in exact integer arithmetic.

#. Gather. Each VF's usage word gets one engine RMW, which computes
   ``demand = min(65535, demand - (demand >> 2) + ((granted >> 6) >> 2))``,
   clears ``granted`` and returns the new demand and the keyed flag. These
   are stored in the working memories, four VFs per cycle at most.
#. Water filling. With ``C`` the CAPACITY register and ``n`` = 1,024 VFs,
   each pass computes ``level = floor(C / n)`` and marks satisfied every
   unsatisfied VF that is not keyed and whose demand is at most ``level``.
   ``C`` then drops by their demands and ``n`` by their count. The engine
   stops after a pass that satisfies no VF, after the fourth pass, or when
   ``n`` reaches zero. A satisfied VF's allocation is its demand, and an
   unsatisfied VF's allocation is the level of the last pass.
#. Write-back. Every VF gets
   ``clamp(floor(2^24 / max(allocation, 1)), 256, 65535)`` in configuration
   field 3, through the configuration write port.

The engine uses owed and spare slots only, never a grant's. The owed slot
bounds the gather at 2,048 cycles, and the minimum window of 16,384 cycles
leaves room for the passes (256 cycles each) and the write-back, so a run
always ends within its window.

Fairness error
--------------

Two continuously backlogged VFs of one class receive bytes in the inverse
ratio of their inverses, apart from two errors.

Inverse clamp
   Every inverse lies between 256 and 65,535, a ratio just under 256:1. A
   VF whose intended share is below 1/256 of another VF's share in its class
   receives 1/256 of it. For engine inverses this means that every
   allocation above 65,536 units acts as 65,536 and every allocation below
   256 units acts as 256. The floor in the engine's division adds a
   relative error below 1/256.

Tag quantization
   The increment is ``floor(len * inv / 2^15)``, low by less than one unit,
   so a VF is charged up to ``1 / inc`` less than its exact cost per grant.
   A 4,096-byte grant has an increment of at least 32, which bounds this
   error at 1/32 (3.1%). Where ``len * inv < 2^15`` (grants below 128 bytes
   at the smallest inverse), the increment is raised to 1 and the VF is
   charged as if it had moved ``2^15 / inv`` bytes, so VFs with such short
   grants receive less than their share. The upper saturation at 8,192 is
   never reached with legal operands and only guards the tag range.

Meter time width
----------------

A VF's meter is refreshed by every scrub, so at most one scrub walk passes
between two refreshes. With eight shards a walk takes at most
16 x 128 = 2,048 cycles, and ``time_tick`` toggles at most once in four
cycles, so at most 512 ticks pass between refreshes. A 10-bit meter time
(1,024 ticks) therefore never wraps between refreshes. With four shards a
walk takes up to 4,096 cycles, and 10 bits suffice only if ``time_tick``
toggles at most once in five cycles.

Clocks, resets and modes
------------------------

``clk`` runs at 1.11 GHz (period 900.9 ps), and ``axi_clk`` at half that
rate with aligned edges, as the integration notes require. Both are created
on their ports, and
transfers between them are timed as synchronous paths of one ``clk`` period
in each direction. No synchronizer sits between them, and every signal that
crosses is a held level launched from a flip-flop, in the four-phase
handshake of the interface document. ``time_tick`` passes a two-flip-flop
synchronizer and an edge detector, and each toggle advances the meter time.

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each
passes an ``iba_reset_sync`` of two flip-flops without asynchronous clear,
so the reset is synchronized on assertion and on release and every
functional flip-flop of the domain sees it at the same edge. Functional
flip-flops reset synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. Only the port handshake registers use the raw port
reset as an asynchronous clear. Every clock gate's enable includes its
domain's synchronous reset, so gated flip-flops see the reset. What a reset
does at the ports, and each reset's minimum length, are given in
the interface document.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz from the tester, ``scan_mode`` and ``scan_en`` are high, and the 16
chains shift. ``scan_mode`` selects the inverted raw port resets instead of
the synchronizer outputs.

Scan
~~~~

Scan flip-flops replace every functional flip-flop except the reset and tick
synchronizers and the asynchronously cleared handshake registers. The 16
chains are balanced within one flip-flop, stitched by placement after the
first global placement, and kept within one clock domain, with a lockup
latch where a chain must cross. Clock gates are ``ICGx1_ASAP7_75t_L`` or
larger behind ``iba_clock_gate``, with the test enable on ``scan_en``. They
gate the heap levels, the engine, the registers and each shard's scrubber.

Floorplan
---------

The outline is an L, a 1.5:1 rectangle with its north-east quarter removed
for the PCIe doorbell block. The trial outline is 285 x 190 um. It comes
from 62% utilization (cells and macros over the L's area) with 11,190 um^2
of macros and about 13,800 um^2 of cells after scan, the clock tree and hold
repair::

    L area = (11,190 + 13,800) / 0.62 = 40,310 um^2 = 0.75 * 1.5 * H^2
    H = 189.3 um, W = 1.5 * H = 284 um

The outline is recomputed from the first placed cell area and fixed at RTL
freeze.

.. list-table:: Macros
   :header-rows: 1
   :widths: 28 22 12 14 24

   * - Macro
     - Size (um)
     - Count
     - Area (um^2)
     - Signal inputs each
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 24
     - 6,741
     - 144
   * - ``fakeregfile_32x46``
     - 6.08 x 16.80
     - 16
     - 1,634
     - 104
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 4
     - 2,809
     - 74

.. list-table:: Regions (trial outline, origin at the south-west corner)
   :header-rows: 1
   :widths: 24 18 18 40

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - South-west quarter
     - 0 to 142.5
     - 0 to 95
     - Shards 0, 1 and 2
   * - South-east quarter
     - 142.5 to 285
     - 0 to 95
     - Shards 3, 4 and 5
   * - North-west quarter
     - 0 to 142.5
     - 95 to 190
     - Shards 6 and 7, the engine and its four macros
   * - West edge, middle
     - 0 to 40
     - 60 to 100
     - Registers, AXI slave and time base, beside their pins
   * - Notch corner
     - about 142.5
     - about 95
     - Intake
   * - South edge centre
     - about 142.5
     - 35 to 55
     - Selector, credit counter, grant registers

Macro groups
~~~~~~~~~~~~

Each shard's five macros form one row, 33.6 um tall and about 45 um wide
with its halos, and the two heap-level macros are stacked in one column.
From west to east the row holds the configuration macro (MY), the state
macro (R0), the usage macro (MY) and the heap-level column (R0, level 6
below level 5), so the pin edges face each other in two channels that
lead to the shard's logic. The first channel
serves the RMW logic and the second the heap's flip-flop levels. Macros are
never rotated, because their pins lie on one vertical M4 edge. Each pin edge
has a 3 um halo (facing pin edges 6 um apart), which holds the hold buffers
of both macros at about 20% density, and the other edges have a 1 um halo.
The macros block M1 to M4 only, so M5 to M7 route over them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Placement
   * - Shards 0, 1, 2
     - Along the south edge, west to east from x = 0, logic to the north
   * - Shards 3, 4, 5
     - Along the south edge, east of the grant pins to x = 285, logic to the
       north
   * - Shards 6, 7
     - Along the north edge east of the engine macros, logic to the south
   * - Engine
     - Two columns of two in the north-west corner, pin edges facing a
       shared channel, logic to the east

Region fences hold each shard's logic to a strip as wide as its macro row,
so that its macro paths stay short. Soft blockages keep logic out of the
channel mouths.

Pin sides
~~~~~~~~~

The host ports sit on the notch's two edges near its inner corner, the
grant port and ``credit_return`` at the centre of the south edge, and the
clocks, resets, ``time_tick``, AXI4-Lite and scan ports on the west edge.
The outer north and east edges carry no pins. The integration notes give the
order and layers.

Power grid
~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and
M2 rails along the rows, M5, M6 and M7 straps, and an M8 and M9 mesh. A
macro grid joins each macro's M4 supply stripes to the M5 straps above it.
For the static drop analysis the package's bumps land on M9, each rail's
bumps 50 um apart with the VSS grid offset from the VDD grid by 25 um in x,
and each bump's 16 um pad feeds the M9 straps beneath it. The drop limit is
in the integration notes (section Power).

``clk`` enters on the west edge and is driven from a root near the centre of
the L. The macros' clock pins join the register tree. ``axi_clk`` has a
small tree beside the AXI logic.

Timing budgets
--------------

The macros have a typical view only, so their timing carries a 10% derate
against 5% on cells and nets, and figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Quantity
     - Derivation
     - Value
   * - Macro clock-to-output
     - 218 ps typical, derated 10%
     - 240 ps
   * - Macro setup
     - 50 ps typical, derated 10%
     - 55 ps
   * - Logic and wire between macros
     - Period less 27 ps setup uncertainty, macro clock-to-output and macro
       setup (578.9 ps), less clock skew
     - about 570 ps
   * - Host inputs inside the block
     - Period less the host input budget, setup uncertainty and flip-flop
       setup
     - about 545 ps
   * - Grant outputs inside the block
     - Period less the grant output budget, setup uncertainty and flip-flop
       clock-to-output
     - about 380 ps
   * - Hold needed at a macro input
     - 50 ps derated 10%, plus 8 ps hold uncertainty
     - 63 ps
   * - Scan flip-flop clock-to-output, fast corner
     -
     - about 30 ps
   * - Macro inputs driven by a flip-flop
     - 24 x 144 + 16 x 104 + 4 x 74
     - 5,416

The tightest heap paths run from a level's macro output through its compare
to the next level's read address, inside the budget between macros. Host
inputs and grant outputs are registered at the pins. The longest loop runs
from a shard head to the selector and back to the shard, over up to 300 um
of wire, and closes in one cycle each way with the selector at the south
edge centre.

At the fast corner each macro input driven directly by a flip-flop is about
33 ps short of hold, so the budget is up to two hold buffers on each of the
5,416 inputs (about 8,000 cells and 800 um^2). They are placed in the
pin-edge halos and come after synthesis, so they lie outside the planned
cell count but inside the outline.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the base threshold. SLVT is used only where a path needs it and stays
within the specification's limit of 25% of the cells.

Reserved room for the late ECO
------------------------------

After sign-off, equal finish tags must break ties toward the lower VF index,
which adds the VF index to every heap compare and to the selector's compare
(global VF order across shards). The ECO keeps the outline, pins and macro
placement. To leave room for it:

* every heap compare and the selector keep at least 50 ps of setup slack at
  sign-off,
* the logic beside each shard's heap-level macros stays below 70% local
  density,
* 100 spare cells (two-input gates, AOI and OAI gates, XOR and XNOR gates
  and inverters, inputs tied) sit beside each shard's heap-level macros.
