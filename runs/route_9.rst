Route 9: partition views at one in-context slew, and a clock balance trial
==========================================================================

Route 8's flat timing missed by 5.0 ps at two partition inputs where the quad's run on the views passed.
``write_timing_model`` writes each check arc as a single value, timed at the input slew of the partition's constraints, which the views had set to nothing.
Route 9 wrote the views at the slow corner's 95th percentile of the slew at the partitions' input buffers in route 8's flat timing (75 ps slow, 50 ps typical, 40 ps fast, commit ``ede34bb``) and rebuilt the quad from its placement on them (``make -k NUM_CORES=10 gds-quad``).
The partitions were not touched.

At 48 ps the memory tile's ``m_axis_tready`` arcs moved as expected::

  view          setup (slow)    hold (slow)     setup (fast)   hold (fast)
  0 ps slew     108.1 / 119.7   144.3 / 136.5   40.3 / 48.8    101.3 / 93.3
  48 ps slew    117.5 / 131.8   152.8 / 144.9   44.9 / 56.9    105.4 / 97.4

The hold arcs grow with the slew as well, so a higher figure is pessimistic for both checks.

Quad
----

.. list-table::
   :header-rows: 1

   * - Stage (flow's own reports)
     - Route 8
     - Route 9
   * - placement: setup
     - +92.6 ps
     - -20.5 ps (the core reset's fanout to ``u_bridge``)
   * - clock tree: setup, hold (fast)
     - +4.0 ps, +8.3 ps
     - -34.7 ps, +5.3 ps
   * - global route: setup, nets with overflow
     - -374.6 ps, 1,074
     - -375.2 ps, 1,392
   * - detailed route
     - 24.7 min on 10 threads
     - 47.3 min on 10 threads beside a 5-thread trial, 1 violation, cleared by the fix stage
   * - LVT repair: before, after
     - 
     - -101.6 ps, -38.7 ps
   * - hold-buffer trim
     - 9 buffers removed
     - 3 buffers removed, 4 cells resized; -3.4 ps left at ``m_axis_tready``
   * - final: setup, hold (fast)
     - +8.6 ps, +11.4 ps
     - -5.6 ps, +11.5 ps

``signoff run signoff/quad.toml --only timing`` (no sign-off, drc left for the chosen database)::

  FAIL  slack        29 of 30 items passed, 26 s
          fail setup/func/SS: -0.005634 ns (at least 0), m_axis_tready to u_memory/m_axis_tready; 1 of 3027 endpoints miss
  OPEN  electrical   13 of 19 items passed
          fail slew/func/SS: 141 pins over; worst u_tile1/mem_rsp_data[29] 0.77 ns (at most 0.25)

Flat timing passed in every mode and corner for the first time: func slow setup +6.5 ps (``m_axis_tready`` into the stream reader), func fast hold +1.1 ps (``east_peer_up`` into tile 3's router).
The own port-register check read the top's ``core_clk`` port registers at -30.3 to +32.8 ps from the level mean at the slow corner.

Diagnosis
---------

The views now erred the other way.
The quad read ``m_axis_tready`` 5.6 ps short where flat timing found 6.5 ps to spare, because the trim had sized its driver up and the pin sees 32 ps, not 75.
The first figures were also taken in the wrong place: the slew at each partition's input buffer, behind the partition's own port wiring, rather than at the partition pin.
Taken at the pins of route 9's flat timing, the slews split cleanly by interface (slow corner, 95th percentile): links 38.5 ps, stream 28.3 ps, configuration 188.4 ps, memory bus 331.0 ps.
A single figure is pessimistic for the links and the stream, which hold the critical inputs, and optimistic for the long buses.

Fix: each interface's inputs take their own 95th percentile, the memory bus held to the specification's 250 ps (commit ``b59ed57``, plan, Partition timing views).

Clock balance trial
-------------------

Beside route 9, a copy rebuilt the quad from route 9's placement with the clock balance estimating clock wires at the trunk's extracted figures.
Route 8's routed trunk (16 nets, 1,293 um, most of it on M4) extracts at 0.116 fF and 19.3 ohm a micron, against the M5 estimate's 0.172 fF, so at the clock stage the trunk's far end read 586 ps and after extraction 526 ps.
The east taps, padded less because their trunk looked late, arrived up to 84 ps before the west taps' registers, which carry about 650 ps of delay buffers that the estimate reads correctly.
A first attempt restored the M5 estimate after the balance, and the repairs after the tree then read the top's registers 75 ps later than the partitions' pins (-43.9 ps at ``m_axis_tready``), so it was stopped at detailed route and the calibrated estimate kept for the rest of the stage.

.. list-table::
   :header-rows: 1

   * - Top's ``core_clk`` port registers from the level mean
     - Slow
     - Fast
   * - route 8 (M5 estimate)
     - -38.8 to +31.0 ps
     - -20.5 to +11.7 ps
   * - route 9 (M5 estimate)
     - -30.3 to +32.8 ps
     - 
   * - trial (trunk's figures), after detailed route
     - -23.6 to +14.9 ps
     - 
   * - trial, final
     - -22.9 to +13.8 ps
     - -30.6 to +19.6 ps

The spread at the slow corner fell from 63 to 37 ps, but the fast corner's grew, since the west taps now carry longer buffer chains, which speed up at the fast corner more than the east taps' wire.
The clock stage's own report improved (-22.0 ps setup and +17.3 ps fast hold against -34.7 and +5.3 ps), and the trial's final setup was -15.8 ps at ``m_axis_tready`` on the 75 ps views (flat timing -3.6 ps there).
The change was kept (commit ``cb650c1``) and built into route 10 with the new views.
It leaves the partitions' own trees alone: their clock stage ran again and wrote byte-identical databases, so no later partition stage ran.
