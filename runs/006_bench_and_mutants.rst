Run 006: testbench, gate-level runs and mutants
===============================================

The twelve runs of the testbench were taken through the sign-off command's bench, gate-level and mutant
checks on commit f616a82. All twelve pass on the RTL in about 6 s of simulation together, and on the
synthesized netlist from three random starts and from all ones (48 runs). The gate-level check as a whole
was not judged, because no routed netlist existed when it ran.

.. list-table:: Figures printed by the bench
   :header-rows: 1

   * - figure
     - value
     - limit
   * - grants per 1,000 cycles, backlog in every shard
     - 1,000
     - 1,000 or more
   * - grants per 1,000 cycles, one busy shard
     - 500
     - 500 or more
   * - idle doorbell to grant (cycles)
     - 11
     - 12 or fewer
   * - grants per 1,000 cycles, one VF alone
     - 167
     -
   * - AXI read latency under full doorbell load (axi_clk cycles)
     - 7
     - 32 or fewer
   * - newly keyed doorbells per 1,000 cycles into one shard (credits held / new VFs granted once / every VF re-keyed)
     - 518 / 283 / 52
     -

The workload figure sits exactly at its limit, so one lost slot in the measured window fails the goal.

The first mutant run caught 24 of 30 mutants over all modules and 13 of 20 in control logic. The bench then
gained a check of the last meter time once the meter settles, a re-check of full buckets after a scrub walk,
cross-shard grant order with one credit at a time, a check that a class's virtual time never moves back, and
a full shard 3 with credits held. The second run caught 29 of 30 and 14 of 20, against bars of 26 and 14.

.. list-table:: Surviving mutants of the second run
   :header-rows: 1

   * - mutant
     - place
     - why it survives
   * - 100
     - heap level-1 compare in shard 2
     - not found; a deep single-shard order phase added after the run did not catch it in a bench-only trial
   * - 29, 104, 110
     - reset values of the engine's ``previous_count``, the shard's ``math_valid``, the engine's ``scan_issuing``
     - they seem to act only during reset or before the sweep ends; not proved
   * - 96, 103, 105
     - heap-head hold, the engine's owed slot held on, the scrubber's owed counter
     - they change slot timing only, which the bench cannot see from the pins to that precision

The control bar is met with no margin. Mutant 100 is a real gap in the bench and is listed as open.
