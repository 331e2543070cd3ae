Route 18: a shorter clock trunk in the quad
============================================

Route 18 is the third attempt at the hop into the neighbor quad.
It rebuilt route 17's quad from its tree stage with the trunk buffers 100 um apart instead of 50 um (``make TRUNK_STEP=100`` at commit ``0eb82b4``, on route 17's partitions), and was stopped after detailed routing because the extracted layout was worse than route 17's.

Cause
-----

The port budgets take their launch (inputs) or capture (outputs) clock from the register nearest the quad's mean arrival, and these paths get no clock reconvergence credit, so the 5% derates apply to the whole of both clock paths.
In route 17's routed quad the path from ``south_rx_valid[3]`` into tile 3 takes the reference register's clock at 786.8 ps (late, SS) and tile 3's pin at 497.8 ps (early), which costs about 63 ps of setup at SS, and the same derates cost hold at FF.
Every register of the quad is brought to the arrival of the latest, tile 3's, and the trunk is most of that arrival: 16 ``BUFx12f`` 50 um apart, about 33 ps a stage, 460 ps to tile 3's tap.
Half as many stages should take about 100 ps off every arrival and give back about 10 ps of setup and 5 ps of hold on each port path.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route 17 (trunk step 50 um)
     - Route 18 (trunk step 100 um)
   * - tree stage: every register aimed at
     - 744.5 ps
     - 640.1 ps
   * - tree stage: hold buffers inserted
     - 40
     - 117
   * - global route: setup (SS), hold (FF)
     - -96.1 ps, -7.3 ps
     - -170.2 ps at ``east_peer_up``, -21.2 ps at ``south_tx_valid[0]``
   * - detailed route
     - 109.6 min, 1 violation
     - 37.0 min, 0 violations
   * - extracted, ``south_rx_valid[3]`` into tile 3: setup (SS), hold (FF)
     - -65.7 ps, +31.6 ps
     - -153.1 ps, +64.5 ps
   * - the same path: reference register (late, SS), tile 3's pin (early, SS)
     - 786.8 ps, 497.8 ps
     - 699.7 ps, 437.4 ps

The extracted figures come from an OpenSTA session of each routed database with its SPEF, both corners loaded and the constraints read after the parasitics, as the flow's stages read them.
The arrivals fell by about 87 ps, so the derates on that path cost about 7 ps less.
The tree stage's hold repair, timed on placement estimates of the new trunk, put eight hold buffers on each tile 3 input where route 17 has four, and a ``BUFx2`` there adds about 11 ps at FF for 28 ps at SS.
The later stages can only trade hold for setup on these paths, by taking hold buffers off or resizing them, so we compared each input as its setup slack plus 1.7 times its hold slack.
Tile 3's four valid and ``peer_up`` inputs read -43.4 to -36.7 ps that way, against -12.0 to -5.7 ps in route 17, and the run was stopped before the post-route fix.

What failed or went unchecked
-----------------------------

- Route 18 has no final timing and no sign-off, and its databases are not kept.
- The hold repair's overshoot on the new trunk was not traced to its cause; a trunk change is not tried again.
