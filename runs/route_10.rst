Route 10: views at each interface's slew, clock balance on the trunk's figures
=============================================================================

Route 10 takes both changes that route 9 ended with (``runs/route_9.rst``), at commit ``cb650c1``: partition views timed at each interface's in-context slew, and the quad's clock balance on the trunk's extracted wire figures.
On the clone of routes 8 and 9:

- ``make cts-compute_tile cts-memory_tile``: the partitions' clock stage ran again, since its scripts changed, and wrote databases identical to route 8's byte for byte, so no later partition stage ran
- ``make views-compute_tile views-memory_tile``, then ``make -k NUM_CORES=10 gds-quad`` from the quad's placement
- ``make eco-compute_tile`` (the ECO tile's views alone) and ``make eco-quad``
- ``signoff run`` of ``quad`` and ``quad_eco`` with ``--record``, and the own checks by their make targets

Quad
----

.. list-table::
   :header-rows: 1

   * - Stage (flow's own reports)
     - Route 8
     - Route 9
     - Route 10
   * - clock tree: setup, hold (fast)
     - +4.0 ps, +8.3 ps
     - -34.7 ps, +5.3 ps
     - +3.3 ps, +13.2 ps
   * - global route: nets with overflow
     - 1,074
     - 1,392
     - 1,195
   * - detailed route
     - 24.7 min
     - 47.3 min, 1 violation
     - 32.7 min, 0 violations
   * - post-route fix (shift mode)
     - 83 added, 6 resized
     - 70 added, 7 resized
     - 97 added, 5 resized, 158 slew violators left
   * - LVT repair: before, after
     -
     - -101.6 ps, -38.7 ps
     - -19.2 ps, -7.0 ps
   * - hold-buffer trim
     - 9 removed, 1 resized
     - 3 removed, 4 resized
     - 2 removed, 4 resized
   * - final: setup, hold (fast)
     - +8.6 ps, +11.4 ps
     - -5.6 ps, +11.5 ps
     - +5.0 ps, +11.6 ps

The trim's report::

  slow  setup wns -7.0 ps tns -11.8 ps  hold wns 37.5 ps tns 0.0 ps
  4 endpoints below the setup margin
  bypass hold6431: u_tile3/east_rx_valid setup 4.7 -> 32.3 ps, worst hold it reaches 12.4 ps
  bypass hold6868: u_tile3/south_peer_up setup 6.4 -> 30.1 ps, worst hold it reaches 11.6 ps
  resize input40 BUFx2_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L: u_memory/m_axis_tready setup -7.0 -> 6.4 ps
  ...
  slow  setup wns 4.4 ps tns 0.0 ps  hold wns 28.3 ps tns 0.0 ps

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Route 8
     - Route 10
   * - quad sign-off ``slack``
     - pass, setup +3.7 ps, hold +8.8 ps
     - pass, setup +5.3 ps, hold +5.9 ps (ECO quad the same)
   * - quad sign-off ``electrical``
     - slew 162 pins at SS
     - slew 147 pins at SS (118 TT, 115 FF), worst ``memory_repeater_829/A`` 0.666 ns
   * - quad sign-off ``ir``
     - ``tool:`` row, VDD 4.96%
     - ``tool:`` row, VDD 4.96% at ``u_memory`` (90, 61.752)
   * - flat timing, func slow
     - -5.0 ps
     - +8.8 ps (``m_axis_tready`` into the stream reader)
   * - flat timing, func fast hold
     - pass
     - +4.1 ps
   * - flat timing with the ECO tile
     - -5.2 ps
     - passes in both modes at both corners (func slow +8.8 ps)
   * - top's port registers (slow, fast)
     - -38.8 to +31.0 ps, -20.5 to +11.7 ps
     - -25.9 to +17.2 ps, -32.7 to +9.9 ps

For the first time the quad's run on the views and flat timing agree in sign: the quad reads its worst input, ``m_axis_tready``, with the views at 30 ps of slew where the pin sees about 32 ps, and flat timing passes every mode and corner.
The interfaces whose pins lie above their figure are the long memory and configuration wires, which keep 55 ps or more of setup slack in the quad.

The port-register check still fails at the quad.
The slow corner's spread fell from 70 to 43 ps, but the fast corner's grew from 32 to 43 ps, because the balance now pads the west taps with longer buffer chains, and buffers speed up at the fast corner more than the east taps' wire does.
A balance that closes both corners needs the chains and the trunk to scale alike: the next attempt is to balance at both corners, with the east taps padded by wire-heavy branches rather than buffers.

Both sign-off runs were recorded with ``--record``:

- base quad: **SIGNOFF OPEN**, 26 checks passed (``slack``, ``drc``, ``lvs``, ``routing``, ``gatesim``, ``mutants``, ``levels`` and ``equiv`` among them), ``electrical`` and ``ir`` open
- ECO quad: **SIGNOFF OPEN**, 27 checks passed, ``frozen`` among them (7 of 7 items), setup +5.3 ps, the same two rows open

The own checks that also passed: scan shift through the quad (44 chains of 195 to 864 flops), the ECO revision's checks (reset check, scan shift, flat timing), and ``make handoff`` for both revisions, whose quad Liberty takes the derates on 1,860 arcs, by at most 47.2 ps at the slow corner (54.1 ps in route 8).

Not run here: the partitions' sign-off and own checks, whose databases are route 8's (the clock stage wrote them again identically).
