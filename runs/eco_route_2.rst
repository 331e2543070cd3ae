ECO route 2: ECOs A and B on route 7's compute tile
===================================================

The physical ECO ran again on route 7's final database (``make eco-compute_tile`` on four threads, with the base database and scan chain file of route 7).
The netlist patches are unchanged from ECO route 1.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - ECO A, ECO B
     - 4 and 4 instances added, none removed or moved
   * - route
     - 21 nets routed again, 0 violations in one session, 31.8 minutes (59 minutes in ECO route 1)
   * - before the LVT repair (slow)
     - setup -49.5 ps (TNS -2,231.9 ps), hold +14.6 ps
   * - final
     - setup +0.1 ps, hold +14.6 ps (slow) and +4.2 ps (fast); shift hold +14.6 and +4.2 ps

``signoff run signoff/compute_tile_eco.toml --record`` gave **SIGNOFF PASS** with 28 checks passed, among them ``frozen`` (pins, pin order, outline, and the clock tree with the new flop excepted), ``equiv`` against the patched netlist, ``gatesim`` and ``bench`` with the ECOs' directed tests, and ``goals`` (8 cells added, 0 moved, against 300 each).
Setup +0.169 ps and hold +4.18 ps, and its figures are now in ``runs/signoff.csv`` as ``compute_tile-eco``.
The own checks on the ECO files: the four-state reset check passes on the patched RTL, scan shift passes on the ECO tile's final netlist (8 chains of 863 to 864 flops) and through quad route 5 with it (44 chains of 195 to 864 flops), and flat timing of quad route 5 with the ECO tile reads as with the base tile: func slow -16.0 ps (TNS -74.2 ps), func fast and shift at both corners pass.
The flat runs were started by hand with the make target's settings, since ``make eco-flat-timing`` started by hand with ``-o`` on the ECO files passes no ``-o`` to the make that it starts, which began the physical ECO again and was stopped before it wrote anything but the chain file (scan shift passed on that file again).
