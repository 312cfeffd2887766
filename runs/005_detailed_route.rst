Run 005: detailed route and the memories' pin edge
==================================================

The first complete routes ended with router violations that no round cleared. The router's last rounds
left them almost all on M4 at the pin edge of two memory columns, and the rest between the notch pins and
the notch until those pins were moved off it (run 004).

.. code-block:: text

   Violations left: 574 Metal Spacing on M4, 241 Lef58EolKeepOut on M4, 218 Lef58SpacingEndOfLine on M4,
   157 Short on M4, 107 Corner Spacing on M4, 43 DeadEnd, 34 Lef58EolKeepOut on M5, 16 Cut Spacing on V4.
     30 at ( 106.69 134.02 ) - ( 106.80 135.34 ): pins or wires hemmed in by obstructions or supply wires
     20 at ( 275.77 27.43 ) - ( 275.83 28.78 ): pins or wires hemmed in by obstructions or supply wires

The signal pins of ``fakeregfile_128x64`` are 0.024 um squares on M4 at the pin edge, and the memory's own M4
supply stripes begin 0.024 um further in (0.072 um in ``fakeregfile_64x64``, whose pins routed clean). The
markers gather at the memories whose pins lie under an M5 track, where the router reaches each pin by a via
whose M4 end comes too near the stripe ends. The floorplan now moves every memory off the core edge by up
to seven sites into its spine, so that its pins lie midway between two M5 tracks.

.. list-table:: Markers left at each read-modify-write memory column, by the pins' place between M5 tracks
   :header-rows: 1

   * - column
     - pin centre from the nearest M5 track (um)
     - markers left
   * - shard 1 configuration
     - 0.000
     - 664
   * - shard 3 configuration
     - 0.010
     - 636
   * - shard 2 usage
     - 0.012
     - 22
   * - shard 2 state
     - 0.012
     - 20
   * - shard 0 configuration
     - 0.018
     - 17
   * - shard 3 usage
     - 0.024
     - 10
   * - shard 3 state
     - 0.024
     - 10
   * - shard 2 configuration
     - 0.022
     - 4

.. list-table:: Detailed routes
   :header-rows: 1

   * - floorplan
     - violations after the last round
     - of them at the memory pin edge
   * - pins half outside the die
     - 1,731
     - about 1,280 (four memories), 290 at the notch
   * - pins inside, notch pins off the notch
     - 1,439
     - 1,395 (1,300 at the two columns above)
   * - every memory at mid-track
     - 17
     - 15, none over 3 at one memory

A route with every memory at mid-track was stopped in its thirteenth round at about 2,450 markers, spread
over all read-modify-write columns; that count came before the router's last rounds, which cleared the
well-placed columns in the other runs, so the stop was premature. Extraction refused the violating layout
(165 opens and shorts), so the stage now falls back to the global-route estimate and the route check fails
on the violations.

The route with every memory at mid-track took 11 minutes of detailed routing on 8 threads and left 17
markers after 31 rounds; the router noted that a further call goes on from those wires, so the stage now
calls it once more where markers are left (not yet run). Its extracted timing met at every scene:

.. code-block:: text

   unrouted nets 0
   router violations 17
   setup slack 7.6
   hold slack 6.9          (shift mode asynchronous clears +13.7 at the fast corner)

The sign-off layout groups ran on the route with 1,439 markers: placement and electrical passed, slack
failed on 13 hold endpoints from ``host1_vf[6]`` into the intake at the fast corner (-1.9 ps, func and
shift), and routing failed on that route's markers and one open (net2916). The clocks group was stopped
unfinished once the newer route was written. The ECO stage has not run yet.
