Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, and every finding was accepted. The last table holds the findings of the
implementation, from simulation and the placement runs. A test is named by
its testbench run (``+test=NAME``).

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
     - The handshake outputs of every port are cleared asynchronously by
       their domain's reset.
     - ``reset_in_transfer``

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
       its waiting key is never promoted, and it misses its committed rate.
     - open
     - None in this release. Listed as a known weakness.
     - ``promote_excess``
   * - 2
     - The tags of a VF that keeps its backlog drift from the virtual time,
       and shards drift apart.
     - partly fixed
     - A continuing VF's start tag is clamped to ``[V, V + 8192]``. Entries
       left behind their class's virtual time by more than 2^14 after a
       long wait remain open and listed.
     - ``shard_drift``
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
