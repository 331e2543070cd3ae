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

The routed tile is ``route_17_compute_tile.png`` (``make final-picture-compute_tile``), with its units coloured by module, and the routed quad is ``route_17_quad_final.png`` (``make final-picture-quad``).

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
Its three passes added 65 cells in 79 min, slowed by the route 18 runs beside them.

The global route's clock figures did not hold after routing.
In an OpenSTA session of the routed quad with its extracted SPEF, the top's register taps reach their registers at 771 to 794 ps and the partitions' registers at 763 to 789 ps (pin arrival plus the view's insertion), so the two are balanced within about 30 ps and the 124 ps above was the global route's estimate of the clock wires.
The misses that remain after routing are the hold buffers in front of the tiles' valid and ``peer_up`` pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (SS)
     - Worst hold (FF)
     - Note
   * - detailed route, extracted
     - -65.6 ps at ``east_peer_up``
     - +6.4 ps
     -
   * - LVT repair
     - -28.0 ps at ``east_peer_up``, TNS -206.6 ps
     - +6.4 ps
     - 50 endpoints under the trim's 14 ps margin
   * - hold-buffer trim
     - -9.5 ps at ``north_rx_valid[2]``
     - +6.4 ps
     - 42 hold buffers off, 34 cells resized, every removal stopped by the 11 ps hold margin
   * - final (flow)
     - -9.6 ps, TNS -32.4 ps
     - +6.3 ps (func), +8.1 ps (shift)
     - 7 slew pins at SS
   * - sign-off
     - -9.132 ps at ``north_rx_valid[2]`` into tile 2, 5 of 3,027 endpoints, -29.95 ps in all
     - +5.7 ps (func), +7.4 ps (shift)
     - SIGNOFF OPEN: 26 checks pass, drc and lvs among them; ir, slack, electrical (7 slew pins) and record open on their pending rows

The final misses are ``north_rx_valid[2]`` into tile 2 (-9.6 ps), ``m_axis_tready`` into the memory tile (-9.1 ps), ``south_rx_valid[0]`` into tile 0 (-5.7 ps), ``east_peer_up`` into tile 3 (-5.5 ps) and ``north_rx_valid[0]`` into tile 0 (-2.4 ps)::

  Startpoint: north_rx_valid[2] (input port clocked by core_clk)
  Endpoint: u_tile2 (rising edge-triggered flip-flop clocked by core_clk)
                        784.9  784.9   clock network delay (propagated)
                        457.7 1242.6 v input external delay
       1    0.5    8.1   19.4 1264.2 v hold8558/Y (BUFx3_ASAP7_75t_L)
       1    0.5    8.7   20.6 1284.8 v hold5833/Y (BUFx2_ASAP7_75t_L)
       1    0.6    8.9   20.9 1305.6 v hold8559/Y (BUFx2_ASAP7_75t_L)
       1    1.1   10.7   22.3 1327.9 v input183/Y (BUFx2_ASAP7_75t_L)
       2    4.0   14.7   24.0 1351.9 v hold5834/Y (BUFx4f_ASAP7_75t_L)
                        492.6 1509.8   clock network delay (propagated)
                       -136.9 1342.9   library setup time
                                -9.6   slack (VIOLATED)

The trim took hold buffers off these paths or resized them until the next change would leave less than 11 ps of hold at FF, while the sending side's outputs kept 20 ps or more of setup after their own trim (``north_tx_valid[0]`` +39.6 ps, ``north_link_up[2]`` +42.6 ps).
Route 18 (``runs/route_18.rst``) tried a shorter clock trunk, and route 19 (``runs/route_19.rst``) gives the receiving side of valid, tag and credit 2% more of the hop.

What failed or went unchecked
-----------------------------

- The quad misses setup at sign-off (SIGNOFF OPEN); route 16's quad, -0.136 ps, stays the closest to closing.
- The ECO quad was not built on route 17, and the quad's own checks (scan shift, flat timing, port registers, pin order and SLVT share of the quad) were not run on it.
- The quad's slew: 7 pins over at SS, the worst ``u_memory/tile3_req_wdata[42]`` at 354.1 ps, against route 16's 11.
- The compute tile's hold at sign-off (+6.75 ps) is below the plan's 9.7 ps hold margin, and its port registers stand further from the mean than in route 16.
