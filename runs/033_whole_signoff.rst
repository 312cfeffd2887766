Run 033: whole sign-off run of run 032's layout, stopped after gatesim failed
============================================================================

``make signoff NUM_THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_RECORD=--record`` was run on commit a83ca7b, which
holds run 032's layout and its hand-off views, beside a CI rehearsal on a clean clone of the same commit.
Make rebuilt no layout stage, and every own check passed (route, floorplan at 63.8%, equivalence of the
routed netlist with the source, scan shift through all 16 chains, reset_x, SLVT share 8.8%, clock skew and
insertion delay, check_fifo_bound).

The sign-off command passed 26 checks, among them bench (16 of 16), rtl, equiv, slack (45 of 45), clocks,
crossings, exceptions, sdc, lvs, drc and the power and ir checks, and failed one::

   FAIL  gatesim      2 of 24 items passed, 6265 s
         fail synth/test=workload: fails from seed2, seed3, ones: ... VF 913 granted 731 bytes with a
              backlog of 0 (accepted 0, granted 0) ... at cycle 0
         fail final/test=workload: fails from seed1, seed3, ones: ... grant while grant_active is low

All 88 errors of the gate-level runs came at cycle 0, and the rest were the GRANTS register one short of a
count that had taken them in. The gate-level runs start from random register states, and the host and
grant registers no longer have an asynchronous clear, so ``grant_valid`` holds its power-up value until the
first ``clk`` edge, which the integration notes tell the partners to ignore. The testbench's grant monitor
and DMA model took it for a grant. They now ignore the host and grant outputs up to and including the first
edge that samples ``rst_n`` low (commit 66547e9). The design was not changed.

The run was stopped during the mutants check, after the failure, and recorded no figure. Its verdict lines
are not committed; run 034 repeats the whole run on the corrected testbench.
