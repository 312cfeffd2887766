Run 015: the promotion and floor RTL through the layout
=======================================================

The RTL with the promotion of waiting excess keys and the virtual-time floor (commit d11f4e6) went through
the whole flow on four threads with the layout of run 014. Synthesis gave 89,962 cells, 20,802 of them
registers, against 84,591 on the frozen RTL (+6.3%). The cells come from the bin counts of live keys, the
promotion conditions in each shard's RMW and the floor in the selector. Synthesis estimates the clock as met
with 3 ps to spare, on the grant length into the in-profile increment's multiplier.

The first pass routed with no overflow and no router marker. Its hold slack fell from the flow's +4.1 ps
after the route stage's repair to +3.0 ps after the ECO stage, and sign-off read +2.8 ps at the fast corner,
below the specification's 6.6 ps. The route stage repairs hold to its 8 ps margin on the first global route,
and then routes the whole design again to clear the memory-column overflow of run 014. The new wires left
many endpoints that the repair had padded just to the margin some 4 ps under it::

   global route: overflow 0 (0 before repair), setup 21.9 ps, hold 4.1 ps

The endpoints under the margin are now padded once more on the new routes (651 hold buffers after 2,490), and
the touched nets are routed incrementally before the gate. The second pass read::

   global route: overflow 0 (0 before repair), setup 21.9 ps, hold 8.4 ps
   eco: setup slack 11.0 ps, no setup repair
   eco: hold slack 8.3 ps, no hold repair

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - synthesized cells
     - 89,962
     - 89,962
   * - router markers after the route stage
     - 0
     - 0
   * - setup, sign-off slack check (ps)
     - +33.2
     - +32.3
   * - hold, sign-off slack check (ps)
     - +2.8
     - +8.0
   * - design area after the ECO stage (um^2)
     - \-
     - 28,176 (63.7% of the L's core)
   * - placed utilization over the L (make check_floorplan)
     - 60.7%
     - 60.7%

The floorplan check failed on one spare gate of shard 1, which the legalizer had moved one row below its
strip: the strip's ends lie off the row grid, and the spares kept only one row of clearance from them. They
now keep two (commit 4b62b69). make check_vt read 8.6% SLVT. make check_clock passed the skew (23.7 ps) and
the memory pins but not the insertion delay, 284.6 to 308.3 ps against 300 ps; run 016 holds the trials on
that. The whole sign-off run on this layout was made without ``--record`` to find the open checks before
the release candidate, and its results stand in run 017.
