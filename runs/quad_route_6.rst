Quad route 6: partition views with derates
==========================================

Quad route 6 rebuilt the quad from its placement on route 7's partitions, whose timing views now carry the constraints' derates in their setup and hold arcs (``make NUM_CORES=8`` on the quad's GDS, with ``-o`` on every partition file but the views).
Two trials on the memory bus slew ran beside it and were both rejected.

Views with derates
------------------

Quad route 5's flat timing missed by 16.0 ps at the slow corner on tile link inputs, where the quad's run on the views passed.
OpenSTA's ``write_timing_model`` sets the derates aside while it times the block, so every check arc of the views was optimistic: ``east_rx_valid`` read a setup arc of 61.3 ps at the slow corner against 78.8 ps with the derates, and a hold arc of 99.1 ps at the fast corner against 110.0 ps.
The quad derates the views' delay arcs like its own cells, but not their check arcs.

``views.tcl`` now times each input again from an input delay of 0 at the clock pin, once with the derates and once without, and moves each setup and hold arc by the difference.
The arcs timed without derates must equal the model's to 0.05 ps, or the step stops.
The three corners gave::

  [INFO FLW-0031] 1068 check arcs derated, by at most 27.4 ps (setup uncertainty 30.000 ps, hold uncertainty 8.000 ps)   compute tile, slow
  [INFO FLW-0031] 1068 check arcs derated, by at most 15.2 ps (...)                                                        compute tile, fast
  [INFO FLW-0031] 1888 check arcs derated, by at most 25.1 ps (...)                                                        memory tile, slow

For ``east_rx_valid`` the slow setup arc moved from 58.7 to 75.7 ps (rise) and the slow hold arc from 125.0 to 143.6 ps.
The clock-to-output arcs and the views' insertion delays are unchanged.
With one value of a written model moved by 10 ps, the step stopped as it should (``east_rx_valid setup_rising rise: the model's 48.683 ps and the slack 928.517 ps without derates disagree by -10.000 ps with the other arcs``).

Run
---

.. list-table::
   :header-rows: 1

   * - Stage (flow's own reports)
     - Quad route 5
     - Quad route 6
   * - clock tree: setup, hold (fast)
     - +7.0 ps, +23.2 ps
     - +4.0 ps, +8.3 ps, 91 hold buffers
   * - shift-mode hold after the tree (slow, fast)
     - -87.6 and -39.5 ps before, +47.7 and +25.0 ps after
     - -112.7 and -60.8 ps before, +48.5 and +25.0 ps after
   * - global route (CUGR): setup, hold (fast), nets with overflow
     - -54.3 ps, +18.9 ps, 952
     - -374.6 ps, +17.1 ps, 1,074
   * - detailed route
     - 54 min on 8 threads, 2 violations
     - 68 min on 8 threads, 2 violations
   * - post-route fix
     - 78 cells added and 4 resized, 85 nets routed again to 0 violations
     - 83 cells added and 6 resized, 92 nets routed again to 0 violations in a second session
   * - final: setup, hold (fast)
     - +14.1 ps, +13.7 ps
     - -45.2 ps, +13.2 ps
   * - final, shift mode: hold (slow, fast)
     - +25.5 ps, +8.9 ps
     - +33.3 ps, +13.2 ps
   * - slew pins over 250 ps (slow)
     - 134
     - 163
   * - flat timing, func slow
     - -16.0 ps (TNS -73.7 ps)
     - -52.9 ps (TNS -697.8 ps)

The worst path at global route was again the configuration bus from the first stage into the bridge, whose net from channel 0 to the west strip ran under the memory tile through the south strip (80 fF on one BUFx3).
The post-route fix recovered it to -10.8 ps.
Its first session stopped on a pin without access point (``DRT-1231`` at ``u_east_monitor/received_count[15]``), and the second routed with that net cut.
Both router leftovers of the detailed route were again a wire ending on the M6 keep-out beside the memory tile (``bridge_wdata[15]`` at 170.42, 22.91 um).

The views now agree with flat timing.
The quad's own final report reads -45.2 ps at ``u_tile3/east_peer_up``, and the flat run -52.9 ps on the same input, 7.7 ps apart, where quad route 5's views read +14.1 ps against -16.0 ps flat.
The miss itself is the quad's: three hold buffers and the east link monitor's gate lie between the port and the tile pin (124 ps at the slow corner), and the fast-corner hold slack at the pin is +46.1 ps.
The tree stage's hold repair put them in with its 25 ps margin against the views' derated hold arcs, and its setup guard, timed on placement parasitics, did not hold them back.
The next change is a post-route step that takes out hold buffers on paths that miss setup where hold keeps its margin.

Trials on the memory bus slew
-----------------------------

Sign-off of quad route 5 found 134 pins over 250 ps at the slow corner, 126 of them on memory bus nets.
Traced on its database, 99 of those 126 are hops between channels that the global router (CUGR) took round through the south or north strip, down on M3 and along on M4, 1.2 to 2.1 times their Manhattan length.
The same 180 um hops routed straight on M6 read 159 ps (median).
M6 over tile 0 carries 523 signal nets against 1,537 free tracks, so the earlier finding that M6 over the tiles is full was wrong.
Every tile's memory pins sit in one 20 um band on its west edge, and the memory tile's pins for each tile in a band of their own, so each hop between repeaters also steps in height.

Two changes were tried, and neither is kept.

- Straight hops (placement): every repeater at the memory pin's height, the step taken between two repeaters in the channel beside the tile (1,287 repeaters against 858). At global route the nets with overflow rose from 1,074 to 2,382, the bus nets with a guide in a strip from 164 of 1,287 to 312 of 1,716, and setup was -285.6 ps. The run was stopped before detailed routing.
- Repair of the bus nets after routing: the post-route fix released the bus nets on quad route 5's routed database. Its repair took the flow's slew misses from 230 to 17 before routing (213 buffers), but the 226 nets routed again (42 min, 0 violations) went through the strips once more, and the final report read 169 slew pins against 134, and setup -177.9 ps from the memory tile into tile 3's response data.

The slew misses stay open (``quad:electrical:slew/*``).

Sign-off
--------

``signoff run signoff/quad.toml --record`` on quad route 6, with ``signoff/pending`` as it stood before the run:

- ``slack`` fails at ``setup/func/SS``: -50.1 ps, ``east_peer_up`` to ``u_tile3/east_peer_up``, 6 of 3,027 endpoints by 79.6 ps in all; hold passes in both modes (+13.2 ps)
- ``electrical``: 163 pins over 250 ps at SS (145 at TT, 143 at FF), worst ``wire6378/A`` 0.984 ns, a repeater of the configuration bus in the south strip
- ``ir``: VSS passes; VDD reads 4.96% at the memory tile's single node, the ``tool:`` row
- ``drc`` passes (4,190 s, on 211 of the die's 1,053 windows), as do ``routing``, ``lvs``, ``clocks``, ``crossings``, ``equiv``, ``gatesim``, ``bench``, ``coverage``, ``mutants``, ``power``, ``levels``, ``goals`` and the structural checks

The verdict was SIGNOFF FAIL with 25 checks passed, and its figures are recorded in ``runs/signoff.csv`` (setup -50.1 ps, hold +13.2 ps, wire length 404,615 um).
The slack miss now stands in ``signoff/pending`` with its cause.

The ECO quad (``make eco-quad`` on quad route 6, with the ECO tile's views written again with derates) gave ``signoff run signoff/quad_eco.toml --record``: SIGNOFF FAIL with 26 checks passed, ``frozen`` among them (7 of 7 items against the base quad's DEF) and ``drc`` (6,207 s), ``slack`` failing at the same -50.1 ps, and ``electrical`` and ``ir`` open on the same pins and node.

Own checks on quad route 6:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (base and ECO tile)
     - func slow -52.9 ps (TNS -697.8 ps), func fast, shift slow and shift fast pass
   * - port registers
     - core_clk -38.8 to +31.2 ps (slow), -20.5 to +11.7 ps (fast) against 15 ps; cfg_clk -3.6 to +5.7 ps
   * - scan shift
     - 44 chains pass in the placed quad and in the final netlists (23 min), and through the quad with the ECO tile's final netlist; the ECO tile's 8 chains in its final netlist pass
   * - SLVT share, pin order
     - 0% in the synthesized and final netlists, pin order passes

``make handoff`` then made the hand-off views of both revisions from this route. The quad's own Liberty views come from a script of their own, which does not yet derate their check arcs.

The pictures in ``runs/`` are this route's: ``quad_route.png`` and ``quad_congestion.png``.
