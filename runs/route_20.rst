Route 20: slew judged on the routed wires
=========================================

Route 20 takes route 19's routed quad at its hold-buffer trim and adds one stage, the routed slew repair (``5_5_slew``, plan, Routed slew repair), at commit ``047decb``.
The partitions are route 17's, the quad's constraints route 19's.
The stage ran on 12 threads (``make slew-quad NUM_CORES=12``), the final stage and the GDS on 12 threads as well, and both sign-off runs on 6 jobs each beside each other.

Cause
-----

Route 19's quad ended with 23 pins over the 250 ps limit at SS.
Its post-route fix found 91 slew violators on the extraction and added 67 buffers, timed on Steiner estimates, which showed 24 left. The extraction after its route showed 27, a second pass added 2 buffers and left 25, and the third pass changed nothing, because the estimates saw no violation.
Two nets were new, and both were routed far from their estimates::

  net5039 (wire5040/Y to place4452/A)  124 um between the pins, 443 um of wire:
    M6 east along the south strip 77 um, M3 up channel 0 for 119 um (4.3 kOhm),
    M6 west along the north strip 165 um, M2 and M3 down the west strip 82 um
    Wire capacitance 68.3 fF, 9.7 kOhm, 850 ps at place4452/A
  net5714 (wire5715/Y to 13 SE pins of u_north_monitor2)  south strip to north strip past tile 2,
    round through the channel east of it, 30.8 fF and 6.8 kOhm, 410 to 422 ps at the SE pins

The first is a configuration read-back net from ``u_cfg_stage1`` to the bridge, the second the scan enable of tile 2's north link monitor.
The other nine pins were eight request hops into the memory tile's east edge and the request credit into tile 1 (250.002 ps), all on memory bus lanes.

A repair on the routed parasitics with OpenROAD's own command failed.
With the detailed-routing parasitics source, ``repair_design`` stopped at once::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place3775/Y' and net 'net3774'
  at grid (4845, 17955): found route to 1 pins, expected 32

Fix
---

The new stage reads the extraction of the trimmed database at the slow and fast corners and takes every pin over its limit.
It walks the routed wire of the pin's net from the driver, weighs each segment by its layer's sheet resistance over its width, and inserts a BUFx12f where half of the path's resistance lies behind it, or at the placeable point nearest to that in resistance.
Lanes keep their nets, so a lane's driver is sized up within its family instead, timed on the extraction, and kept only if the pin comes within its limit, no other pin goes over, and neither the worst setup nor the worst hold slack falls.
The new and resized cells are legalized with every other cell locked, only the changed nets are routed again, and the stage extracts again and repeats while a pin is over and something can still be done.

From the stage's report::

  before the repair, slow setup wns -12.6 ps, fast hold wns 4.7 ps, slew violators 23
  net5039: buffer at (173.0, 117.1) um, 0.95 of 10.25 kOhm from wire5040/Y, before 1 of 1 loads
  net5714: buffer at (649.8, 69.3) um, 0.87 of 6.72 kOhm from wire5715/Y, before 13 of 13 loads
  memory_repeater_253_out: memory_repeater_253 BUFx12f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L, setup -12.6 -> -12.6 ps, hold 4.7 -> 4.7 ps
  memory_repeater_11_out: memory_repeater_11 BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L, setup -12.6 -> -12.6 ps, hold 4.7 -> 4.7 ps
  nets routed again 6
  routing violations 0
  pass 1, routed and extracted, slow setup wns -12.6 ps, fast hold wns 4.7 ps, slew violators 7
  pass 2: no net can take a buffer or a larger driver

The kOhm figure is the resistance at the start of the wire segment that holds the buffer, and both buffers sit in a channel at about half of their path's resistance.
The stage took 21.4 minutes, most of it in the detailed router, whose first iteration over the quad left 192 violations and its third none.
The other seven lanes have no larger driver that brings their pins within the limit.

Result
------

Sign-off of the quad and of the ECO quad, with single pins' slews read on the sign-off's SS extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 19
     - Route 20
   * - pins over 250 ps at SS, TT, FF
     - 23, 21, 20
     - 7, 7, 6, all request hops into the memory tile's east edge
   * - ``place4452/A``
     - 850 ps
     - 176 ps (``slew_buffer_8744/A`` 197 ps)
   * - SE pins of ``u_north_monitor2``
     - 410 to 422 ps
     - 193 ps at the worst (``slew_buffer_8745/A`` 96 ps)
   * - ``u_tile1/mem_req_credit``, ``u_memory/tile2_req_wdata[48]``
     - 250.0 ps, 258 ps
     - 175 ps, 80 ps
   * - worst pin
     - ``place4452/A`` 850 ps
     - ``u_memory/tile1_req_wdata[8]`` 591 ps, as in route 19
   * - setup (sign-off, SS)
     - -12.429 ps at ``m_axis_tready``, 2 endpoints
     - -12.424 ps at ``m_axis_tready``, 2 endpoints
   * - hold (sign-off), func and shift
     - +4.7 ps, +5.7 ps
     - +4.7 ps, +5.7 ps (ECO quad the same)
   * - quad's own grid (``make ir-map-quad``)
     - not run (route 16: VDD 0.84%, VSS 0.98%)
     - VDD 6.82 mV (1.08%) and VSS 5.22 mV (0.83%) at 133 mW, both in the channel between tiles 1 and 2 (``route_20_quad_ir_vdd.png``, ``route_20_quad_ir_vss.png``)
   * - sign-off
     - SIGNOFF FAIL as run (``levels`` without the partitions' runs)
     - SIGNOFF OPEN: 26 checks pass, ``drc``, ``lvs`` and ``levels`` among them; ``slack``, ``electrical`` (the seven request hops), ``ir`` (the ``tool:`` row) and ``record`` open
   * - ECO quad sign-off
     - not built
     - SIGNOFF OPEN: 27 checks pass, ``frozen``, ``drc``, ``lvs`` and ``levels`` among them; the base quad's four open checks

The routed quad's picture is ``route_19_quad_final.png``: ``make final-picture-quad`` on route 20's database gives the same image, since two buffers and two larger repeaters do not show at that scale.

Every north and south port stays met (worst +5.4 ps at ``south_rx_valid[0]``), and the ECO quad times as the base quad (setup -12.424 ps at ``m_axis_tready`` and -1.3 ps at ``east_peer_up``).
The two sized lanes were routed again with their drivers and fell much further than the larger driver alone explains (258 to 80 ps), so their routes changed, and the other request hops may also be a matter of their routes rather than their drivers.
That is not tried here.

What failed or went unchecked
-----------------------------

- The seven request hops into the memory tile's east edge stay over the limit (``quad:electrical:slew``), the worst at 591 ps.
- The quad's setup misses at ``m_axis_tready`` and ``east_peer_up`` are route 19's and are untouched (``quad:slack``); the IR tool row and ``record`` stay open.
- The compute tile's post-route fix keeps its Steiner-estimate slew repair without the new stage, since the compute tile signs off its slew and a change of its stages would rebuild every level.
- The quads' own checks: scan shift passes in the final netlist, all 44 chains with the base tile and with the ECO tile (the placed database is route 19's, where they shift too); SLVT share 0% and pin order pass; port registers -24.4 to +23.2 ps (SS) and -31.5 to +17.1 ps (FF) against 15 ps; flat timing, with either tile, passes in shift and misses in func as route 19 does (fast hold -10.4 ps at ``north_tx_tag[1]``, slow setup -6.6 ps at ``m_axis_tready``). The ECO tile's scan shift and four-state reset check pass.
- The stage's re-extraction is the post-route fix's, written a second time (``duplicates``), because moving it into the shared routing procedure would change the inputs of every level's post-route stages and rebuild them.
