Quad route 5: the quad on route 7's views
=========================================

Quad route 5 rebuilt the quad from its floorplan on route 7's partition views (``make NUM_CORES=8 build/quad/6_final.gds``, with ``-o`` on every partition file so that no partition stage ran again).
It carries three changes from quad route 4's sign-off.

Scan inputs in the shift mode
-----------------------------

Quad route 4's sign-off read shift hold -109.7 ps at the slow corner at ``scan_in[0]`` into ``u_config.scratch[18]``, where the flow's final stage read +32.7 ps.
A session of the flow that loaded sign-off's libraries found the path at once, and one with the flow's own libraries found no path to that pin at all (``No paths found``), and 635 registers on ``scan_clk`` against 784.
The cause is in the clock gates' Liberty views: the arcs through every ``ICGx*`` cell carry ``when : "(ENA) + (!ENA * SE)"``, and OpenSTA passes no edge through a gate whose SE is held at 1 by case analysis.
In the shift mode every register behind a gate, the whole of cfg_clk among them, was untimed in the flow, so neither the tree stage's shift repair nor the final report saw the scan input.

The flow now writes run-time copies of the sequential libraries without that condition (``build/libs``) and reads them in every shift-mode repair and report.
With them the flow's session reproduced sign-off's figure exactly::

  u_config.scratch[18]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)  820.03  710.29 -109.74 (VIOLATED)

In quad route 5 the tree stage's shift repair saw the gated registers and took shift hold from -87.6 ps (slow) and -39.5 ps (fast) to +47.7 and +25.0 ps.
The new post-route fix stage then repairs the shift mode again at the slow corner alone, as sign-off times it, with the quad's 25 ps margin.

Slew
----

Of quad route 4's 188 pins over 250 ps, 127 are inputs of the memory bus repeaters, whose nets the flow keeps untouched so that the repeaters stay in the channels.
Their wires do not cross the tiles on M6 as planned.
``memory_repeater_180_out``, for example, runs 108 um down on M3 from its driver to the south strip, 160 um west on M6 in the strip and 88 um up again, so 8.1 kOhm and 61 fF give its load a 0.74 ns transition.
M6 over the tiles is full, and the router sends these nets round through the strips.
The post-route fix buffers the other nets over the limit on the extracted route (84 nets in the trial on quad route 4), and the repeater nets stay open.

Clock delay chains and VSS drop
-------------------------------

Quad route 4's VSS drop, 2.01% against 2%, sat on a cluster of the clock's delay buffers and tap buffers in the bottom row at x 300 to 303 um (``clkdelay_74`` to ``clkdelay_85``, 13.9 to 14.0 mV).
The delay chains now keep four free sites on either side of each buffer, so that their current spreads along the rails.

Flat timing
-----------

The flat run of quad route 4 read -50.5 ps at the slow corner (88 endpoints), where the quad's run on the views passed.
Two causes account for the 60.4 ps between them on the worst path, ``east_rx_valid`` into a clock gate's enable in tile 3:

- 33.3 ps: the port budgets count from the register nearest the mean arrival, which the flat run took over all 31,557 registers, the partitions' among them, and the quad's run over its own 634. The flat check now hides the partitions' registers from that choice while the constraints are read. On quad route 4 it then reads -17.2 ps at 15 endpoints, all tile link inputs.
- 27.1 ps: the partitions' timing views are optimistic. OpenSTA's ``write_timing_model`` sets the derates aside while it times the block, so the setup arc of ``east_rx_valid`` is 61.3 ps in the slow view against 78.8 ps with the constraints' derates, and the hold arc at the fast corner 99.1 ps against 110.0 ps. The views also assume an ideal transition at each pin.

The link inputs carry four hold buffers between the quad's port and the tile pin, 10 um apart, which the tree stage's hold repair put in with its 25 ps margin: the quad's early and late derates over its whole trunk (50.5 ps, with no reconvergence credit against the reference register) outweigh the tile's own 43.4 ps of room.
Timed flat, two buffers meet hold at the fast corner (+7.9 ps) and three still meet setup at the slow corner (+10.5 ps); four miss setup by 17.2 ps.
With views that carry the derates, the repair's own setup guard would stop at three.
That change to the views, and the quad run on them, are the next step; quad route 5 still has views without derates.

Run
---

.. list-table::
   :header-rows: 1

   * - Stage (flow's own reports)
     - Quad route 4
     - Quad route 5
   * - clock tree: setup, hold (fast)
     - -23.8 ps, +23.1 ps
     - +7.0 ps, +23.2 ps
   * - shift-mode hold after the tree (slow, fast)
     - -73.6 and -35.5 ps before, +52.5 and +25.0 ps after, gated registers untimed
     - -87.6 and -39.5 ps before, +47.7 and +25.0 ps after
   * - global route (CUGR): setup, hold (fast), nets with overflow
     - -82.6 ps, +10.4 ps, 840
     - -54.3 ps, +18.9 ps, 952
   * - detailed route
     - 76 min on 11 threads, 2 violations
     - 54 min on 8 threads, 2 violations
   * - post-route fix
     - none
     - shift hold (slow) +24.8 to +26.9 ps, 230 to 154 slew pins before routing, 78 cells added and 4 resized, 85 nets routed again to 0 violations
   * - final: setup, hold (fast)
     - +7.7 ps, +7.2 ps
     - +14.1 ps, +13.7 ps
   * - final, shift mode: hold (slow, fast)
     - +32.7 ps, +7.2 ps (gated registers untimed)
     - +25.5 ps, +8.9 ps

The worst path at global route is again the configuration bus from the bridge into the first stage (-54.3 ps), which the post-route repair recovers.
Both router leftovers of the detailed route were again a wire of the configuration bus ending on the edge of the M6 keep-out beside the memory tile (``net6420`` at 170.42, 13.12 um).

The first post-route fix failed after its route in the placement check (``DPL-0033``): the repair had resized 4 buffers in place, and two of them, kept locked through legalization, overlapped the row-end tap cells beside them.
The stage now legalizes resized cells with the new ones, and routes the touched nets without the M6 keep-outs, against the memory tile's own pins and obstructions.
Its second run routed to 0 violations.

Sign-off
--------

``signoff run signoff/quad.toml --record`` on the build, with ``signoff/pending`` as it stood before this run:

- ``slack`` passes in both modes at every corner, the scan inputs' shift hold among them; the check failed only on the pending row for that hold, which is now removed
- ``routing`` passes with 0 violations, and failed only on its pending row, now removed
- ``ir``: VSS passes; VDD reads 4.96% at the memory tile's single node, the ``tool:`` row
- ``electrical``: 134 pins over 250 ps at SS, 121 at TT and 115 at FF, worst ``u_memory/tile1_req_wdata[24]`` at 0.838 ns
- ``clocks``, ``crossings``, ``equiv``, ``lvs``, ``drc`` (on 211 of the die's 1,053 windows, as the command samples them at a top), ``gatesim``, ``bench``, ``coverage``, ``mutants``, ``power``, ``sdc`` and the structural checks pass
- ``levels`` read the memory tile's last report in the build folder, that of route 6's ``make signoff`` run, which had failed only ``record`` (its recorded run was written to another folder); the compute tile's report, route 7's, passes. The memory tile's sign-off was then run again into the build folder (SIGNOFF PASS, 28 checks, ``record`` passing), and ``signoff run signoff/quad.toml --only levels`` passed both partitions, failing only on the ``quad:levels`` row, which is now removed

The verdict was SIGNOFF FAIL with 23 checks passed, ``routing`` and ``slack`` failed on their stale rows, and ``ir``, ``electrical`` and ``levels`` open.
Its figures are recorded in ``runs/signoff.csv`` (setup +14.1 ps, hold +8.5 ps, wire length 401,095 um against quad route 2's 442,121 um).

The ECO quad (``make eco-quad``: the base quad's database with the ECO tile's views and GDS) gave the same results in ``signoff run signoff/quad_eco.toml --record``: ``slack``, ``routing``, ``clocks``, ``equiv``, ``lvs``, ``drc``, ``gatesim`` and ``bench`` pass, ``electrical`` and ``ir`` fail on the same pins and the same node, and ``levels`` as in the base.
Its ``frozen`` check stopped with an error, ``frozen.start is the final layout itself``: the ECO quad's database is by construction a copy of the base quad's, which the command does not accept as a frozen comparison.
The verdict was SIGNOFF FAIL with 25 checks passed.

Own checks on quad route 5: scan shift passes on the placed quad and on the final netlists (44 chains), SLVT share 0%, pin order passes, flat timing passes at the fast corner and in the shift mode and misses at func slow by 16.0 ps (TNS -73.7 ps, ``east_peer_up`` into tile 3's input queue), and the port-register check reads -35.9 to +16.9 ps (slow) and -19.5 to +13.9 ps (fast) against 15 ps.

The layout picture of the routed quad, ``quad_route.png``, was quad route 5's until quad route 6 replaced it.
