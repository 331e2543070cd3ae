Route 7: post-route fix of the compute tile
===========================================

Route 6's compute tile missed sign-off on two items that both came from the tree stage's moves of port registers between leaves:

- hold -6.3 ps at FF at 16 endpoints, ``mem_rsp_data[19]`` and ``[1]`` into the load-return queue's data registers, which are clocked 36 ps after the level's mean arrival
- clock slew 69.9 ps at TT against 60 ps at ``u_load_store/mem_req_valid_n$_SDFF_PN1_/CLK``

The register of the second item was not on a leaf at all.
Its clock pin hung on ``clknet_2_1_0_core_clk_regs``, a branch net that also drives seven leaf buffers, 81.2 um from its driver at the tile's west edge.
A query over every clock net found it the only register on a net that drives clock buffers (the 33 others are clock gates on their leaves).

Rebuilding the tree to fix two items would have cost about three hours of detailed routing on this machine, so both are fixed on the routed database by a new stage, ``5_2_fix`` (``route_fix.tcl``), which runs as an ECO between the route and the LVT repair:

- every register on a branch net moves to the leaf of the nearest register under the same clock root
- slew and hold are repaired on the extracted parasitics of the route, hold with 5 ps of margin (``FIX_HOLD_MARGIN``)
- the new cells are legalized with every other cell locked, and only the touched nets are routed again, in a session that the same pin-access fallback as the physical ECO restarts (its route is now shared, ``eco_route.tcl``)

The run started from route 6's routed database (``make gds-compute_tile views-compute_tile`` on 12 threads, with ``-o`` on the routed database so that no earlier stage ran again).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Step (flow's own reports)
     - Setup (slow)
     - Hold (slow)
     - Hold (fast)
   * - route 6 routed, before the fix
     - -3.9 ps
     - -4.2 ps
     - -6.1 ps (TNS -51.5 ps)
   * - after the fix's repairs, before routing
     - -3.9 ps
     - +14.4 ps
     - +5.1 ps
   * - extracted again, before the LVT repair
     - -51.7 ps (TNS -765.4 ps)
     - +14.6 ps
     - +4.1 ps
   * - final, after 20 cells to LVT
     - +0.1 ps
     - +14.6 ps
     - +4.1 ps

The fix moved ``mem_req_valid_n`` to ``clknet_leaf_4_core_clk_regs``, beside ``u_router/g_output[3].u_output.tx_valid`` 47.0 um away, and added 22 cells: one slew buffer and 21 hold buffers on 63 endpoints.
Its route took 16 nets again, plus the new ones, and ended with 0 violations in one session (18.8 minutes, 18.0 GB at its peak).
Shift mode in the final stage: hold +20.4 ps (slow) and +4.1 ps (fast).

The hold buffers sit on the memory response inputs, whose budget leaves 25% of the period to the tile (input delay 762.9 ps at the slow corner), so setup on them fell to -51.7 ps and the LVT repair took it back to +0.1 ps::

  762.9 1056.5 ^ input external delay
   49.8 1132.1 ^ hold8402/Y (BUFx2_ASAP7_75t_L)
   37.8 1170.0 ^ input93/Y (BUFx2_ASAP7_75t_L)
   32.7 1202.7 ^ hold8403/Y (BUFx2_ASAP7_75t_L)
   27.0 1229.7 ^ hold8405/Y (BUFx2_ASAP7_75t_L)
                               0.1   slack (MET)

The repair chose BUFx2 buffers, the smallest that the flow's cell list allows, and three of them where about 20 ps at the slow corner would have served.

Sign-off
--------

``signoff run signoff/compute_tile.toml --record`` on the build, with the hold and clock-slew rows taken out of ``signoff/pending`` (the first run, without them taken out, failed only on those rows, since nothing failed under them):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 6
     - Route 7
   * - setup slack (SS)
     - +1.7 ps
     - +0.17 ps
   * - hold slack (FF)
     - -6.3 ps, 16 endpoints
     - +4.06 ps
   * - clock slew at TT
     - 69.9 ps at one pin
     - within 60 ps at every pin
   * - cell area, wire length
     - 5,641.7 um2, 250,240 um
     - 5,660.8 um2, 250,237 um
   * - verdict
     - SIGNOFF FAIL, 25 checks passed
     - **SIGNOFF PASS**, 27 checks passed

The own checks on the final files: SLVT share 0% and pin order pass; the port-register check fails at the slow corner with -23.5 to +28.1 ps against 15 ps (-27.2 to +27.9 ps in route 6) and passes at the fast corner.
Setup passes by 0.17 ps, so the next change on this tile must be judged against it.

The layout picture of the final compute tile is ``compute_tile_route.png`` (route 7); its congestion map is route 6's, since the fix changed no global route.
