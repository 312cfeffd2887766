Run 008: the first whole sign-off run
=====================================

The sign-off command ran every check on the routed database of run 005 (commit 64037da's flow; the
configuration of commit bb3860e, before the clock relation and the handshake clears were listed) with
four threads. It took about 40 minutes.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, placement, lvs, equiv, grid, bench, parasitics, slack (45 of 45), corners,
       coverage, rtl, macros, exceptions, constrained, clocks, sdc, gatesim (24 of 24), mutants, goals (3 of 3)
   * - fail
     - structure, crossings, electrical, routing, drc (3 markers in rules that stock blocks do not break)
   * - error
     - power, ir, record (no runs/signoff.csv yet)
   * - not applicable
     - antenna (the kit has no antenna rules), rebuilt, frozen

.. code-block:: text

   FAIL  structure    latch: scan_lockup_15; unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  crossings    unlisted/func: 267 crossings with no [[crossing]] entry: u_axi.req (axi_clk) to u_regs.write (clk) ...
                      reset/rst_n: axi_rst_n to u_axi.s_axi_bvalid: stage 1 of 2 must feed one flip-flop of its own clock
   FAIL  electrical   slew/func/SS: 5 pins over; worst u_core_reset.g_branch[3].u_merge/A 0.4306 ns (at most 0.32)
   FAIL  routing      V4 cut spacing 2, M5 end-of-line keep-out 9, M5 end-of-line spacing 3, M4 spacing 2
   ERROR power        power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero

Setup and hold slack pass in both modes at every corner on the command's own extraction, so the repair at
global and detailed route holds. The crossings and structure failures were configuration: the two clocks
keep a fixed phase and are timed together, the port handshake registers are cleared by the raw resets on
purpose, the scan lockup latch and the two low address bits are by design. With these listed, a rerun of
the two checks passed (structure 7 of 7, crossings 5 of 5). The slew misses sit on the unbuffered nets from
the core reset synchronizer's last stage to its branch gates. Power and drop stopped on the locked macro
power table, which names the 32x46 macro that only the eight-shard build holds. DRC ran on 131 of the die's 651
windows and found two M5.S.2 markers at (276.16, 36.2), beside a router marker there, and one
V0.M1.AUX.3 marker at (166.55, 92.75). The verdict was SIGNOFF FAIL with 21 checks passed.
