Run 037: the release 1.3 mend laid out anew on the release 1.0 floorplan
=========================================================================

In release 1.2 the retry scan turned urgent at a mark for an in-profile key or promotion and stayed so
until no group was marked. In a shard picked every other cycle the groups of newly backlogged VFs stay
marked for excess keys that the excess queue cannot take, so the scan took every spare RMW slot for
thousands of cycles, and each host port held the doorbells of every other shard behind one of the busy
shard's. The new bench cases ``busy_shard_doorbells`` and ``busy_shard_doorbells_idle_others`` post that load
(commit 7cc0446).

The mend keeps the scan urgent only until it has ended two passes that wrap round the marked groups after
the last in-profile mark (commit cd687a7), and lets the doorbell at the head of the doorbell register go
ahead of every retry once it has waited 31 cycles (commit 4013e56). Synthesis now runs at high effort. The
layout was built from synthesis with ``make route NUM_THREADS=8``. The outline, pins, pin order, ports and
macro placement are those of release 1.0, and the LEF abstract and the pin order written from the new
database are byte for byte the committed ones. Only the two Liberty views changed (commit 87e6b6f).

Testbench figures, four shards, each case run in the simulator::

   case                               release 1.2 (615da9c)          mended
   busy_shard_doorbells               7,224 cycles, 25 of 40 over    12 cycles
                                      the 64-cycle limit
   busy_shard_doorbells_idle_others   500 grants per 1,000 cycles,   1,000, every byte granted,
                                      no byte of the other shards    2,768 grants in 4,000 cycles
                                      granted in 4,000 cycles
   inprof_many_rate                   98%                            99%
   doorbell_flood_rate                100%                           101%
   inprof_burst_rate                  110%                           103%

With eight shards the new cases gave 6,888 cycles and 500 before and 14 cycles and 1,000 after. Every other
run passes as before with four shards, and with eight shards as far as ``signoff/pending`` says.

Probes in scratch copies of the source, not committed, counted in the three in-profile loads with four
shards:

- the longest stall of a shard's doorbell register with a doorbell in it: 37 cycles (31 in
  ``busy_shard_doorbells``), against 133 to 183 on release 1.2;
- the cycles from a VF's first refusal to its key or promotion: at most 856 for any VF and 78 for the
  committed-rate VFs, against 1,688 and 110;
- the slots of the promotion register's refused retries: about 65 in 2,000 cycles in ``inprof_many_rate``.

Mends tried and set aside
-------------------------

Each was run on the bench and on the three in-profile loads started 0 to 97 cycles late (twelve start
delays), in a scratch copy of the source. The figures are the least committed-rate share and the
key-order errors that the bench's model reported.

- The bound on the scan's urgency alone passed every load at every start delay (96% to 102% with four
  shards, 95% to 108% with eight), but leaves a doorbell's wait unbounded while in-profile refusals go on.
- The bound with the 31-cycle age ahead of the urgent scan but behind the promotion register's retry
  (commit cd687a7 alone) gave one key-order error over the twelve delays. The register is refilled by any
  refused VF, so its retries came as little as two cycles apart and could still hold a doorbell back.
- A doorbell that the urgent scan had passed over once going next halved the scan's share of the slots in
  the in-profile loads. The promotion register's refused retries then took up to 450 slots in 2,000 cycles,
  and in-profile waits grew to 16,428 cycles from a refusal to the key.
- Doorbell ages of 7, 15 and 63 cycles in place of 31 gave shares of 93% to 94% or key-order errors at some
  delays, and 15 cycles an order error with no delay at all.
- A second bit per group, with which the urgent scan passed only the groups that hold an in-profile mark,
  gave waits of at most 320 cycles from a refusal to the key. The model then found key-order errors at
  start delays of 47 and 89 cycles: in-profile keys made late, and in another shard excess keys held at the
  start clamp by a lagging virtual time, which ties them and lets the lower VF index win in turn. With the
  age ahead of every retry, this form gave a key-order error with no delay.
- An earlier form of the mend placed at 64.1% utilization at the synthesis's medium effort, over the
  floorplan's 62% + 2 (``make check_floorplan``), and the kept source places at 64.0% there, at the limit.
  High effort builds at medium as well and keeps the better netlist: 99,001 cells and 25,406 um^2 against
  101,364 and 25,693, placed at 63.3%.

With the kept mend the three in-profile loads gave 96% to 102% with four shards and 95% to 108% with eight
over the twelve start delays. One start delay (89 cycles, four shards) gave a key-order error in
``inprof_many_rate``: an excess key was granted 1,851 cycles after the in-profile key of VF 395 was due, and
before it. This is listed in ``signoff/pending`` beside the unbounded wait of a refused VF.

Final layout (commit 4013e56, hand-off views in 87e6b6f)
--------------------------------------------------------

::

   synthesis: cells 99001, registers 21726
   placement: design area 27988 um^2, utilization 63.3% over the L's core, wns -30.6 ps
   clock trees: wns 0.0 ps
   global route: overflow 0 (0 before repair), setup 17.7 ps, hold 12.1 ps
   unrouted nets 0
   router violations 0
   setup slack 5.4
   hold slack 9.5

The worst setup path runs from an ``axi_clk`` flip-flop at the end of scan chain 15 to ``scan_out[15]``
against its output budget, through 14 buffers of hold repair. An earlier layout of this mend, with the age
ahead of the urgent scan alone, routed at +28.8 ps of setup and +12.0 ps of hold.

Own checks on the final layout::

   route check: PASS
   floorplan check: PASS (utilization 63.3%, quarters 61.4% to 65.1%)
   clk: skew 15.7 ps over 21599 flip-flops, limit 30
   clk: insertion delay 259.1 to 274.8 ps, limit 300
   clk: 36 memory clock pins at 260.7 to 273.0 ps, within 30 ps of the flip-flops
   axi_clk: insertion delay 91.4 to 94.3 ps
   SLVT share 9.1% of the standard cells, limit 25%
   scan chains: 21703 of 21703 scan flops on a chain, lengths 1356 to 1357; all 16 chains shift
   equivalence of the routed netlist with the source: EQUIVALENT (exit 0)
   reset_x: every control output known after the resets
   fifo_bound: PASS, neither queue passes its depth

The SLVT share rose from 5.0% to 9.1%. At placement it is 8.6%, and the medium-effort netlist of the same
source placed with 9.8%, so the rise does not come from the effort; its cause was not traced. The ``clk``
tree's insertion delay is 17.3 to 17.2 ps shorter than in run 035. The pictures below were drawn from this
layout.

.. image:: routed.png
   :width: 600
