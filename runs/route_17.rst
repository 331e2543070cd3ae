Route 17: the compute tile's share of the hop into the neighbor quad
====================================================================

Route 17 builds every level and the ECO revision again from an empty build folder on a new machine, at commit ``bf5e828``.
It changes the compute tile's north and south budgets only; the quad's constraints are those of route 16.

Cause
-----

Route 16's quad missed setup by 0.14 ps at ``north_rx_tag[6]`` into tile 3, behind three hold buffers in the strip that the tile's own hold at that pin needed.
The review of route 16's budgets found two faults in the split between the quad and the compute tile (doc/design_review.rst, Hop into the neighbor quad).
The tile's minimum output delays were zero, so a tile that closed with 8 ps of fast path left the strip the whole hold share of the hop.
The two rows to a neighbor quad also left 1.2 ps of the period, while port registers may stand 15 ps from their level's mean.

Fix
---

The compute tile's north and south outputs now take 72% of the period (``link_up`` 76%) and its inputs 57%, so the strips get 10% on the way out and 12% on the way in (16% on ``peer_up``).
For hold the tile carries most of the share: -60 ps minimum delay on every north and south output and -40 ps on ``rx_data``.

The first try put -100 ps on the tile's valid, tag, credit and ``link_up`` outputs, the quad's own figure.
Its global route missed both ways, setup -16.1 ps at ``south_link_up`` (slow) and hold -16.0 ps at ``north_tx_tag[0]`` (fast), where the hold repair stopped because it would break setup.
A path of 108 ps at the fast corner takes about 250 ps at the slow one, which is the whole launch side that 72% leaves (254.8 ps), so the tile cannot take all of it and the strip adds the last 40 ps.
Route 16's routed tile read against the new constraints gave the same picture: ``tx_tag`` hold -49 to -55 ps with +112 to +124 ps of setup, ``link_up`` +17.9 ps setup and -21 ps hold.

Route and closure
-----------------

The partitions routed side by side on 10 and 5 threads, with the stage runs of the ECO revision and the sign-offs beside them, so their detailed routes took about twice route 16's time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Route 16
     - Route 17
   * - compute tile: global route, setup (slow) and hold (fast)
     - -13.2 ps at 78% ``link_up``, then met at 76%
     - -7.1 ps at ``south_link_up`` (its register clocked 37 ps late), +6.1 ps
   * - compute tile: detailed route, final setup and hold (flow)
     - 45.8 min, +5.9, +11.1 ps
     - 95.7 min, 0 violations; 29 cells added and 3 to LVT after it, +5.4, +7.7 ps
   * - compute tile sign-off
     - SIGNOFF PASS, +5.261 / +10.458 ps
     - SIGNOFF PASS (29 checks), +6.067 / +6.750 ps
   * - memory tile
     - SIGNOFF PASS, +10.305 / +10.293 ps
     - 80.9 min detailed route, SIGNOFF PASS (29 checks), +10.305 / +10.293 ps
   * - ECO tile (4 + 4 cells added, none moved)
     - SIGNOFF PASS (30 checks), +5.896 / +10.947 ps
     - SIGNOFF PASS (30 checks), +6.565 / +8.080 ps

The routed tile's north and south ports, read in an OpenSTA session of the routed tile with its SPEF (setup at SS, hold at FF, against the new budgets):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack
     - Hold slack
   * - ``link_up`` (north, south)
     - +24.5, +20.5 ps
     - +26.0, +31.5 ps
   * - ``tx_valid`` (north, south)
     - +51.6, +58.7 ps
     - +29.5, +19.9 ps
   * - ``tx_tag``
     - +36.6 to +55.5 ps
     - +15 to +23 ps
   * - ``tx_data``
     - +36.7 ps or more
     - +7.7 ps or more
   * - ``rx_valid`` (north, south)
     - +24.0, +22.0 ps
     -
   * - ``rx_tag``, ``peer_up``
     - +57.6 to +84 ps, +48.4 and +49.4 ps
     -

The routed tile is ``route_17_compute_tile.png`` (``make final-picture-compute_tile``), with its units coloured by module; the quad has no routed picture in this route.

``rx_valid`` ends on the enable of a clock gate, whose clock arrives ahead of the registers, behind two of the tile's own hold buffers.
The port registers stand -26.3 to +31.4 ps from the tile's mean arrival at SS and -15.8 to +24.3 ps at FF (``make port-clocks-compute_tile``), wider than route 16's -13.5 to +19.5 ps.

Quad
----

The quad kept route 16's constraints and floorplan and was placed on the new tile views.
Its tree stage aimed every register at 744.5 ps (slow) and met setup (+0.9 ps) and, within 0.1 ps, fast hold.
Its global route left 69 tracks of wire overflow (route 16: 167), 48 memory bus nets off their lanes, 21 in a strip and 46 on M2 to M5 away from a pin's height (route 16: 58, 36 and 58), and read -96.1 ps of setup at ``south_rx_valid[0]`` and -7.3 ps of fast hold, against route 16's -71.5 and -12.5 ps::

  Startpoint: south_rx_valid[0] (input port clocked by core_clk)
  Endpoint: u_tile0 (rising edge-triggered flip-flop clocked by core_clk)
                        839.5  839.5   clock network delay (propagated)
                        457.7 1297.3 v input external delay
       1    0.7   11.0   28.1 1327.6 v hold8555/Y (BUFx2_ASAP7_75t_R)
       1    1.3   14.1   30.7 1358.3 v input569/Y (BUFx2_ASAP7_75t_R)
       1    1.1   13.2   31.5 1389.8 v hold8556/Y (BUFx2_ASAP7_75t_R)
       2    4.5   31.2   41.3 1431.1 v hold5755/Y (BUFx2_ASAP7_75t_R)
                        494.9 1512.1   clock network delay (propagated)
                       -146.1 1336.0   library setup time
                               -96.1   slack (VIOLATED)

The next four misses are ``north_rx_valid[0]`` (-81.1 ps), ``east_peer_up`` (-71.8 ps) and ``south_rx_valid[1]`` and ``[3]`` (-69.9 and -65.7 ps), each behind two to four hold buffers.
The input delay counts from the register nearest the mean arrival of the top's own registers, here 839.5 ps, while tile 0's registers see the clock at 494.9 ps at its pin plus the tile's mean insertion of 220.6 ps, 715.5 ps.
At the global route's estimate the tiles' registers are therefore clocked about 124 ps before the top's, where the tree stage had put both at 744.5 ps (tile 0's pin at about 527 ps), and an input into a tile loses that much of its setup budget.
The three hold buffers cost about 100 ps at SS, and with the tree stage's balance the path would have about 28 ps of slack.

Detailed routing took 109.6 min and ended at its 64th iteration with one violation left, an M2 spacing fault of ``bridge_addr[6]`` at the memory tile's west edge; route 16's quad had none after about 12 min.
The post-route fix's first pass added 62 cells in the shift mode at SS (slew violators 76 to 9) and routed 65 nets again, after which no router violation was left and setup and hold held at +641.0 and +28.0 ps.
Its second pass (2 cells) was routing when the session that ran it ended, and the later stages were not reached, so route 17's quad has no final timing and no sign-off, and the ECO quad was not built.

What failed or went unchecked
-----------------------------

- The quad and the ECO quad have no route 17 sign-off; route 16's quad stays the last one signed (SIGNOFF OPEN, setup -0.136 ps at ``north_rx_tag[6]``).
- The quad's own checks (scan shift, flat timing, port registers, pin order and SLVT share of the quad) were not run on route 17.
- The compute tile's hold at sign-off (+6.75 ps) is below the plan's 9.7 ps hold margin, and its port registers stand further from the mean than in route 16.
- The clock balance between the quad's registers and the tiles' after global route is read from the stage report above; its cause (the top's register taps or the tiles' pin taps) was not traced.
