Run 030: whole sign-off run of the defect mends
===============================================

``make signoff NUM_THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_RECORD=--record`` was run on commit d613910, whose
layout, hand-off views and source are those of run 028 (the commits after 9930f7b change only the README,
run records and ``signoff/pending``). Make rebuilt no stage, since every stage's inputs had the content of
run 028's build. The own checks passed again (route, floorplan, equivalence of the routed netlist with the
source, scan shift, reset_x, SLVT share, clock skew and insertion delay, check_fifo_bound); the clock
check read ``clk`` at 285.8 to 299.7 ps over 21,471 flip-flops and 287.7 to 298.4 ps at the 36 memory clock
pins, and ``axi_clk`` at 113.0 to 114.2 ps over 127 flip-flops. The sign-off
command's whole run then took 4,819 s with 14 jobs and no other run on the machine, and ended in::

   SIGNOFF PASS nosaxa_iba: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed. Its verdict lines are in ``runs/signoff/030_verdicts.txt``. The run wrote its 30
figures to ``runs/signoff.csv`` (``--record``), so the record check did not compare them. This is the
verdict that run 029 did not reach.

Figures of the run
------------------

Worst slack of the command's slack check, in ps (45 of 45 items passed). The macros have typical timing
views only, so paths through them are estimates::

   mode   corner  setup   hold   recovery / removal
   func   slow    +26.9   +26.3  recovery +56.5 (rst_n to hostN_ready's clear pin, the 207 ps bound)
   func   typ     +221.2  +16.0  recovery +98.7
   func   fast    +275.1  +8.5   recovery +121.3
   shift  slow    +6908   +26.3  removal +36.5 (axi_rst_n to s_axi_awready's clear pin)
   shift  typ     +7199   +16.0  removal +22.5
   shift  fast    +7366   +8.5   removal +16.0

The worst setup path is shard 1's grant length times the excess inverse in the RMW operand stage
(``operand_length[2]`` to ``math_excess_increment[10]``), the path that the flow's own analysis also put
last (+15.6 ps in run 028, with its own derates). The worst hold path is a scan input in shard 1's heap
(``count_q[5][3]`` to ``operation_fetch_index``'s scan input, +8.5 ps at the fast corner). Output setup is
+142.1 ps and output hold +42.1 ps.

- Clocks: 16 of 16 items. Port-register skew 5.4 ps on ``clk`` and 0.6 ps on ``axi_clk`` at the slow
  corner (at most 45.0 and 90.1 ps); mean ``clk`` arrival 288.3 ps; clock slew 31.7 ps (at most 60).
- Electrical: 13 of 13 items; worst slew 290.1 ps (at most 320) on the reset tree, worst capacitance
  11.2 fF (at most 23.0).
- Gate-level simulation: 24 of 24 items. The twelve bench runs pass on the synthesised and on the final
  netlist from three random seeds and from all ones.
- Equivalence: the final netlist against the synthesised one, every output, register, clock, reset and
  macro input proved. The rtl check compares the final netlist with the RTL: 70 of 70 outputs and 21,307 of
  21,598 register next states proved, the other 291 compare points rest on 64 random runs of 20,000 cycles
  with no difference (the command's note says it is not a full proof there). The project's own make equiv
  proves the routed netlist against the source in full.
- Mutants: 29 of 30 caught over all modules and 19 of 20 in control logic (bars 85% and 70%). Survivors
  all-module 8 (``rtl/iba_vtime.sv`` line 104, stuck at 1) and control 103 (``rtl/iba_rmw.sv`` line 606,
  ``math_valid`` reset value in shard 3), the two of ``signoff/pending``.
- Coverage: lines 98.4% (1,298 of 1,319), branches 97.0% (579 of 597), bars 90%.
- DRC: no violation. The deck ran 258 rules on 131 of the die's 651 windows; 117,571 markers lie in 17 rules
  that stock blocks break too, which the command does not judge. LVS: 7 of 7 items, no short and no open
  among 125,977 nets (no device extraction, as the kit has no LVS deck).
- Routing: 0 opens, shorts and violations; wire length 889,432 um; 1,264,258 vias.
- Power 322.4 mW at the typical corner on the workload run (internal 230.1, switching 13.4, leakage 4.9,
  clock 10.6 mW); static IR drop 2.83% on VDD and 2.34% on VSS. Both are estimates, since the macros have
  typical views only and their power is what their Liberty states.
- Goals: 8 of 8. Grants per kcycle 1,000 and 500, idle latency 11 (the bench's count), committed rate 101%,
  104% under the rare-pick load and 103% under the held-queue load, die area 61,838 um^2.
- Constraints: the sdc, constrained and exceptions checks pass in both modes; 12 exceptions with 53
  endpoints, every one matching a path.

Against release 1.0 (``runs/signoff.csv`` before this run: the ECO configuration's figures of run 025, the
layout that release 1.0 hands off):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 025)
     - run 030
   * - cells (the command's count)
     - 97,276
     - 101,089
   * - cell area, um^2
     - 17,875.3
     - 17,798.7
   * - wire length, um
     - 917,264
     - 889,432
   * - setup slack, ps
     - +14.6
     - +26.9
   * - hold slack, ps
     - +2.4
     - +8.5
   * - power, mW (estimate)
     - 324.9
     - 322.4
   * - exceptions (endpoints)
     - 10 (40)
     - 12 (53), the two bounds of ``rst_n`` added
   * - AXI latency under load, axi_clk cycles
     - 7
     - 9
   * - newly keyed doorbells per kcycle (held, granting, re-keying)
     - 518, 288, 52
     - 864, 383, 391

The AXI latency under load rose from 7 to 9 ``axi_clk`` cycles, within the interface's 32 cycles (section
AXI4-Lite slave); its cause was not traced. The bench's new figures are busy_shard_intake 257 cycles at
1,000 grants per kcycle, inprof_newcomer 12 cycles, owed_scan 328 cycles and a doorbell port wait of 22
cycles under AXI load.

Not run: the eight-shard layout.
