Nosaxa-IBA specification
========================

Nosaxa-IBA is the per-VF ingress bandwidth arbiter of one 400 Gb/s
host-ingress pipe of a multi-host DPU. Four PCIe hosts post doorbells that
add bytes to the backlog of one of 1,024 virtual functions (VFs). The block
grants DMA budget of 1 to 4,096 bytes at a time to the DMA read engine. VFs
within their committed rate are served first. The remaining bandwidth is
shared by weighted finish tags, whose weights a max-min engine recomputes
every window from measured demand.

The block is one flat level, ``nosaxa_iba``, on ASAP7 at 1.11 GHz, built
with four shards and 36 SRAM macros. Its ports, protocols and registers are
specified in the interface document, and its integration in the integration
notes.

Function
--------

The size parameter ``SHARDS`` is 4 (the build) or 8, and any other value is
an elaboration error. Each shard serves ``VFS_PER_SHARD = 1024 / SHARDS``
VFs. VF ``v`` lives in shard ``v % SHARDS`` at local index ``v / SHARDS``,
so the global index of a shard's local VF ``l`` is ``l * SHARDS + shard``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 50 16

   * - Unit
     - Module
     - Function
     - Cells
   * - Intake
     - ``iba_intake``
     - Two-entry skid buffer for each host port, steering to the shard of the
       VF, one doorbell per shard per cycle by round robin over the hosts
     - 3,000
   * - Shard (one per ``SHARDS``)
     - ``iba_shard``
     - Slot arbiter, read-modify-write (RMW) pipeline of VF state,
       committed-rate meter, finish tag, insertion queues, pipelined heap,
       head register, scrubber
     - 17,600 each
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

The shard figure is from synthesis (run 001), and the others are estimates
made before the RTL.

Shards work independently, so doorbells and grants of VFs in different
shards proceed concurrently, in the way that independent banks let a
pipelined memory overlap requests (Direct Rambus Technology: The New Main
Memory Standard, section "Direct RDRAM architecture").

Shard count
~~~~~~~~~~~

Synthesis of the whole RTL gave 110,740 cells with eight shards and 80,768
with four (run 001). Four shards come nearest the planned 80,000 cells and
fit the size that sign-off handles in one level, so the build uses four
shards of 256 VFs. Eight shards remain an accepted value of ``SHARDS`` and
are the alternative build. Four shards were estimated to remove 40% of the
cells, and they removed 27%, because a shard of 256 VFs has about 17,600
cells against 12,300 at 128.

Shard pipeline
--------------

RMW slots
~~~~~~~~~

Every shard starts at most one RMW in each cycle. An RMW reads the VF's
state, configuration and usage words in the same cycle and writes the state
and usage words back a fixed number of cycles later. The slot goes to the
first of these that has a request:

#. a grant (the shard was picked by the selector),
#. an owed scrub slot,
#. an owed engine slot,
#. a software access,
#. a doorbell that has waited 31 cycles at the head of the doorbell
   register,
#. a retry from the promotion register (section Promotion),
#. a retry of the scan while it is urgent (section Insertion queues),
#. a doorbell,
#. a retry of the scan at other times,
#. an engine access,
#. a scrub.

A scrub slot is owed after ``2^(11 - LOCAL_BITS) - 1`` cycles without one,
where ``LOCAL_BITS`` is the width of the local VF index (7 cycles with four
shards, 15 with eight). An engine slot is owed when the engine has waited
15 cycles with a request pending, and an owed engine slot then goes ahead of
everything but a grant and an owed scrub slot. A shard is picked at most every other cycle, so a software access
reaches an RMW slot within six cycles of its request.

Doorbells wait for their slot in a two-entry doorbell register inside the
shard. The doorbell at its head waits for retries for at most 31 cycles,
and then only for the slots of grants, owed scrub and engine slots and
software accesses. A grant never waits, so a request for a VF that the next cycle can
grant (the VF is the valid head) waits instead and withdraws the head for
one cycle. A request that takes a slot for a VF at or near the head (the
root, the two nodes below it or the key that the next heap step carries)
also withdraws the head for one cycle. Spare engine and scrub slots are not
taken for such a VF.

RMW stages
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Stage
     - Cycle
     - Work
   * - Issue
     - 0
     - The slot is chosen and the VF's address goes to the three memories.
       The forwarding selects are computed from registers.
   * - Read
     - 1
     - The memories return their words, and the forwarded word replaces a
       stale one. The grant length, the inverse limits and the elapsed
       meter time are computed.
   * - Operand
     - 2
     - Products (elapsed time and rate, length and inverse), backlog, usage
       counters, start tags and compares. Software and engine fields are
       merged. The grant's byte count, the software read data and the
       engine's write acknowledge leave from this stage's registers.
   * - Math
     - 3
     - Refill, profile decision and finish tag. The new key goes to the
       insertion queues and the gather result to the engine.
   * - Write
     - 4
     - The state and usage words are written at the end of the cycle.

A 256-word memory is two ``fakeregfile_128x64`` macros. Both are read, and
the top address bit, registered with the read, selects the word.

Forwarding
~~~~~~~~~~

The state and usage memories are read and written in every cycle with one
fixed latency and no idle slot between a read and a write, as in a pipelined
zero-bus-turnaround SRAM (reference chapter on synchronous SRAM, section on
ZBT devices and Figure 8.12). The macros return the old word when one
address is read and written in the same cycle, and the design never relies
on that.

An RMW that starts three cycles after an RMW of the same VF takes its words
from the earlier RMW's math result, and one that starts four cycles after
takes them from the words written at its own read edge, both held in
registers. An RMW of the same VF one or two cycles after another is held
back by an interlock. Whether a doorbell makes a VF newly backlogged is
decided from this forwarded backlog and from nothing else.

Configuration writes of software and the engine are registered inside the
shard after the operand stage and written to the macro a cycle later. The
interlock also holds back every other access of the VF while such a write is
in that register, so the configuration needs no forwarding.

Time bases
~~~~~~~~~~

The meter time and the two virtual times cross the die, so each shard
registers them on entry and uses them one cycle late. The meter time is then
one tick late at worst. A start tag taken from a virtual time one cycle old
is harmless, because virtual time only moves forward and every live tag is
still at or after the older value.

Meter
~~~~~

Every doorbell, grant and scrub RMW first refreshes the VF's committed
token bucket from the 10-bit meter time ``T``::

    elapsed = (T - last) mod 1024
    tokens  = min(burst, tokens + elapsed * rate)
    last    = T

Software and engine RMWs leave the meter as it is. A software write
replaces the fields that its field mask selects and nothing else, except
that bits 63:40 of a usage word (the grant length, the key class, the keyed,
paired, owed and refused flags and the zero bits above them) are kept.

Keying
~~~~~~

A VF is keyed when a doorbell makes its forwarded backlog go from zero to
non-zero, when a grant leaves its backlog non-zero, and when a scrub finds
it owed (below). The key is computed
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
``[V_c, V_c + 4096]``, where ``F`` lies behind ``V_c`` when
``(F - V_c) mod 2^15 >= 2^14``. A new tag therefore lies between
``V_c + 1`` and ``V_c + 12,287``. The RMW stores ``tag`` as the finish tag and
``len``, ``c`` and the keyed flag in the usage word. The grant moves exactly
``len`` bytes, and doorbells that arrive later are served by later grants.
A doorbell of 0 bytes refreshes the meter and can promote the VF (section
Promotion). It changes nothing else.

A key that finds no room in the shard's queues is owed instead (section
Insertion queues). The RMW does the rest of its work and leaves the VF
unkeyed, with its tokens unspent and usage bit 56 (owed) set. A later scrub
RMW of the VF makes the owed key from the backlog that it then finds, as
for a newly backlogged VF, so ``len`` is that backlog up to 4 KB and the
start tag is ``V_c``. Doorbells of an owed VF add bytes and make no key.
The engine counts an owed VF as keyed.

Doorbell and grant RMWs
~~~~~~~~~~~~~~~~~~~~~~~

A doorbell adds its bytes to the backlog, saturating at 2^23 - 1 and
reporting the VF to the ERROR register when it saturates. A grant subtracts
the stored grant length from the backlog, adds it to the window's granted
bytes (saturating at 2^24 - 1), presents it as the grant's byte count, and
re-keys the VF if its backlog is still non-zero. Otherwise it clears the
keyed flag. A grant of a paired VF follows section Promotion instead.

Promotion
~~~~~~~~~

A VF keyed as excess whose tokens refill while its key waits is promoted:
it gets a second, in-profile key beside the waiting excess key, and the VF
is then paired (usage bit 55). Its in-profile key wins over every excess
key, so the VF is served within its committed rate without waiting for its
excess turn, and its excess key keeps its place and later serves the VF's
share of the excess bandwidth. Neither key is ever discarded, so every entry
of the heap ends in a grant.

A doorbell RMW of a keyed VF, a scrub RMW, and a grant RMW that leaves the
VF paired with only its excess key (below) promote the VF when all of these
hold after the meter refresh:

- the VF is keyed, its last key is excess (usage bit 53 clear) and it is not
  paired;
- its tokens cover the stored grant length ``len`` and so does its burst;
- its backlog after the RMW's own change (a doorbell's bytes added, a
  grant's ``len`` subtracted) is at least ``2 * len``, so that both keys can
  be granted ``len`` bytes;
- the shard's in-profile queue holds fewer than three keys (section
  Insertion queues).

The promotion key enters the in-profile queue, which every heap step takes
first, so it waits neither behind excess keys nor for the heap's room. A
promotion that finds three keys in the in-profile queue is refused and not
made. The RMW does the rest of its work, and the VF is left keyed as excess
and unpaired with its tokens unspent and usage bit 57 (refused) set. The
shard keeps the refused VF in its promotion register and tries the
promotion again with a scrub RMW of the VF as soon as the queue holds fewer
than three keys. This retry takes its slot ahead of doorbells that have
waited less than 31 cycles (section RMW slots), and a VF at or near the head
then withdraws the head for one cycle, as a doorbell does.
The register keeps a scrub's refused in-profile key the same way (section
Insertion queues). When it holds a VF already, it keeps the one whose key
would have the smaller tag increment (``inc`` of section Keying), the
earlier on a tie, and marks the other for the retry scan. The scan's scrub
RMWs promote a VF only while its usage bit 57 is set, which the VF's next
key or promotion clears. The VF's next doorbell or scrub RMW of the walk or
the grant of its excess key can promote it too.

The promotion key is ``{1, tag, vf}`` with ``tag = V_1 + inc``, where ``inc``
is computed as in section Keying from ``len`` and the in-profile inverse
weight; its start is the in-profile virtual time, since the last key's class
differs. The RMW takes ``len`` from the tokens and sets usage bit 55. It
leaves the stored finish tag, the grant length and usage bit 53 as they
are, so that they go on describing the excess key.

The two keys of a paired VF can meet near the root, so after a pick the
shard's head is withdrawn for the next cycle when the picked VF is also at
one of the root's two children or is the key that the next step carries. The
removal of the pick makes one of these the new root, whose pick is then
registered three edges after the first pick at the earliest. The VF's
second grant RMW starts three cycles or more after its first, and takes the
first one's words from its math result by forwarding.

The grant RMW of a paired VF takes the class of its pick from the root's
in-profile bit in the pick cycle, when the root still holds the picked key.
It subtracts ``len`` from the backlog as every grant does, clears usage bit
55 and keeps the VF keyed, because the other key still waits. It
stores no new grant length, so the other key is also granted ``len`` bytes,
which the backlog still holds. When the in-profile key was granted, the
same RMW promotes the VF again if the conditions above hold (its backlog
then counts after this grant's ``len``), and the VF stays paired. When the
excess key was granted first (its in-profile key was still in the pipeline
or the in-profile queue), the RMW sets usage bit 53 and stores the
in-profile virtual time as the finish tag, so that the VF's next key after
its in-profile grant starts from a virtual time again.

Committed-rate guarantee
~~~~~~~~~~~~~~~~~~~~~~~~

A VF with committed rate ``R`` bytes per tick, burst ``B`` and a standing
backlog of at least two grant lengths receives at least its committed rate,
whatever the other VFs of the block send and however often its shard is
picked, when:

- its grant length is ``len`` (4,096 bytes with a standing backlog) and
  ``B >= R * W + 2 * len``, where ``W = 2048 / p`` is the number of ticks in
  a scrub walk at one tick every ``p`` cycles (512 at the fastest tick,
  section Meter time width). A run of in-profile grants ends with fewer
  than ``len`` tokens, and the scrubber refreshes every VF within 2,048
  cycles, so the VF's next promotion finds fewer than ``len + R * W``
  tokens, one grant length below ``B``. With 16-bit burst and token fields
  this holds up to ``R = (65,535 - 2 * len) / W``, which is 112 bytes per
  tick at 4 KB grants and the fastest tick;
- the committed rates of the VFs of one shard, in bytes per cycle, add up to
  less than the shard's throughput of 2,048 bytes per cycle (one grant of
  4,096 bytes every two cycles), and those of the block to less than the
  DMA credits return.

No in-profile key waits for an excess key or for the heap's room. An
in-profile key never enters the excess queue, every heap step takes the
in-profile queue's front first, a full heap swaps its root out for a
waiting in-profile key that goes before it (section Heap), and an
in-profile head goes before every excess head at the selector. A promotion
and a scrub's in-profile key go into the in-profile queue while it holds
fewer than three keys, and the in-profile first keys of doorbells stop at
two, so neither the excess queue's keys, the shard's picks nor the newly
backlogged VFs of the shard can refuse them.

A refusal needs three in-profile keys of the shard waiting for heap steps
at once. The promotion register then keeps the VF, or another VF whose key
would have a smaller tag increment, and tries it again each time the queue
holds fewer than three keys (section Promotion). A VF
that the register does not keep waits for the retry scan, which its
refusal makes urgent until the scan has passed the VF's group (section
Insertion queues). The excess keys of other VFs do not hold a refused VF
back, and a doorbell goes ahead of its retry only once it has waited 31
cycles.
It waits for the in-profile keys that take the queue's room first: re-keys
and promotions of grants, the VF in the register, and the VFs that the
scan reaches before it. The grant length that ``B`` holds beyond
``len + R * W`` covers a retry within ``len / R`` ticks (about 41 ticks,
164 cycles, at 100 bytes per tick and 4 KB grants), and no committed rate
is lost within it. A retry ``d`` ticks after the refusal can find the
bucket stopped at ``B``, and up to ``R * d - len`` bytes are then lost.
The wait is not bounded by a derivation. In the testbench's committed-rate
loads below, a committed-rate VF made its key or promotion within 78
cycles of its first refusal, and every VF within 856 cycles (counted by
a probe in a scratch copy of the source, not committed). The run
``promote_queue_bound`` makes a refusal on purpose: ten VFs of a full heap
are promoted with no credit, nine pair and the tenth is refused with its
tokens kept.

The VF spends each refill as a run of in-profile grants, one every six
cycles, from its next promotion on. The testbench runs ``committed_rate``
(one committed-rate VF against excess traffic), ``rare_pick_rate`` (a full
heap in a shard that the weights pick seldom), ``held_queue_rate`` (a
shard picked every other cycle whose excess queue newly backlogged VFs
hold at its first-key limit), ``inprof_burst_rate`` (a shard whose
other VFs, their buckets filled, come in profile in bursts of eight grants
while the committed rates of the shard add up to 86% of its throughput),
``inprof_many_rate`` (eight committed-rate VFs in such a shard, the least
share counted) and ``doorbell_flood_rate`` (the load of
``inprof_burst_rate`` with a one-byte doorbell for a backlogged VF of the
shard whenever a host port has nothing else to send) measure the share over
ten refills or walks, and ``inprof_newcomer`` the wait of a VF newly
backlogged in profile in a busy shard. A VF spends a walk's refill in one
run, so a window of ten walks counts a run more or less when the runs do
not fall at the same point of every walk, and the share then reads up to
about 10% above or below the committed rate.

Virtual time
~~~~~~~~~~~~

Each class (in profile and excess) has its own 15-bit virtual time, 0 after
reset. When the selector registers a pick of class ``c`` with tag ``t``, the
virtual time moves forward to ``t`` if ``(t - V_c) mod 2^15`` lies in
``[1, 2^14)``, but never past the class's floor (below). The virtual time
moves at the edge after the one that registers the pick. The registered
values are sent to every shard. Tags of idle VFs are never compared,
because a newly backlogged VF starts from ``V_c``.

A legal increment is at most 8,191 (``4096 * 65535 >> 15``), and the start
clamp of section Keying puts every new tag between ``V_c + 1`` and
``V_c + 12,287`` of the virtual time at its keying.

Virtual-time floor
~~~~~~~~~~~~~~~~~~

A key that waits while the virtual time of its class moves on falls behind
it: excess keys below a shard's in-profile root, or keys of a shard that is
picked only every other cycle. Left without a bound, a waiting key could
fall 2^14 or more behind and compare wrongly against new keys. The floor
keeps every live key of class ``c`` (made and not yet granted) within
``[V_c - 4095, V_c + 12,287]``, a span below 2^14, so that every compare of
two live keys of one class is correct.

The tag space is cut into eight bins of 4,096 tags, bin ``b`` holding the
tags ``4096 b`` to ``4096 b + 4095`` (tag bits 14:12). Each shard counts
its live keys of each class in each bin, in 9-bit counts, which hold the 255
heap entries and every key in the queues and the pipeline with either shard
count. A count rises at the edge after the one that writes a new key into
a queue, from a register of the key's class and bin, and falls at the edge
after a pick, by the class and bin of the shard's root. The shard registers
the occupied bins of each class (8 bits) at the same edge as the counts, and
the selector registers the OR of the shards' bins on arrival. It adds the
bin of ``V_c(n - 8) + 1``, the class's virtual time eight cycles earlier
plus one, and takes the oldest of these bins, scanning forward from the bin
of ``V_c - 4095``. The floor is the last tag of that bin, and ``V_c`` moves
to ``t`` or to the floor, whichever comes first, and only when it is ahead.

A key reaches the selector's view of the bins five edges after the virtual
time that its start tag was taken from:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - 0
     - ``V_c`` register loaded
   * - 1
     - Shard's entry register of the virtual time
   * - 2
     - Start tag in the math-stage registers
   * - 3
     - Key in a queue and in the bin counts' key register
   * - 4
     - Count and the shard's occupied bins
   * - 5
     - Selector's register of the block's bins, read by the next update

The update that follows edge ``n`` therefore sees every key made from a
virtual time of edge ``n - 5`` or earlier. Every key that the bins do not
show yet was made from a virtual time at least ``V_c(n - 4)``, so its tag is
at least ``V_c(n - 8) + 1``, which the added bin covers with four cycles to
spare. Every live key therefore lies
at or after the first tag of the floor's bin, and ``V_c`` at or before its
last tag, 4,095 later. The virtual time advances by at most one bin in eight
cycles, 512 tags a cycle on average. Grants at one a cycle move it faster
than that only with increments above 512, which are 4 KB grants at inverse
weights above 4,096. While it lags, the start clamp holds continuing VFs
within 4,096 of it, and their shares then follow their weights less
closely; no key is left out of order by it.

Heap
~~~~

The heap holds one entry per keyed VF and orders entries by the in-profile
bit and then by tag. Entry ``a`` is served before ``b`` if ``a`` is in
profile and ``b`` is not, or both are of one class and
``(a.tag - b.tag) mod 2^15 >= 2^14``. Of two equal keys the one of the lower
local VF index is served first (the interface document's section Equal
keys).

An entry is ``{inprof, tag[14:0], vf}`` with the local VF index, 24 bits
with four shards. The heap has ``LOCAL_BITS`` levels. The last two levels
are macros whose words each hold a sibling pair, so one read fetches both
children. The levels above them are flip-flops, and the valid bit of every
macro entry is a flip-flop too.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Levels
     - Four shards (build)
     - Eight shards
   * - Flip-flops
     - 0 to 5 (63 entries)
     - 0 to 4 (31 entries)
   * - Macros
     - 6 and 7 (64 and 128 entries), ``fakeregfile_64x64``
     - 5 and 6 (32 and 64 entries), ``fakeregfile_32x46``
   * - Capacity
     - 255 entries
     - 127 entries

A shard has one VF more than its heap has entries, and a paired VF holds
two entries, so keys can find the heap full. In a shard picked every other
cycle, whatever the heap's room, every heap step carries a removal. Keys
that wait for a step are held in the shard's insertion queues.

The heap takes at most one operation every two cycles. An operation removes
the root, inserts an entry, or both at once, and moves down one level per
cycle, so consecutive operations are two levels apart. The flip-flop levels
keep the number of entries below each node, and an insertion descends into a
subtree with room.

Each step registers what the next level's step needs, so every step starts
from registers. The compare at one level selects a node of the next level,
and that node, the entry counts below it and its pair of children are
loaded into registers for the next step. The macro levels are read one step
ahead. The compare two levels above a macro level drives its read address,
the pair leaves the macro as the operation reaches the level above, and it
is registered for the step at the macro level itself. A macro level's step
result is written one cycle after its step, and the two latest writes are
taken from registers in place of the read data.

A grant removes the root. A key that waits in a queue rides on the next
removal, which then removes the root and inserts the key in one operation.
Without a removal the key starts an insertion of its own while the heap has
room. A full heap whose root goes after a waiting in-profile key starts a
swap instead: the step removes the root without a grant and inserts the
in-profile key, and the removed root goes back to the front of the excess
queue, so that the next removal carries it in again. The head is withdrawn
for the cycle of an insertion or a swap. A pick in the swap's cycle takes
the root as a grant, the in-profile key rides on it, and the swap is
dropped.

Head register
~~~~~~~~~~~~~

The head outputs leave the shard straight from flip-flops of their own,
loaded with the root that the heap's step writes at the same edge, because
the selector compares them far away in the same cycle. A second copy of the
valid bit serves the shard's own logic. The head is valid when the root is
valid, the sweep has ended, no insertion or swap starts and no slot
request withdraws it.

Insertion queues
~~~~~~~~~~~~~~~~

Keys that cannot enter the heap at once wait in two queues of the shard:
the in-profile queue of four entries and the excess queue of eight. At most
one key is written in a cycle, from the math stage, and a heap step takes
the front of the in-profile queue when it holds a key, else the front of
the excess queue. An in-profile key never enters the excess queue, which
holds excess keys and the roots that swaps put back.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Key
     - Queue
   * - Re-key of a grant, in profile
     - In-profile queue
   * - Promotion key
     - In-profile queue while it holds fewer than three keys, else the
       promotion is refused (section Promotion)
   * - In-profile key of a scrub RMW (an owed key)
     - In-profile queue while it holds fewer than three keys, else kept by
       the promotion register or marked for the scan (section Promotion)
   * - First key in profile of a doorbell RMW (a newly backlogged VF)
     - In-profile queue while it holds fewer than two keys
   * - Re-key of a grant, excess
     - Excess queue while it has room, counting a root that a swap puts back
       in the same cycle
   * - First key, excess
     - Excess queue while it holds fewer than five keys, or five with a key
       leaving in the same cycle

A key that finds no room is owed (section Keying). The in-profile limits
leave the third entry of that queue to promotions and owed keys beside the
first keys of doorbells, and the fourth to the re-keys of grants in flight.
The
first-key limit of the excess queue leaves three entries for the re-keys of
grants in flight, which come at most every other cycle, and for a swapped
root, and a swap is started only while the excess queue holds at most six
keys. Neither queue can overflow, and each has an assertion, as has the
room of every in-profile re-key. A search of every reachable state of a
cycle model of these rules, with the picks, the slots, the outcome of every
RMW and the heap's fullness left free, finds at most four keys in the
in-profile queue and eight in the excess queue, and every in-profile re-key
with room (``make check_fifo_bound``). Without the swap's margin it finds
nine in the excess queue. The model is written from the RTL and is not
proved equal to it.

Doorbells do not wait for room in the queues. The shard raises
``db_ready``, a register, for the next cycle while its doorbell register
will then hold at most one doorbell.

Owed keys, and refused promotions that the promotion register does not
keep (section Promotion), are tried again by a scan. A bit for each group
of four local VFs marks a group that may hold one. While the excess queue
holds fewer than five keys or the in-profile queue fewer than three, RMW
slots go to scrub RMWs of the marked groups' VFs, member by member and
group by group in turn, skipping a VF at or near the head, which holds a
key. A scrub RMW of the scan makes an owed key under the rules above, and
a promotion only for a VF whose usage bit 57 is set. A refusal during a
group's pass marks the group for another pass.

A mark for an in-profile key or a promotion makes the scan urgent, and its
slots then come ahead of doorbells that have waited less than 31 cycles
(section RMW slots). The scan stays
urgent until it has ended two passes that wrap round the marked groups
after the last such mark, or until no group is marked. The first wrap can
come before the pass of the group that holds the in-profile mark, and the
second comes after it. Marks for excess keys alone neither make the scan
urgent nor keep it so, and at other times its slots come after doorbells.
The scrubber's walk makes owed keys too, within 2,048 cycles.

Scrubber
~~~~~~~~

The scrubber walks the shard's local VFs in order, idle and backlogged
alike, and its RMW only refreshes the meter. It takes spare slots and its
owed slot, so a walk takes at most ``2^(11 - LOCAL_BITS) * VFS_PER_SHARD``
cycles, which is 2,048 cycles with either shard count. Its clock gate
closes while it waits for a slot.

Selector and grant
------------------

In each cycle the selector considers the heads of the shards that hold a
valid root and were not picked in the previous cycle, but only while the
credit count is non-zero. All pairwise compares run in parallel, and the
smallest head by the heap order wins. Equal keys go to the lower global VF
index (the local index, then the shard). The selector registers the one-hot pick, spends one credit and
moves the virtual time of the pick's class. The picked shard's grant RMW
takes the class of the pick and reads the stored grant length, and its result reaches the grant register at
the port exactly three cycles after the pick register (``GRANT_LATENCY``)
in every shard, so grants leave in the order of their picks. ``grant_vf``
is the global index of the granted VF.

Each head is the smallest key in its shard's heap. A key that is still in
the RMW pipeline or a queue is not yet a candidate. An in-profile key waits
only for the in-profile keys ahead of it in its queue and for a heap step,
which comes at least every other cycle while the heap has room, and as a
swap when it is full and the root goes after the key. An excess key waits
in its queue for the keys ahead of it and, in a full heap, for a removal.

Key admission
~~~~~~~~~~~~~

A doorbell is taken by its shard whenever the shard's doorbell register has
room, and the register's older doorbell waits at most 31 cycles for retries
and a few more for the other slots ahead of it (section RMW slots),
whatever the heap and queues hold. A busy shard therefore holds
back neither its own doorbells nor, through a host port's skid buffer, the
doorbells of other shards behind them. A
newly backlogged VF's key enters the excess queue below the first-key
limit. In a shard that is picked every other cycle, every heap step carries
a removal and the granted VF's re-key, so the excess queue does not drain,
and further first keys are owed. The retry scan makes them when a VF of the
shard leaves the heap with an empty backlog, or when the shard is picked
less often and insertions drain the queue. A newly backlogged VF whose
tokens cover its grant length has an in-profile key, which enters the
in-profile queue, or with two keys there is owed and made by the urgent
scan, and waits for no excess key.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Traffic
     - Grants
   * - Backlog in two or more shards, each with three or more backlogged VFs
     - One per cycle, less a rare cycle in which every shard that may be picked has its head withdrawn at once
   * - Backlog in one shard only
     - One every two cycles, less a rare cycle in which the head is withdrawn after the pick of a paired VF
   * - One backlogged VF
     - One every six cycles, the VF's own loop through the shard

A lone VF's loop runs from its pick register through the grant RMW, the key
in a queue four cycles later, the insertion step and the head
register to the next pick register, six edges after the first.

64-byte grants at one per cycle carry 568 Gb/s against the pipe's 400 Gb/s.

Latency
-------

A doorbell to an idle block (every credit available, the VF not keyed) is
granted within the specification's limit of 12 cycles. The budget counts
rising edges of ``clk`` after the edge of the host handshake, up to the edge
that sets ``grant_valid``. A doorbell presented to an idle shard makes its
head six cycles later, and the grant reaches the port at the tenth edge, or
up to two edges later when the scrubber's RMW of the same VF holds the
doorbell back.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - 0
     - Host handshake, intake skid buffer loaded
   * - 1
     - Shard doorbell register, after the crossbar
   * - 2
     - RMW issue, read address captured by the macros
   * - 3
     - Operand registers, with the words read
   * - 4
     - Math registers
   * - 5
     - Key in a queue, insertion step started
   * - 6
     - Heap root written and head register loaded
   * - 7
     - Selector pick registered
   * - 8
     - Grant RMW read address captured
   * - 9
     - Grant length in the operand registers
   * - 10
     - Grant register at the port

The testbench run ``idle_latency`` counts up to the edge at which it samples
``grant_valid`` high, one edge after the one that sets it, so it prints
``FIGURE idle_latency_cycles 11`` for a grant at the tenth edge.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - Memory
     - Macro
     - Count
     - Access
   * - Configuration
     - ``fakeregfile_128x64``
     - two per shard
     - Read by every RMW, written by software and by the engine through one
       write port with a 16-bit field mask
   * - State
     - ``fakeregfile_128x64``
     - two per shard
     - RMW every cycle
   * - Usage
     - ``fakeregfile_128x64``
     - two per shard
     - RMW every cycle, including the engine's gather
   * - Heap levels 6 and 7
     - ``fakeregfile_64x64``
     - two per shard
     - One read and one write per step
   * - Engine working values
     - ``fakeram_256x64``
     - four, shared
     - Single port, VFs ``256k`` to ``256k + 255`` in memory ``k``

With eight shards each configuration, state and usage memory is one
``fakeregfile_128x64``, and the heap levels are ``fakeregfile_32x46``
macros, 44 macros in all.

The register files are two-clock 1R1W macros with both clocks tied to
``clk``. Every macro stands behind an ``iba_ram_*`` wrapper, which widens
the field mask to the macro's per-bit mask. After a core reset every shard
writes zero to each of its configuration, state and usage words in a sweep
of exactly ``VFS_PER_SHARD`` cycles. A cleared configuration word acts as
inverse weight 256, rate 0, burst 0 and excess inverse 256.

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
     - 1 while the VF holds a key
   * - 55
     - Paired
     - 1 while the VF holds an in-profile promotion key beside its excess key
   * - 56
     - Owed
     - 1 while the VF is backlogged and its key is owed (section Keying)
   * - 57
     - Refused
     - 1 from a refused promotion of the VF to its next key or promotion
       (section Promotion)
   * - 63:58
     - Zero
     -

.. list-table:: Heap-level word
   :header-rows: 1
   :widths: 25 25 50

   * - Four shards (64 bits)
     - Eight shards (46 bits)
     - Content
   * - 23:0
     - 22:0
     - Left child entry
   * - 47:24
     - 45:23
     - Right child entry
   * - 63:48
     -
     - Zero

An entry is ``{inprof, tag, vf}`` from its most significant bit down. Word
``n`` of a level's macro holds the children ``2n`` and ``2n + 1`` of node
``n`` of the level above, so the level-6 macro uses words 0 to 31 and the
level-7 macro words 0 to 63.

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
   * - 63:17
     - Zero
     -

Max-min engine
--------------

The engine runs while CONTROL bit 0 is set. A run starts when the bit is
set and then once per window (the WINDOW register, values below 16,384
acting as 16,384) since the last start, never while a run is busy. WINDOWS
counts the runs whose write-back has ended. Clearing the bit stops the run
once its requests in flight are acknowledged, and the rest of that run is
dropped.

A run has three phases, all in exact integer arithmetic.

#. Gather. Each VF's usage word gets one engine RMW, which computes
   ``demand = min(65535, demand - (demand >> 2) + ((granted >> 6) >> 2))``,
   clears ``granted`` and returns the new demand and the keyed flag. These
   are stored in the working memories. The gather takes four VFs at a time,
   one for each working memory, with one request in flight in each shard.
#. Water filling. With ``C`` the CAPACITY register and ``n`` = 1,024 VFs,
   each pass computes ``level = floor(C / n)`` and counts as satisfied every
   VF that is not keyed and whose demand is at most ``level``. ``C`` less
   their demands and 1,024 less their count give the next pass's ``C`` and
   ``n``. Each pass reads the four working memories in parallel and counts
   the satisfied set whole, which only grows from pass to pass. The engine
   stops after a pass that adds no VF, after the fourth pass, or when every
   VF is satisfied. A satisfied VF's allocation is its demand, and an
   unsatisfied VF's allocation is the level of the last pass.
#. Write-back. Every VF gets
   ``clamp(floor(2^24 / max(allocation, 1)), 256, 65535)`` in configuration
   field 3, through the configuration write port. Allocations below 256
   give 65,535 and allocations above 65,535 give 256, without a division.

The engine uses owed and spare slots only, never a grant's. Without traffic
every demand is zero, so one pass satisfies every VF and no inverse needs a
division. The gather then takes 1,297 cycles (5 per VF in each shard), the
pass 288 and the write-back 1,301 (5 per VF of each working memory), so a
run takes 2,886 cycles, as measured on the first run of the testbench run
``engine_rerun``.

When the engine gets only its owed slots, each comes after 15 cycles of
waiting (section RMW slots). A gather then takes 20 cycles per VF in each
shard, about 5,200 cycles with four shards, and a pass still takes 288
cycles. A write holds its shard for 19 cycles, but a VF whose inverse
needs a division occupies its working memory's write-back for 23 cycles, so
the write-back takes about 5,970 cycles. A run of four passes therefore
takes at most about 12,300 cycles, inside the minimum window. A grant, an
owed scrub or an access to the same VF can hold an owed slot back by a few
cycles. Each cycle of such delay at every VF adds about 256 cycles to the
gather, and beyond four cycles as much to the write-back, so a run stays
inside the minimum window while owed slots come at most nine cycles late.

Fairness error
--------------

Two continuously backlogged VFs of one class receive bytes in the inverse
ratio of their inverses, apart from three errors.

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

Loop loss
   After its pick a VF's next key is out of its heap for the six cycles of
   its own loop (section Throughput). When keys of other VFs picked
   meanwhile move the virtual time past the VF's finish tag, its next key
   starts from the virtual time (section Keying), and the difference is
   lost. Every start tag lies at or before the largest tag already picked in
   its class. A VF is therefore granted at least once between two grants of
   a VF of its class with a larger increment, unless its next key reaches
   the selector later than its loop allows or the floor holds the virtual
   time back. With equal grant lengths a VF receives at least an equal share
   against every VF of its class with a larger increment, and this bound is
   reached when the loops and not the credits limit the grants. Two VFs
   backlogged alone in their class then receive one grant each per loop,
   whatever their inverses. The loss is small while credits arrive evenly
   and each VF's exact share stays well below one grant per loop, and
   credits in bursts raise it.

Meter time width
----------------

A VF's meter is refreshed by every scrub, so at most one scrub walk passes
between two refreshes. A walk is bounded as given in section Scrubber, and
``time_tick`` toggles at most once in four cycles, so at most 512 ticks pass
between two refreshes. A 10-bit meter time (1,024 ticks) therefore never
wraps between them, with either shard count.

Clocks, resets and modes
------------------------

``clk`` runs at 1.11 GHz (period 900.9 ps), and ``axi_clk`` at half that
rate with aligned edges, as the integration notes require. Both are created
on their ports, and transfers between them are timed as synchronous paths of
one ``clk`` period in each direction. No synchronizer sits between them, and
every signal that crosses is a held level launched from a flip-flop, in the
four-phase handshake of the interface document. ``time_tick`` passes a
two-flip-flop synchronizer and an edge detector, and each toggle advances
the meter time.

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each
passes an ``iba_reset_sync`` of two flip-flops without asynchronous clear
and a third stage of branch registers, one for each shard and unit group,
each placed beside its loads. The reset is synchronized on assertion and on
release, and every functional flip-flop of the domain sees it at the same
edge. The synchronized core reset lasts while ``rst_n`` is low and three
``clk`` cycles more. The sweep then takes ``VFS_PER_SHARD`` cycles.
Counted in rising ``clk`` edges after ``rst_n`` rises, ``grant_active``
rises at edge ``VFS_PER_SHARD + 4`` (260 with four shards) and
``hostN_ready`` one edge later. ``awready``, ``wready`` and ``arready`` rise
at the first ``axi_clk`` edge after ``grant_active``.

Functional flip-flops reset synchronously, because no ASAP7 scan flip-flop
has an asynchronous reset. Only the AXI slave's ready, valid and hold
registers use the raw ``axi_rst_n`` as an asynchronous clear.
``hostN_ready``, ``grant_valid`` and ``grant_active`` take the raw ``rst_n``
at a ``clk`` edge, like the AXI readies at an ``axi_clk`` edge, each group
through a kit AND gate with ``core_ready`` or ``sweep_done``. The
synchronized reset clears both at the fourth ``clk`` edge after an
assertion, so the release of a reset of at least the minimum length stops at
those gates. Every clock gate's enable includes its domain's synchronous
reset, so gated flip-flops see the reset. What a reset does at the ports,
and each reset's minimum length, are given in the interface document.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz from the tester, ``scan_mode`` and ``scan_en`` are high, and the 16
chains shift. ``scan_mode`` selects the inverted raw port resets instead of
the synchronizer outputs. That bypass is built from kit cells (an AND and an
OR gate for each branch), so that case analysis with ``scan_mode`` low
blocks the raw reset in ``func`` mode.

Scan
~~~~

Scan flip-flops replace every functional flip-flop except 23, which stay out
of the chains. These are the reset and tick synchronizers, the reset branch
registers and the AXI slave's asynchronously cleared registers. The 16 chains
hold 1,355 or 1,356 flip-flops each (run 035) and are stitched by location
after global placement. The 116 ``axi_clk`` flip-flops close the last chain,
where the last ``clk`` flip-flop drives the first ``axi_clk`` flip-flop
directly. No lockup latch is needed there, because the ``axi_clk`` tree is
far shorter than the ``clk`` tree, so the capturing flip-flop is always
clocked before the launching one. Clock gates are ``ICGx1_ASAP7_75t_L`` or
larger behind ``iba_clock_gate``, with the test enable on ``scan_en``. They gate the
heap levels, the engine, the registers and each shard's scrubber.

Floorplan
---------

The outline is an L, a 1.5:1 rectangle with its north-east quarter removed
for the PCIe doorbell block. The die is 304.56 x 203.04 um, and the notch's
inner corner lies at (152.28, 101.52) from the south-west corner. Both sizes
are whole rows and sites, and the height is a multiple of four rows and
twenty sites, so the notch corner lies on the same grid. The core is inset
2.16 um on every side, which gives an L core area of::

    300.24 x 198.72 - 152.28 x 101.52 = 44,204 um^2

The outline was set for 62% utilization from the area of the netlist with
the first shard fixes. The final netlist comes to 62.6% by the budget
below, which rests on the typical-only macro views for the macro outlines
and on estimates for the items that come after placement.

.. list-table:: Area budget
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um^2)
   * - Cells after synthesis
     - 12,480
   * - Scan flip-flops
     - 1,460
   * - Timing repair
     - 1,110
   * - Clock tree
     - 250
   * - Hold buffers
     - 710
   * - Taps, end caps and spares
     - 240
   * - Macros
     - 11,423
   * - Total
     - 27,670

.. list-table:: Macros
   :header-rows: 1
   :widths: 28 22 12 14 24

   * - Macro
     - Size (um)
     - Count
     - Area (um^2)
     - Flop-driven inputs each
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 24
     - 6,741
     - 144
   * - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 8
     - 1,873
     - 142
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 4
     - 2,809
     - 74

Each shard needs about 5,700 um^2 with its eight macros, and the engine,
registers and time base about 4,100 um^2. Two whole shards in each southern
quarter would fill those quarters to about 80% and leave the north-west
quarter near 30%. Shard 1 therefore stands in the north-west quarter,
hanging from the north edge against the notch, with its spines opening
towards the intake. Shard 0 stands at the west end of the south edge, and
shards 2 and 3 east of a 20 um selector gap at the centre of the south
edge. The three quarters then come within three points of each other.

Placed, the L is at 59.0% (south-west quarter 57.8%, south-east 58.4%,
north-west 60.8%), and at 61.7% after the clock tree and hold repair
(run 003).

Macro groups
~~~~~~~~~~~~

Each shard's macros form four columns, two macros high, about 70 um wide
with the spines between them. State and configuration face each other
across the read-modify-write spine, and usage and the two heap levels face
each other across the heap spine. Shards 2 and 3 are mirrored, so that
their heap spines face the selector gap. Level 7 stands nearest the edge,
with level 6 above it. The engine macros stand in the north-west corner in
two columns of two, facing each other across a 24 um spine.

Macros are never rotated, because their pins lie on one vertical M4 edge.
Each pin edge keeps a 3 um halo for hold buffers, and the other edges a 1.08
um halo. Soft blockages keep the spine mouths clear. An 8 um soft strip
beside each shard's heap levels holds the spare gates of the late ECO and
keeps the density there low. The macros block M1 to M4 only, so M5 to M7
route over them.

No region fences are used. Fences closed the shard strips to clock and
repair buffers, and placement alone keeps each shard together.

Pin sides
~~~~~~~~~

The host ports sit on the notch's two edges near its inner corner, the
grant port and ``credit_return`` at the centre of the south edge, and the
clocks, resets, ``time_tick``, AXI4-Lite and scan ports on the west edge
between shard 0 and the engine macros. The outer north and east edges carry
no pins. The integration notes give the order and layers.

Power grid
~~~~~~~~~~

Signals use M2 to M7, and M8 and M9 carry only power. On M1 the block has
only the cells' own metal and the rails: signals reach the cells' M1 pins
by V1 vias inside the pins. The grid has M1 and M2 rails along the rows, M5,
M6 and M7 straps, and an M8 and M9 mesh. Each via stack from the M2 rails to
the M5 straps lands on an M3 pad 90 nm wide and 34 nm tall, whose 34 nm ends
count as tips in the kit's design rule manual (section 3.12): no signal runs
on M3 within 25 nm of a pad's end. A macro grid joins each macro's M4 supply
stripes to the M5 straps above it.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each rail (um)
   * - M1, M2
     - rails
     - 0.018
     - one row
   * - M5
     - vertical
     - 0.12
     - 6
   * - M6
     - horizontal
     - 0.288
     - 6
   * - M7
     - vertical
     - 0.544
     - 6
   * - M8
     - horizontal
     - 1.6
     - 6
   * - M9
     - vertical
     - 1.6
     - 6
   * - M5 over macros
     - vertical
     - 0.12
     - 1.08

The pitches are set by the static drop at the workload's power. The
memories draw most of it, about 8 mW in each 8.4 by 33.6 um register file,
so their supply current is dense and must pass from the mesh through M7, M6
and the macro grid's M5 straps to their M4 stripes. With M6 and M7 at 12 um
the drop reached 6.5% on VDD and 7.1% on VSS at memory pins (run 013).
Halving the M6 pitch removed about half of it, and the M7 pitch and the
denser M5 over the memories most of the rest. M5 in the core and the mesh
were already dense enough. On the final layout (run 035, measured in the
sign-off run 036) the drop is 2.83% on VDD and 2.34% on VSS at 323.3 mW
(estimate on typical-only memory views).

For the static drop analysis the package's bumps land on M9. Each rail's
bumps stand on a 50 um grid, the VSS bumps 25 um east of the VDD bumps, and
the array is centred on the die, so that each die edge has bumps of both
rails within 40 um. Each bump's 16 um pad feeds the M9 straps of its net
beneath it along 12 um of their length. The drop limit is in the
integration notes (section Power).

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge and is driven from a root buffer at the
centre of the L, with its wires estimated on M5. The macros' clock pins are
ordinary sinks of the register tree, which is built to a skew of 20 ps so
that legalization and routing stay within the 30 ps target. ``axi_clk``
has a small tree beside the AXI logic. Both trees are built from SLVT
buffers.

The insertion delay is set by distance. The farthest flip-flops, at the
south-east end of shard 3, lie about 410 um from the ``clk`` pin along the
tree, which takes nine buffer levels, and the buffers take most of the
delay. With LVT buffers the tree missed the insertion bound on most
placements (315.2 ps in run 016, 320.8 ps in run 032), and a tree without
the centre root buffer, larger clusters at the leaves, larger buffers, a
tree from the root buffer's net alone, trunk wires at twice the width and a
tighter bound were all later (runs 014 and 016). SLVT buffers bring it to
292.0 ps (run 035).

The trees are held to the targets below at the slow corner, on extracted
wires and without derates. The insertion bound keeps the 5% early and late
derates on the clock paths, about a tenth of the insertion delay, near the
27 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - final layout (run 035, make check_clock)
   * - skew among the flip-flops of one clock
     - 30 ps
     - 15.6 ps (``clk``), 2.1 ps (``axi_clk``)
   * - insertion delay to any flip-flop
     - 300 ps
     - 292.0 ps (``clk``), 95.8 ps (``axi_clk``)
   * - macro clock pins against the flip-flops
     - within 30 ps of their range
     - 277.2 to 285.5 ps, against 276.4 to 292.0 ps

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
     - 24 x 144 + 8 x 142 + 4 x 74
     - 4,888

The tightest heap paths run from a level's macro output into the registers
of the next step, and from those registers to the next macro's read
address, each inside the budget between macros. Host inputs and grant
outputs are registered at the pins. The longest loop runs from the shard
head registers to the selector in the south edge gap and back to the shards,
and closes in one cycle each way. After placement the heads into the
selector keep 112 ps and the selector's outputs 182 ps of slack (run 003,
an estimate).

At the fast corner each macro input driven directly by a flip-flop is about
33 ps short of hold, so the budget is up to two hold buffers on each of the
4,888 inputs. They are placed in the pin-edge halos and come after
synthesis, so they lie outside the synthesized cell count but inside the
area budget.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the base threshold. SLVT is used only where a path needs it and for
the clock tree buffers, and stays within the specification's limit of 25% of
the cells.

Reserved room for the late ECO
------------------------------

After sign-off, equal finish tags must break ties toward the lower VF index,
which adds the VF index to every heap compare and to the selector's compare
(global VF order across shards). The ECO keeps the outline, pins and
macro placement. To leave room for it:

* every heap compare and the selector keep at least 50 ps of setup slack at
  sign-off (the heap compares keep 69.5 ps after placement, run 003, an
  estimate),
* the logic beside each shard's heap-level macros stays below 70% local
  density,
* 48 spare gates (eight each of NAND2, NOR2, inverter, buffer, AO22 and
  XOR2, inputs tied low) sit in the strip beside each shard's heap-level
  macros.
