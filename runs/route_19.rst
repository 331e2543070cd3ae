Route 19: more of the hop for the receiving side of valid, tag and credit
=========================================================================

Route 19 rebuilt the quad from its power grid stage at commit ``b42678b``, on route 17's partitions.
It changes the quad's constraints alone: valid, tag and credit of the north and south links take 43% on their inputs and 64% on their outputs, where route 17 had 45% and 62%.

Cause
-----

Route 17's quad missed setup at the receiving side of the hop, on ``north_rx_valid[2]`` into tile 2 (-9.1 ps at sign-off) and ``south_rx_valid[0]`` into tile 0 (-5.2 ps).
These paths keep hold buffers between the quad's pin and the tile's, since the compute tile's view asks up to 90 ps of hold at its valid pins at the fast corner, and the hold-buffer trim stopped on each where the next removal would leave less than its 11 ps hold margin.
The sending side of the same pairs kept 20 ps or more of setup after its own trim (``north_tx_valid[0]`` +39.6 ps, ``north_link_up[2]`` +42.6 ps), so 2% of the period (20.3 ps) moves from the sending to the receiving side.
Each pair still adds up to the period less the 100 ps of inter-quad skew and one setup uncertainty, and the inputs stay above the specification's 40% (Integration notes, Abutment).
The words keep 62% and 45%, and ``link_up`` and ``peer_up`` 66% and 41%.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route 17
     - Route 19
   * - tree stage: every register aimed at, hold buffers
     - 744.5 ps, 40
     - 744.6 ps, 26
   * - global route: setup (SS), hold (FF), wire overflow
     - -96.1 ps, -7.3 ps, 69
     - -126.4 ps at a configuration read-back register, -5.9 ps, 75
   * - detailed route
     - 109.6 min, 1 violation left
     - 63.2 min on 10 threads beside other runs, 1 violation left (M2 spacing), cleared by the post-route fix
   * - LVT repair
     - -28.0 ps at ``east_peer_up``
     - -51.9 ps at ``east_peer_up``
   * - hold-buffer trim
     - 42 buffers off, 34 resized, -9.5 ps
     - 32 buffers off, 16 resized, -8.7 ps
   * - final (flow): setup, hold
     - -9.6 ps, TNS -32.4 ps; +6.3 ps (func), +8.1 ps (shift)
     - -12.6 ps at ``m_axis_tready``, TNS -13.9 ps; +4.7 ps (func), +9.1 ps (shift)
   * - worst north or south input, final (flow)
     - -9.6 ps at ``north_rx_valid[2]``
     - +5.3 ps at ``south_rx_valid[0]``
   * - sign-off
     - SIGNOFF OPEN, -9.132 ps at ``north_rx_valid[2]``
     - SIGNOFF FAIL as run (26 checks pass; see below), -12.429 ps at ``m_axis_tready``, 2 of 3,027 endpoints; hold +4.7 ps (func), +5.7 ps (shift)

Every north and south port of the quad now meets its budget, with the trim's hold margin kept.
Two input ports with the specification's own budgets miss, ``m_axis_tready`` into the memory tile (50%) and ``east_peer_up`` into tile 3 (45%)::

  Startpoint: m_axis_tready (input port clocked by core_clk)
  Endpoint: u_memory (rising edge-triggered flip-flop clocked by core_clk)
                        789.7  789.7   clock network delay (propagated)
                        508.6 1298.3 v input external delay
       1    3.0   18.7    8.3 1306.5 v m_axis_tready (in)
       1   10.5   16.2   24.9 1331.4 v input40/Y (BUFx12f_ASAP7_75t_L)
                        490.5 1507.7   clock network delay (propagated)
                       -156.5 1321.1   library setup time
                               -12.6   slack (VIOLATED)

No hold buffer is left on it.
The memory tile's pin sees the clock at 490.5 ps (early, SS), so with its 204.6 ps insertion its registers are clocked about 30 ps before the reference register's 752 ps (both without derates), and the derates on the two clock paths cost another 63 ps; route 16's quad met this port with 2.2 ps to spare.
Route 17's quad missed it by 8.7 ps at sign-off.

The routed quad is ``route_19_quad_final.png`` (``make final-picture-quad``).

What failed or went unchecked
-----------------------------

- The quad does not close: ``m_axis_tready`` and ``east_peer_up`` miss setup (``quad:slack``), and the IR tool row and ``record`` stay open.
- Slew is worse than route 17's: 23 pins over at SS, the worst ``place4452/A`` at 850 ps, the buffer that drives the scan enable of tile 2's north link monitor, then request hops into the memory tile. The post-route fix left 24 slew violators, which its repair on Steiner estimates does not see.
- The full sign-off run had no partition sign-off runs beside it in its build folder, so ``levels`` failed, and the run drew no partition power: ``power`` read 3.9 mW and ``ir`` 0.45%, which passed. With route 17's partition runs copied in (the same partitions), a run of ``levels`` alone passes and a run of ``power`` and ``ir`` alone reads 124.28 mW and 4.95% at the memory tile's single node, as in route 17 (the ``tool:`` row); those are the figures we keep.
- The compute tile's constraints keep their comment on the quad's 62%, which now holds for the words alone, since an edit there would rebuild the tile.
- No ECO quad was built on route 19, and ``make ir-map-quad`` was not run on it.
- The quad's own checks: scan shift passes in the placed database and the final netlist (44 chains of 195 to 863 flops); SLVT share 0% and pin order pass; port registers -24.4 to +23.2 ps (SS) and -31.5 to +17.1 ps (FF) against 15 ps; flat timing passes in shift and misses in func, hold -10.4 ps at FF from tile 0's ``tx_tag[1]`` register to ``north_tx_tag[1]`` (the -100 ps minimum output delay read flat, which sign-off on the views passes) and setup -6.6 ps at SS at ``m_axis_tready``.
