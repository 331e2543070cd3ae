Route 15: the quad's post-route fix, and the strips balanced
============================================================

Route 15 builds the quad again from its floorplan on route 14's partitions and views, at commits ``c887630`` (the bound on the post-route stages' incremental global route) and ``917bfa1`` (the tiles' scan ports moved up the west edge).
The partitions were not built again; their databases, views and sign-off are route 14's.
The ECO compute tile was built again, since it shares the post-route stages' routing procedure.

Post-route fix
--------------

Route 14's quad fix sat for 45 minutes in FastRoute's maze routing when its hold repair first updated the estimates of the nets that its slew buffers had changed.
The incremental global route started with the quad's overflow and tried to remove it with its default 50 congestion iterations.
On route 14b's database, with three iterations and the overflow kept, the same update took seconds, but the global route at the end of the edits stopped on the overflow, since every ``global_route`` call sets its options again::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With both calls bounded the fix ran, but its detailed route on route 14b's database started from 5,799 violations and still had 286 after 16 iterations, most of them M6 shorts and V6 spacing.
The incremental guides of nets in the overfull south strip ran where the detailed router could not follow, so that run was stopped and the strips were balanced first (below).
On route 15's database the fix ran three passes::

  [INFO FLW-0098] post-route fix, pass 1: 80 instances added, 2 resized, 0 clock sinks moved
  [INFO FLW-0104] pass 1 extracted, 0 cells to LVT: worst setup 604.7 ps, worst hold 41.7 ps, 18 slew violators
  [INFO FLW-0098] post-route fix, pass 2: 2 instances added, 0 resized, 0 clock sinks moved

Each pass routed clean (1,700 violations after the first iteration of pass 1, 0 after the fourth).
Its slew repair took the shift mode's slew violators from 106 to 16, and passes 2 and 3 added three cells between them, because the remaining configuration nets look short on the repair's Steiner estimates.
The stage took 38.8 minutes on 10 threads.

Strips along the memory tile
----------------------------

Route 14's global route put almost all its overflow in the south strip along the memory tile.
Measured by guide length along the memory tile (M2, M4 and M6), route 14b had 17,400 um in the south strip and 6,000 um in the north one, and the tiles' scan chains were about 10,000 um of the total, the configuration buses most of the rest.

.. list-table::
   :header-rows: 1

   * - Global route
     - Route 14b
     - Bridge in the middle of the west strip (trial)
     - Tiles' scan ports up the west edge (route 15)
   * - south strip along the memory tile, M4 and M6 in use
     - 93%, 82%
     - 77%, 71%
     - 56%, 56%
   * - north strip along the memory tile, M4 and M6 in use
     - 27%, 16%
     - 43%, 30%
     - 58%, 51%
   * - total wire overflow, nets with overflow
     - 1,608, 773
     - 646, 338
     - 99, 652
   * - bus nets off lane, in a strip, on M2 to M5
     - 42, 14, 39
     - 38, 19, 37
     - 45, 23, 37
   * - setup at SS
     - -179.0 ps
     - -137.8 ps
     - -196.2 ps

The trial with the bridge fenced at 4 to 9 um by 51 to 73 um was run on the same views at 4 threads and is not kept.
Route 15 places the tiles' 64 scan ports between the upper stream input pins (plan, Configuration bus), and its global route on 10 threads matched the trial of the same change on 4 threads to the digit.
The worst setup at global route is a configuration read from stage 1 to the bridge with 145 ps of clock skew against it and an unbuffered 350 um strip wire, which the post-route stages then repaired.
The channel map is ``route_15_quad_channels.png``.

Route and closure
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route 14b
     - Route 15
   * - detailed route
     - 2 violations, 18.8 min
     - 0 violations, 17.6 min
   * - post-route fix (shift, SS)
     - not run
     - 83 cells added in three passes, slew violators 106 to 16, 0 violations
   * - LVT repair, func setup at SS
     - -78.6 ps
     - -163.4 to -63.0 ps, 154 cells and 14 slew drivers to LVT
   * - hold-buffer trim
     - not run
     - 27 hold buffers off, 19 cells resized, -63.0 to -29.5 ps, 53 nets routed again, 0 violations
   * - final: setup, hold (fast), shift hold (fast)
     - -78.6, +10.2, +15.2 ps
     - -31.5, +11.2, +6.8 ps
   * - slew pins over 250 ps at SS
     - 72 (4 on the memory bus)
     - 14 (at least 6 on the memory bus)

The setup miss is now at four input ports, ``east_rx_valid`` and ``east_peer_up`` into tile 3 and ``m_axis_tready`` and ``s_axis_tvalid`` into the memory tile.
Their input delay counts from the reference register's clock (783 ps at SS), while tile 3's registers arrive at about 713 ps (503 ps at its clock pin and 210 ps inside the view), so the trim had to keep three hold buffers on ``east_rx_valid`` for 16.9 ps of fast hold and setup stayed at -29.5 ps::

  resize hold8255 ... u_tile3/east_rx_valid
  slow  setup wns -29.5 ps tns -59.5 ps  hold wns 30.8 ps tns 0.0 ps
  fast  setup wns 199.0 ps tns 0.0 ps  hold wns 11.1 ps tns 0.0 ps

The clock tree stage balanced every register of the quad within 14 ps on placement estimates (734.6 to 748.6 ps), and routing moved the top's registers and tile 3's pin apart by about 70 ps.

The four worst slew pins are configuration nets between the bridge and channel 0.
``net5024`` runs from a BUFx12 at 94 um in the south strip to the bridge at 8 um, 36 um up the west strip, and its route goes east to channel 0, up to the north strip and back along it (117 um of M3, 232 um of M4, 83 um of M5) round the full M4 of the west strip beside the AXI4-Lite pins.

Sign-off
--------

``signoff run signoff/quad.toml`` on route 15's quad::

  FAIL  routing      6 of 7 items passed, 268 s
          fail pending/rules/*: nothing fails under the pending row quad:routing:rules/*: remove the row
  OPEN  slack        29 of 30 items passed, 24 s
          fail setup/func/SS: -0.031515 ns (at least 0), east_rx_valid to u_tile3/east_rx_valid; 4 of 3027 endpoints miss
  FAIL  electrical   13 of 20 items passed, 24 s
          fail pending/capacitance/*: nothing fails under the pending row quad:electrical:capacitance/*: remove the row
          fail slew/func/SS: 14 pins over; worst place4472/A 0.8418 ns (at most 0.25), _1743_/A2 0.6047 ns (at most 0.25)
  OPEN  ir           1 of 2 items passed, 524 s
          fail drop/VDD: 4.9496 % (at most 2), 34.6 mV at u_memory (90, 61.752)
  PASS  drc          3 of 3 items passed, 1510 s
  PASS  lvs          7 of 7 items passed, 796 s
  SIGNOFF FAIL quad-base (not signed off): 25 passed; failed: routing, electrical; open: ir, slack, record

The router leftovers and the capacitance pin of route 14b are gone, and their pending rows were removed after this run.
With the rows removed, ``signoff run --only electrical,slack,record,routing`` read ``routing`` as passing and the other three as open under their rows.
The IR check was tried again as its ``tool:`` row asks and read the same single node.

Own checks on route 15's quad: scan shift passes through all 44 chains in the placed quad and the final netlist, flat timing fails func slow at -18.9 ps and passes func fast and both shift runs, the SLVT share is 0% in the synthesized and final netlists, the pin order passes (5 rules on 1,135 pins), and the port registers miss at -27.1 to +27.2 ps (slow) and -34.3 to +26.9 ps (fast).

ECO revision
------------

The physical ECO shares the post-route stages' routing procedure, so ``make eco-quad`` built the ECO tile again: 4 + 4 cells added, none moved, 0 router violations in 17.8 minutes, and ``signoff run signoff/compute_tile_eco.toml`` gave SIGNOFF PASS with 30 checks at +4.870 / +10.778 ps, route 14's figures to the digit.
The ECO quad took route 15's quad with the ECO tile's views and GDS.
Its first sign-off ran before the ECO tile's timing views were made (``make eco-quad`` makes only the abstract) and every timing check stopped on the missing view, so it was run again once they were.
Its second run read the base quad's misses: ``slack`` at -31.5 ps on the same four input ports, 14 slew pins, ``ir`` on its ``tool:`` row, with ``drc`` and ``lvs`` passing::

  SIGNOFF FAIL quad-eco (not signed off): 27 passed; failed: slack, record; open: ir, electrical

The ECO quad's ``slack`` and ``record`` rows were added to the pending file after that run started, and ``signoff run --only slack,record`` then read both as open.
The ECO tile's scan chains shift through the quad (44 chains), and flat timing with the ECO tile reads the base quad's -18.9 ps.

Compute tile post-route fix under the bound
-------------------------------------------

The compute tile's post-route fix was run again on route 14's routed compute tile with the bounded incremental route, in a separate folder.
Session 1 stopped on the same pin without access point, and session 2 repeated route 14's passes and figures (15 and 3 cells added, 32 and 4 cells to LVT, +6.3 ps and +11.3 ps), its stage report identical to route 14's.

Not run
-------

The partitions' later stages, views and sign-off were not run again at these commits; their databases are route 14's.
No ``make signoff`` from a clean checkout was run, and ``make handoff`` was not run.
