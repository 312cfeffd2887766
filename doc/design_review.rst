Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, and every finding was accepted. The table of the implementation holds
the findings from simulation and the placement runs. The promotion and the
virtual-time floor, which came after RTL freeze from the second review's
cases 1 and 2, were reviewed in the same way before their RTL was written,
from the requirements and the specification alone, and every finding was
accepted (last table). A test is named by its testbench run
(``+test=NAME``).

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - Item
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - Four hosts make four idle VFs of one shard backlogged in four cycles.
       The heap takes one operation every two, and the last key is lost.
     - serious
     - Insertion FIFO per shard, and a doorbell is admitted only while the
       FIFO has room for every doorbell in the RMW pipeline.
     - ``insert_burst``
   * - R2
     - One virtual time serves both classes, so in-profile grants push new
       excess keys out of the 15-bit compare range.
     - serious
     - One virtual time per class, moved only by grants of that class. A
       class change restarts the tag from its class's virtual time.
     - ``vtime_classes``
   * - R3
     - A VF waits in the heap longer than the meter time's range, and its
       refill wraps to a few ticks.
     - serious
     - The scrubber refreshes every VF, backlogged ones too. A scrub slot
       is owed after ``2^(11 - LOCAL_BITS) - 1`` cycles without one, so a
       walk is equally short with either shard count.
     - ``long_wait``
   * - R4
     - The heap's clock gate is closed during reset, so the root keeps a
       random entry and an idle VF is granted.
     - serious
     - Every clock gate's enable includes its domain's reset, and the reset
       length covers the gate latch.
     - ``reset_random``, four-state simulation after reset
   * - R5
     - A core reset with every credit outstanding leaves a wrong credit
       count or an idle DMA engine.
     - serious
     - The count resets to 0, ``grant_active`` rises after the sweep and the
       DMA engine then returns one credit per free entry. Saturation sets an
       error flag.
     - ``credit_reset``
   * - R6
     - The core cannot tell which of its edges is an AXI edge, so a
       one-cycle pulse between the clocks is missed or taken twice.
     - serious
     - Every transfer between the clocks is a held level in a four-phase
       handshake.
     - ``axi_resets``
   * - R7
     - Heap removals one level apart chain their compares within one cycle.
     - serious
     - An operation moves one level per cycle and consecutive operations
       are two levels apart, with registered bypasses only.
     - ``back_to_back``, placed timing of the heap paths (run 003)
   * - R8
     - With one credit left the selector chooses three grants that reach
       the port without credit.
     - serious
     - A head is eligible only while a credit is held, and the credit is
       spent when the pick is registered.
     - ``credit_starve``
   * - R9
     - A small doorbell keys a VF in profile, a large one follows, and the
       grant moves both against the small one's tokens.
     - serious
     - The grant length is fixed at keying and stored in the usage word.
     - ``len_fixed``
   * - R10
     - A 16-bit engine inverse on a 4 KB grant wraps the tag increment, and
       the VF wins every excess compare.
     - serious
     - Increments are saturated to 1 to 8,192 and inverses clamped to a
       256:1 range, with the fairness error stated.
     - ``inverse_range``
   * - R11
     - An idle VF's stored tag falls behind the moving virtual time and
       compares as far ahead when the VF is backlogged again.
     - serious
     - A newly backlogged VF starts from its class's virtual time, so idle
       tags are never compared.
     - ``stale_tag``
   * - R12
     - Each macro input driven by a flip-flop fails hold at the fast corner,
       and the budgets hold no buffers for them.
     - serious
     - Up to two hold buffers per input, placed in the pin-edge halos and
       counted in the area budget of the outline.
     - Hold at the fast corner after the clock tree (run 003), routed hold,
       utilization check
   * - R13
     - A shard granted every other cycle with doorbells in between never
       gives an AXI read a slot.
     - serious
     - Fixed RMW slot priority with software ahead of doorbells, and a
       bound on software latency.
     - ``axi_under_load``
   * - R14
     - ``rst_n`` falls just after an edge with ``host0_ready`` high, and the
       host sees a handshake whose doorbell the reset clears.
     - serious
     - The host, grant and AXI handshake outputs take ``rst_n`` at their
       next clock edge, so the host sees the handshake that the block takes,
       and the reset clears that doorbell with the backlogs. ``axi_rst_n``
       clears the AXI outputs asynchronously.
     - ``reset_in_transfer``, ``core_reset_handshake``

.. list-table:: Second review of the plan
   :header-rows: 1
   :widths: 6 34 12 30 18

   * - Item
     - Failing case
     - Status
     - Fix in the design
     - Covered by
   * - 1
     - A VF keyed as excess stays excess after its tokens refill, because
       its waiting key is never promoted, and it misses its committed rate
       (0% of it in ``committed_rate`` on the frozen RTL).
     - fixed after freeze
     - Promotion: the VF gets a second, in-profile key beside its waiting
       excess key (specification, section Promotion), reviewed in the third
       table below.
     - ``promote_excess``, ``committed_rate``
   * - 2
     - The tags of a VF that keeps its backlog drift from the virtual time,
       and shards drift apart.
     - fixed after freeze
     - A continuing VF's start tag is clamped to ``[V, V + 4096]``, and the
       virtual time of each class stops at a floor given by the oldest bin
       of live keys (specification, section Virtual-time floor), so every
       live key stays within ``[V - 4095, V + 12,287]``.
     - ``shard_drift``, ``drift_wrap``, ``floor_hold``
   * - 3
     - Doorbells to one shard take every RMW slot, so the engine never
       gathers or writes back.
     - fixed
     - An engine slot is owed in every 16 cycles, after the owed scrub
       slot, which comes at the shorter interval of R3. A run then ends well
       inside the shortest window.
     - ``engine_starve``
   * - 4
     - Doorbells to one VF overflow its backlog field.
     - fixed
     - A 23-bit backlog, a host limit on outstanding bytes, and saturation
       with an error flag.
     - ``backlog_overflow``
   * - 5
     - An asynchronously asserted reset reaches flip-flops with synchronous
       reset at different edges.
     - fixed
     - The resets are synchronized on assertion and on release. Only the
       port handshake registers use the raw reset.
     - ``reset_in_transfer``
   * - 6
     - A credit is counted twice when ``grant_active`` rises while the DMA
       engine is returning it.
     - fixed
     - The DMA engine waits for ``grant_active``, and a return counts only
       if ``grant_active`` was high in the cycle it was driven.
     - ``credit_reset``

.. list-table:: Findings of the implementation
   :header-rows: 1
   :widths: 6 34 12 30 18

   * - Item
     - Failing case
     - Status
     - Fix in the design
     - Covered by
   * - I1
     - At four shards a scrub slot owed once in every 16 cycles lets a walk
       take 4,096 cycles, and the meter time wraps between two refreshes at
       the fastest tick.
     - fixed
     - The scrub slot is owed at the interval of R3, so a walk takes at most
       2,048 cycles with either shard count.
     - Shard-level simulation, ``long_wait``
   * - I2
     - In the first placement the shard heads reached the selector through
       multiplexers behind the heap root and an eight-way modular minimum,
       and the loop missed timing by 1,601 ps (run 002).
     - fixed
     - Head registers in each shard and a selector of parallel pairwise
       compares, changed in the RTL.
     - Placed timing (runs 002 and 003)
   * - I3
     - The engine's scan read the working memories one cycle early, because
       their address is registered before the macro. The first pass of a
       run counted the last VF of each memory with the word that the
       gather's last store left, and a run whose first pass decided the stop
       gave those four VFs wrong inverses.
     - fixed
     - One more stage in the scan pipeline, so that the data register takes
       the macro's output of its own address.
     - ``engine_last_word``
   * - I4
     - In a shard picked every other cycle, every heap step carries a
       removal and a re-key, so newly backlogged VFs enter at about 52 in
       1,000 cycles, and a doorbell waits in the intake for up to 1,572
       cycles in ``axi_under_load``.
     - known property
     - None: it follows from one heap step in two cycles and misses no
       stated requirement. Stated in the specification, section Key
       admission, and the model takes a key's window from its doorbell's
       entry into the shard.
     - ``insert_burst``, ``axi_under_load``
   * - I5
     - On the source of the late ECO, the other 1,023 VFs of
       ``committed_rate`` hold excess keys of one tag, and the tie rule
       takes the shards in strict turn. Shard 1 holds 256 keys, its heap
       stays full after the first refill, and every promotion of VF 21 is
       refused, so it receives 0% of its committed rate.
     - fixed in the late ECO
     - A promotion waits only while a promotion key is in the insertion FIFO
       or the FIFO holds three keys or more, whatever the heap's room, which
       keeps the FIFO within its eight entries (specification, sections
       Promotion and Insertion FIFO). The guarantee then covers two
       committed-rate VFs of a shard with a full heap, and VF 21 receives
       101% (make eco_bench). A FIFO that waiting doorbells hold at three
       keys or more refuses promotions, as the guarantee states.
     - ``committed_rate``, ``promote_full_heap``, ``promote_queue_bound``

.. list-table:: Review of the promotion and the virtual-time floor
   :header-rows: 1
   :widths: 6 34 12 30 18

   * - Item
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - P1
     - The two keys of a paired VF meet near the root: the second is picked
       two cycles after the first, and its grant RMW reads the word that the
       first has not yet written, so 8 KB are granted against a backlog
       that falls by 4 KB and the VF is left keyed without a key.
     - serious
     - After a pick the head is withdrawn for one cycle when the picked VF
       is also at a child of the root or at the front of the FIFO, so the
       second grant RMW starts where forwarding covers it.
     - ``paired_inprof_first``, ``paired_excess_first``
   * - P2
     - A promotion that needs an empty FIFO at its math stage never comes in
       a shard picked every other cycle, since a grant's key is then always
       in the FIFO; a VF at 100 bytes per tick got 53% of its rate. With
       ``B = R * 512 + len`` one missed promotion in ten refills gives 91%.
     - serious
     - One FIFO entry is reserved for a promotion key, marked by a bit in
       the entry, and a promotion waits only while another one is in the
       FIFO. The guarantee asks ``B >= R * W + 2 * len``.
     - ``committed_rate``, ``promote_full_heap``
   * - P3
     - With 16-bit burst and token fields the guarantee cannot hold above
       119 bytes per tick at the fastest tick, which the guarantee did not
       say.
     - moderate
     - The range is stated: up to ``(65,535 - 2 * len) / W`` bytes per tick.
     - ``committed_rate`` (inside the range)
   * - P4
     - A software write of usage field 3 can set or clear the paired bit, so
       a VF is granted beyond its backlog or left keyed without a key.
     - moderate
     - Software writes leave bits 55:40 of the usage word as they are.
     - ``usage_bits``
   * - P5
     - A re-promotion at a grant could read the backlog before the grant's
       own ``len`` is taken, and the second key then exceeds the backlog.
     - minor
     - The condition reads the backlog after the RMW's own change.
     - ``grant_beyond_backlog``
   * - P6
     - Bin counts of 8 bits wrap at 256 keys in one bin with four shards,
       and the floor then passes live keys.
     - minor
     - 9-bit counts, with an assertion against underflow and overflow.
     - Unit test of the floor and the bins


.. list-table:: Review of the promotion bound of the late ECO
   :header-rows: 1
   :widths: 6 34 12 30 18

   * - Item
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - E1
     - A shard whose heap is full and whose excess root keeps losing is
       picked about once in 770 cycles. A promotion key then waits in the
       FIFO for that shard's removals, up to about 1,500 cycles, and each
       re-promotion waits again, so a VF that meets every stated condition
       receives about 11 to 21% of its committed rate.
     - serious
     - Fixed: in-profile keys wait in a queue of their own that every heap
       step takes first, and a full heap swaps its root out for a waiting
       in-profile key that goes before it (specification, sections Heap and
       Insertion queues)
     - bench run ``rare_pick_rate`` (prints
       ``committed_rate_rare_pick_pct``)
   * - E2
     - Two shards picked in turn with about 100 keyed VFs each. Three
       doorbells of idle VFs of one shard leave three keys in its FIFO for
       good, since every removal carries one in and its grant re-keys, so
       every later promotion of that shard is refused although its heap has
       room. The frozen rule would have promoted there.
     - serious
     - Fixed: promotions enter the in-profile queue and are refused only
       while it holds three keys, whatever the excess queue holds; first keys
       that find the excess queue at its limit are owed instead of holding
       the doorbell path
     - bench run ``held_queue_rate`` (prints
       ``committed_rate_held_queue_pct``)
   * - E3
     - The count of section Insertion FIFO is not a worst case: two picks on
       an empty FIFO can add two keys, the carried-in promotion key adds
       nothing beyond the reserve, scrubs enter without admission and can
       take the count past eight, and "three more" covers only one cycle of
       lag. A cycle model of the stated rules held the FIFO at six keys at
       most (seven under looser readings of the timing), so no overflow was
       found.
     - gap in the text
     - Text rewritten: section Insertion FIFO derives the bound on a key
       count (the admission count without a scrub at the read stage and the
       pick of the cycle). Only admissions and picks raise it, and it never
       passes eight, or seven while a promotion key waits, so the FIFO holds
       at most seven keys whatever the heap's room and never overflows. The
       design is not changed.
     - Derivation in the specification, section Insertion FIFO, and
       ``make check_fifo_bound`` (in CI), which searches every reachable
       state of a cycle model of the patched shard's admission, RMW stages
       and heap steps, with every choice left free, and finds at most seven
       keys in the FIFO. Its failing case drops the margin of ``db_ready``
       and finds eight. The model is written from the text and the source,
       and is not proved equal to the RTL. Bench coverage: none.
   * - E4
     - A refused promotion is not queued, so the margin of one grant length
       in ``B >= R * W + 2 * len`` covers a retry only within ``len / R``
       ticks, and one refusal at a scrub loses most of a walk's refill.
     - gap in the text
     - Text rewritten: sections Promotion and Committed-rate guarantee state
       that a refused promotion is not kept and that the VF's next attempt
       is its next doorbell or scrub RMW or its excess key's grant. The
       spare grant length covers a next attempt within ``len / R`` ticks,
       and one ``d`` ticks later loses up to ``R * d - len`` bytes, up to
       ``R * W - len`` at the next scrub. The guarantee asks that no
       promotion of the VF be refused, or that its next attempt follow each
       refusal within ``len / R`` ticks.
     - Derivation in the specification, section Committed-rate guarantee.
       Bench coverage: none.
   * - E5
     - In the frozen design a promotion is refused only on a full heap, so in
       a shard picked every other cycle whose heap has room each paired VF
       keeps one more key in the FIFO, and about nine paired VFs could
       overflow it. This was found by reasoning.
     - not confirmed
     - none needed on this load: the frozen rule still lets only one
       promotion key of a shard wait in the FIFO at a time
     - bench case ``paired_queue_overflow`` (``make eco_probe``): nine
       paired VFs in a shard picked every other cycle, on the patched and
       the frozen source, leave the FIFO without overflow and its
       assertions silent. ``make test_eco_probe`` loosens the doorbell
       admission by six keys in a copy and sees the overflow.

Items E3 to E5 concern the admission rule of release 1.0, with one insertion
FIFO and the doorbell admission count, which the insertion queues replace.
Neither queue can overflow, since a key that finds no room is owed, and
``make check_fifo_bound`` now searches a cycle model of the queues. An
in-profile key never enters the excess queue, a promotion is refused only
while the in-profile queue holds three keys, of which the in-profile first
keys of doorbells take at most two, and a refused promotion or in-profile
key is tried again as soon as the queue has room, from the promotion
register or by the retry scan, ahead of doorbells that have waited less
than 31 cycles (specification, sections Promotion, Insertion queues and
Committed-rate guarantee).
