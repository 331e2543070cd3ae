Route 13: memory bus lanes
==========================

Route 13 rebuilds both partitions with the memory pins in lane groups (plan, Memory bus lanes) and judges the quad at its global route.
The partitions start from route 12's synthesized netlists, which the pin plan does not change, and run on the fixed thread counts (compute tile 10, memory tile 5).
They were built in two passes, because the first lane order cost the memory tile 10 ps.

Partitions, first lane order
----------------------------

Requests filled the west edge from the top in dictionary order, so ``req_valid`` stood near the top of the band.
The memory tile's tile port logic was placed in the middle of its east edge, between its request and response pins, and tile 2's request valid then ran 37 um from its pin to the clock gates of the request buffer::

  -10.0 tile2_req_valid u_tile2.g_entry[0].u_clock_gate.u_icg/ENA
   -9.7 tile2_req_valid u_tile2.g_entry[1].u_clock_gate.u_icg/ENA

The data bits now take the outer groups and the controls the inner ones, nearest that logic.
The compute tile's post-route fix of this pass also showed the fault of the stage that the plan describes: it read +10.5 ps of fast hold before routing its 8 nets and the final stage read -3.3 ps.

Partitions, controls inside
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage (flow's own reports)
     - Compute tile, first order
     - Compute tile
     - Memory tile, first order
     - Memory tile
   * - global route: setup, hold (fast)
     - -10.5, +10.5 ps
     - +0.2, +3.6 ps
     - -0.6, +4.1 ps
     - +1.2, +10.2 ps
   * - detailed route
     - 0 violations, 43.5 min
     - 0 violations, 56.9 min
     - 0 violations, 39.0 min
     - 0 violations, 42.3 min
   * - post-route fix: before, after its route (fast hold)
     - +5.1 ps, -3.3 ps
     - +8.7 ps, +9.9 ps
     - (not in the flow)
     - (not in the flow)
   * - final: setup, hold (fast)
     - +7.7, -3.3 ps
     - +5.1, +9.9 ps
     - -10.0, +6.6 ps
     - +10.2, +10.3 ps
   * - sign-off
     - not run
     - **SIGNOFF PASS**, 29 checks, setup +2.949 ps, hold +9.338 ps
     - not run
     - **SIGNOFF PASS**, 29 checks, setup +10.3 ps, hold +10.3 ps

Both sign-off runs passed ``record`` against route 12's figures in ``runs/signoff.csv``, which now holds route 13's.
The compute tile misses the plan's margins (3.6 ps of setup, 9.7 ps of hold) by 0.7 and 0.4 ps.

The ECO revision was made on this compute tile (``make eco-compute_tile``): 4 cells for ECO A and 4 for ECO B, none moved, 0 routing violations, and ``signoff run signoff/compute_tile_eco.toml`` gave **SIGNOFF PASS** with 30 checks (setup +2.896 ps, hold +9.253 ps).
The partitions' own checks: scan shift passes in the placed database and the final netlist (8 chains of 863 flops, and 358 to 359), SLVT 0% in the synthesized and final netlists, pin order passes, and the port-register check fails (compute tile -41.1 to +24.6 ps slow and -25.1 to +18.3 ps fast, memory tile -17.8 to +23.0 ps slow and -12.6 to +13.3 ps fast).

The detailed routes of the second pass ran while the quad's trials used five more threads, which is why they took longer.
The compute tile's repairs aimed at the new 5 ps setup margin: global route +0.2 ps, then +5.1 ps after the LVT repair.

The compute tile's post-route fix of this run is still the stage without extraction between passes.
Its rework (passes of repair, route, extraction and timing, repeated until the margin holds, with an error when it ends negative) came after this build and was tested only on route 12's compute tile.

After the second pass the global route stage's report gained a lane section for the quad.
The change sits inside the quad's branch of ``grt.tcl``, but the partitions' stamps hash the whole script, so the sign-off and ECO runs of this record were made with ``make -o`` on the partitions' finished databases.
The floorplan's lane procedure was then shortened; on both partitions it places all 534 and 929 pins exactly where the build's floorplans have them.
A build from the commit of this record reruns the partitions from the floorplan with the same pins and, for the partitions, the same commands.

Quad trials
-----------

The trials (runs quad_trial_13a to 13f in the run table) were run on route 12's partition abstracts with their pins moved to those of the first lane order, and route 12's timing views, on 5 or 6 threads.

Timing-driven global placement stopped in its rebuffering::

  [CRITICAL RSZ-2008] buffering pin input388/Y: wire step options empty

``input388`` buffers ``s_axis_tvalid`` into the memory tile, a 10 um net in the west strip.
With route 12's abstracts and the same flow the placement passed, and with the new pins in route 12's abstracts it failed again, so the new pins cause it through a different placement.
It also failed with ``-keep_resize_below_overflow 0`` and with repeaters on the old heights.
The nets between port buffers and partition pins are now left alone during global placement and repaired after it as before (``quad_place.tcl``).

.. list-table::
   :header-rows: 1

   * - Global route of the quad (CUGR)
     - Overflow
     - Nets with overflow
     - Worst setup
     - Bus nets off lane, in a strip, on M2 to M5
   * - route 12
     - 1,589
     - 1,195
     - -88.0 ps
     - 180, 152, 632
   * - trial, repair wires bounded at 80 um
     - 6,420
     - 3,268
     - -650.1 ps
     - (not judged)
   * - trial, no bound
     - 832
     - 1,139
     - -231.1 ps
     - 168, 104, 251
   * - trial, 30% critical nets
     - 887
     - 998
     - -251.9 ps
     - 149, 84, 236
   * - trial, repeaters beside the channel straps
     - 2,684
     - 1,670
     - -317.1 ps
     - 256, 193, 320
   * - trial, FastRoute
     - (did not finish its overflow iterations in 20 minutes)
     - 
     - -392.3 ps
     - 806 off lane, 653 in a strip
   * - route 13, partitions' final views
     - 2,493
     - 684
     - -211.5 ps
     - 192, 118, 272

The bound on the repair's wires put the buffers of every wire over a partition into the strips, 437 buffered nets and 318 configuration stage nets along the north strip over tiles 0 to 2, and is not kept.
The lanes took about a third of the bus nets off M2 to M5 and out of the strips, but many still leave: M6 over tile 0 is at about 40% of its tracks in the response band, so CUGR's detours are its own choice and not a lack of tracks.
Moving the channel 0 repeaters out from under the channel's M7 straps squeezed three repeaters a group into 3.6 um of row and made the judge's figures worse, so they stay in the middle of the channel.
The worst setup at global route is a configuration read path from stage 1 in channel 1 to the bridge in the west strip, where the configuration pins moved up to the middle of a tile's west edge.

The quad was not routed: by the plan's rule a route starts only when no bus net leaves its lane and overflow is near zero, and neither holds.
The quad's slew stays open with this as its fourth attempt, and release 1.0's quad databases (route 12) belong to the earlier pins.

Build and commit
----------------

The partitions of this record were built before these changes of the commit that records them:

- the quad-only lane report of the global route stage (``grt.tcl``), whose stamp also covers the partitions
- a shorter form of the floorplan's lane procedure, which places all pins of both partitions exactly where the build's floorplans have them
- the reworked post-route fix (``route_fix.tcl``, ``eco_route.tcl``) and the LVT swap that it shares with the repair stage (``lvt_swap.tcl``, ``repair.tcl``)

A build from the commit reruns the partitions from the floorplan, and the compute tile's post-route fix and the ECO stage will then run the new routing procedure, which route 13 did not.

Not run
-------

- The quad's detailed route, sign-off, hand-off views and flat timing with the new partitions.
- A ``make signoff`` from a clean checkout.
- The compute tile's reworked post-route fix in a full build.
