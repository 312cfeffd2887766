Run 026: a fourth patch method that keeps the laid-out gates, tried and not taken
===================================================================================

The ECO of runs 022 and 025 copies the whole cone of the patched synthesis into every register and macro
input that the change reaches, and removes the old logic: 48,112 cells added and 41,619 removed, against
the ECO's own goal of at most 8,000 added. This run tries to keep the laid-out gates wherever they can
serve (``--rectify`` in ``scripts/eco_compares.py``, class ``Rectifier``).

Method
------

Each reached input asks for the function of its net in the patched synthesis. Going from the inputs back
towards the registers (reverse order of evaluation), a laid-out net all of whose loads ask for one function

- is kept if it is proved to have that function already;
- keeps its gate if the gate computes the same function of its inputs as the synthesis gate that drives the
  asked net (buffers and inverters followed on both sides, the inputs paired by the two cells' truth
  tables); the gate's inputs then ask in turn, and the net is marked as changed, so that it is never reused;
- keeps a laid-out buffer or inverter, whose input then asks for the same or the inverted function;
- is otherwise replaced: the asked function is copied from the patched synthesis, reusing every laid-out
  net of unchanged function that is proved equal to a synthesis net, and the loads move to the copy.

"Proved" means gate for gate down to the same registers, ports and macro outputs, or, where the two
syntheses mapped a few levels differently, on every input combination of the two cones cut two or three
gates deep at nets that are themselves proved equal. The random words of the patch step only choose which
pairings are tried first.

Why proofs and not the words
----------------------------

The first three trials kept a net when its value matched the asked one on the words (the words that the
patch step has always used, with equal keys made frequent). On the heap's multiplexers this is wrong often:
the words make the keys of one level nearly equal, so a multiplexer whose select changed gives the same
output on almost every word. Register and macro inputs that still differed from the patched source after
the rectification, found on the patch step's own further seeds:

.. list-table:: Decisions on the words (patch step alone, 8 jobs; versions of the step before the proofs, not committed)
   :header-rows: 1

   * - words that decide
     - cells after the rectification
     - inputs still differing, then rebuilt whole
     - cells at the end
   * - 1 seed, 256 words
     - 16,733
     - 3,674
     - 38,943
   * - 5 seeds, 256 words each
     - 19,448
     - 1,379
     - 33,604
   * - 20 seeds, 128 words each
     - 20,168
     - 1,029 (202 still differing at the final check)
     - 32,178

With the proofs (the method above) no input differed on any seed, and none was rebuilt::

   laid-out nets replaced: 6346
   laid-out gates kept with new inputs: 8180
   laid-out buffers and inverters kept: 1682
   nets proved to have the asked function: 3265
   nets proved on their cones' truth tables: 1172
   inputs moved to another net: 29019
   cells added 29615 (96 of them flops), cells removed 21979
   register and macro inputs still differing 0 (over 6 seeds)

The patched netlist before placement is proved equal to the patched synthesis register by register, in
the mode that ``make eco_patch_equiv`` uses (the trial's patch put in place of the default one by hand; 52 s
for the patch-only database, its netlist and the proof). This is 38% fewer added cells than the whole cones
(48,112), and still 3.7 times the goal of 8,000. Of the
29,615 cells, 6,434 are inverters, about half of them on laid-out nets. The patch step takes about 9
minutes with 8 processes.

The ECO stage
-------------

``make eco_gds`` with ``ECO_PATCH_OPTIONS="--cones synthesis --whole --rectify --remove-dead"`` (the stage
itself unchanged, frozen cells locked and kept at their masters through repair, 8 threads):

.. list-table:: ECO stage's own timing, ps
   :header-rows: 1

   * - step
     - setup
     - hold
   * - after the first route
     - -210.8
     - +8.5
   * - after round 2
     - -60.8
     - +8.5
   * - after round 3
     - -56.5
     - +8.5

The 8,180 kept gates stay at their masters, since frozen cells are not resized (run 025), and now lie on
the changed paths, where the whole-cone method had new cells that repair could size: run 025's stage ended
at +2.0 ps. The stage then stopped before its fourth round: the extraction found three nets whose metal did
not reach all their pins, so no database was written, and no sign-off run was made on this patch.

Outcome
-------

Not taken. With the default options the patch step, the ECO stage and the hand-off views were built again
on this commit and came out identical to run 025's (the patch file byte for byte; the same cell counts,
0 moved, 0 resized, setup +2.0 ps and hold +3.0 ps; the LEF, the pin order and both Liberty views equal to
the committed ones), and ``make eco_equiv`` proved the ECO netlist again. The default patch stays the
whole-cone method of runs 022 and 025
(``ECO_PATCH_OPTIONS ?= --cones synthesis --whole --remove-dead`` in ``eco/eco.mk``), and the release
database is unchanged. The rectification is kept as an option. What it would still need: resizing (or a
threshold-voltage swap) of the kept gates, listed under ``[frozen] except``, and the open nets found and
routed again; even then it adds about 3.7 times the goal.
