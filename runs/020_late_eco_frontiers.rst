Run 020: the late ECO at the first changed signals
==================================================

The ECO patch was rewritten (commit dee1c11 and after). The whole copied cones of run 018 took the patched
synthesis's cone of every changed endpoint, and since the two syntheses share almost no internal net,
20,570 cells came in. The new patch step reads the frozen and the patched source as word-level references
and simulates both, together with the laid-out netlist of run 017, from the same words of registers, ports
and macro outputs. 20,380 of 20,724 register inputs of the laid-out netlist agree with the frozen
reference on these words, and the 207 to 344 that do not are registers named apart from their source (the
bus and grant port registers), which the patch leaves alone.

A named wire of the heap or the selector whose value differs between the two sources is a frontier
where the laid-out netlist holds a net of its old value. The new value is built from the patched
reference's cells, reusing every laid-out net of a needed value outside the fanout of the moved nets, and
the loads of the old net move to the new one. Only 37 of the 116 distinct heap compares are still nets of
the laid-out netlist, but every step's ``right_first`` and most of ``child_wins`` are, so the frontiers lie
one or two gates after the compares. A register or macro input that the changed compares reach, but whose
net lies outside the fanout of every moved net, is rebuilt whole, and so is any input that still differs on
the words. Registers that the frozen synthesis removed as unread (the local index bits of each head entry
and of the lower heap level's pair in two shards) come back as plain flops, outside the scan chains.

The step ran on run 017's frozen database (the netlist written from its ``final.odb``) with one thread,
256 words of seed 7 to choose what is reused, seeds 7, 17 and 19 to find inputs that still differ, and
seeds 31, 37 and 41 for its own check alone. A run takes about 25 minutes, most of it in Python::

   register and macro inputs apart before the patch: 208
   11788 register and macro inputs reached by the changed compares, 3 with an untouched input
   168 register and macro inputs rebuilt, 11844 new cells
   142 frontiers, 11844 new cells, 1271 pins moved
   eco_compares: 2 register and macro inputs still differ from the patched source

.. list-table::
   :header-rows: 1

   * - patch
     - cells added
     - flops added
     - pins moved
     - inputs differing on the check seeds
     - equivalence check
   * - whole copied cones (run 018)
     - 20,570
     - 96
     - 3,678
     - 0 of the seed's endpoints (945 on another seed)
     - no answer (exit 2)
   * - first changed signals, 64 words
     - 11,634
     - 64
     - 1,242
     - 24 (``written_node`` bits of the heap's fetched pairs)
     - not run
   * - the same, 256 words
     - 11,804
     - 64
     - 1,263
     - 2 (two bits of the heap levels' child counts)
     - not equivalent, 1,017 points
   * - the same, macro inputs checked and rebuilt
     - 11,844
     - 64
     - 1,271
     - 2
     - not run

With 64 words a reused net could agree with the needed value by chance, and 24 inputs then differed on
other seeds. With 256 words two remained. The equivalence check of that patch alone, before placement
(make eco_patch_equiv, 4 threads), ended in a difference after about ten minutes::

   Found difference for PO: g_shard[1].u_shard.u_heap.u_upper.g_rf64x64.u_ram.macro.wen_in (index 0)
   points that differ, with registers paired by name or behaviour (1017)
   Verdict: NOT-EQUIVALENT (exit 1)

The patch step's own check had compared register inputs only, so a macro input that the moved nets left
on an old function went unseen. The step now checks and rebuilds macro inputs too, and fails while any
input still differs (make stops there, so the last row has no equivalence check). Random words still
choose what is reused, which is why a few inputs remain; the equivalence check's list of differing points
is the exact input that the next round needs.

Cells. 79 of the 116 heap compares have no net of their own in the laid-out netlist, so their new value is
built from the operands (a 15-bit tag compare by a carry tree, a tag equality and an 8-bit index compare,
about 60 cells each), and the 168 inputs rebuilt whole take their multiplexers with them. The count
stays over the configuration's bound of 8,000.

Not run: the ECO stage (placement, routing and repair) on this patch, its equivalence check after layout,
and the sign-off run of the ECO configuration. The widened compares' slack after the ECO is therefore not
known. The flops added are plain flops outside the scan chains.
