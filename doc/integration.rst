Integration notes
=================

The quad is a strip of 807.1 x 124.5 um that abuts identical quads on its north and south edges.
Sixteen quads stack in one column, with the memory tile and the control pins at the west end.

Abutment
--------

North and south link pins are mirror pairs.
Each ``north_tx_*`` bit lies at the x of the matching ``south_rx_*`` bit, each ``north_rx_*`` bit at the x of the matching ``south_tx_*`` bit, and the same holds for credits and ``link_up`` and ``peer_up``.
Two quads placed one above the other therefore connect without routing.
The hop from one quad's output register to the neighbor's input queue is one cycle.
The chip's clock must reach two abutting quads within 100 ps of each other, measured between their mean arrivals at the port registers.
Each output and the neighbor's input that it drives share one period less that skew and the 30 ps of setup uncertainty, so their delays add up to at least 1,087.2 ps.
For hold their minimum delays add up to at most -92 ps, the skew's negative plus the hold uncertainty of each quad's sign-off.

.. list-table::
   :header-rows: 1

   * - Output and the input it drives
     - Output delay (sending side)
     - Input delay (receiving side)
     - Minimum delays (out, in)
   * - ``tx_data`` to ``rx_data``
     - 630.7 ps (62%), leaving 356.5 ps to the sender
     - 457.7 ps (45%), leaving 529.5 ps to the receiver
     - -60 ps, -40 ps
   * - ``tx_valid``, ``tx_tag`` to ``rx_valid``, ``rx_tag``; ``rx_credit`` to ``tx_credit``
     - 651.0 ps (64%), leaving 336.2 ps to the sender
     - 437.4 ps (43%), leaving 549.8 ps to the receiver
     - -100 ps, 0
   * - ``link_up`` to ``peer_up``
     - 671.4 ps (66%), leaving 315.8 ps to the sender
     - 417.1 ps (41%), leaving 570.1 ps to the receiver
     - -100 ps, 0

Each side's figure is the period less its delay and the 30 ps of setup uncertainty.
In every row the sending side, the skew, the uncertainty and the receiving side add up to 1,016.0 ps of the 1,017.2 ps period.
Valid, tag and credit give the receiver 20 ps more than the words do, because their receiving paths keep hold buffers in front of the tile's pins.
At the fast corner each quad's sign-off holds a side to at least its minimum delay's negative plus its own 8 ps of hold uncertainty, so the two sides of every pair add up to at least 116 ps against the 108 ps of the skew and one hold uncertainty.
The receiving registers of valid, tag, credit and ``peer_up`` include some right behind the tile's pins as well as deep ones, so these inputs keep a minimum delay of zero and their sending side, which starts at a register in the tile or in the link monitor, takes the hold share.
Without hold buffers the shortest paths on the two sides of a link add up to about 110 ps at the fast corner, against the 116 ps that these minimum delays ask, so the data inputs and the other outputs take a few buffers.
The skew is held to 100 ps because a larger one would put tens of picoseconds of buffers on the receiving paths with the least setup room (``rx_tag``, ``rx_valid``).

The east link of tile 3 leaves at the east edge with a 45% budget.
The west link of tile 0 is held down inside the quad.

Pin order
---------

Every level's pins are written from its final database in order along each edge, north and south edges from west to east and east and west edges from south to north, with the layer and the centre of each pin.
For the quad we also write the north and south orders as the neighbors meet them: at each of our north pins, the south pin of the quad above that lies at the same x, and at each of our south pins, the north pin of the quad below.
``make handoff`` puts these files beside the other hand-off views, and ``make pin-order-<level>`` checks a level on its own.

The check fails on any pin that breaks one of these rules and names the pin:

- every signal pin is on its stated edge, on a layer that runs across that edge (vertical at the north and south edges, horizontal at the east and west edges), and no two pins share a place
- at the compute tile and at the quad, each north link pin lies at the x and on the layer of its south partner, so bit i of ``north_tx_*`` meets bit i of ``south_rx_*``, bit i of ``north_rx_*`` meets bit i of ``south_tx_*``, ``north_tx_credit`` meets ``south_rx_credit``, ``north_link_up`` meets ``south_peer_up`` and the reverse
- in the compute tile the east and west link pins pair in the same way at the same y
- inside the quad the east link pins of tile k lie at the y of their partners among the west link pins of tile k + 1

The figures below are from the base revision's final databases of route 8.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Layer
     - Span along the edge
     - Contents
   * - compute tile
     - west
     - 312
     - M4
     - y 38.1 to 113.1 um
     - memory port (143), configuration (76), west link (74), scan (17), ``core_clk`` and ``core_rst_n``
   * - compute tile
     - east
     - 74
     - M4
     - y 53.7 to 60.7 um
     - east link, between data SRAMs A and B
   * - compute tile
     - north, south
     - 74 each
     - M3
     - x 78.5 to 124.0 um
     - north and south links, in mirror pairs
   * - memory tile
     - west
     - 357
     - M4
     - y 10.6 to 113.1 um
     - stream in and out (262), configuration (76), scan (17), ``core_clk`` and ``core_rst_n``
   * - memory tile
     - east
     - 572
     - M4
     - y 29.4 to 113.1 um
     - tile ports 0 to 3 (143 each)
   * - quad
     - west
     - 469
     - M4
     - y 7.8 to 118.1 um
     - stream in and out (262), AXI4-Lite (114), scan (89, of which the tiles' 64 stand between the upper stream input pins), clock, resets and ``cfg_phase``
   * - quad
     - east
     - 74
     - M4
     - y 58.7 to 65.7 um
     - east link of tile 3
   * - quad
     - north, south
     - 296 each
     - M3
     - x 258.3 to 774.3 um
     - links of tiles 0 to 3 (74 each), in mirror pairs

The memory tile has no pins on its north and south edges.
In the quad, 222 east link pins of tiles 0 to 2 face their partners in the next tile.

Power
-----

The quad's top straps are on M7, running north to south.
We assume a chip M8 grid running east to west at a 31.1 um pitch (a quarter of the quad's height) that feeds the quad at each crossing with our M7 straps.
The M7 straps are 0.544 um wide at a 27.8 um pitch, with each VSS strap half a pitch from its VDD strap, and they are the quad's supply pins.
The top's grid is sized for the partitions' measured power, 18.2 mW for each compute tile and 47.4 mW for the memory tile at the typical corner, with a margin of two.
The quad's static drop is held to 2.0% of the supply in the top and 1.0% in each partition, which adds up to the specification's 3%.
The drop in the chip's own grid, from the bumps down to M8, is not part of that budget and must be added by the chip team.

Clocks
------

``core_clk`` enters at the west edge.
Inside the quad it runs east on a trunk in the south strip, and every register of the quad, the top's and the partitions', is brought to one arrival at the slow corner (about 730 ps after the pin at the slow corner in route 10, 760 ps in route 8).
Each partition's own tree gives this mean arrival at its registers after its clock pin, as written with its timing views of route 8:

.. list-table::
   :header-rows: 1

   * - Partition
     - Slow
     - Typical
     - Fast
   * - compute tile
     - 226.2 ps
     - 172.8 ps
     - 142.4 ps
   * - memory tile
     - 230.6 ps
     - 178.1 ps
     - 148.1 ps

The port budgets of the quad and of each partition are counted from these mean arrivals.
``cfg_clk`` is made inside the quad by dividing ``core_clk`` by two.
``cfg_phase`` is high in the ``core_clk`` cycle that ends on a ``cfg_clk`` edge, so logic outside the quad that drives the AXI4-Lite port on ``core_clk`` can align its accesses.
The AXI4-Lite port is timed against ``cfg_clk`` with a 55% budget.

Port budgets
------------

Every input and output delay of the quad is counted from the mean clock arrival at the port registers on its side (Clocks), with a minimum delay of zero except at the north and south links.
Inputs are driven by a BUFx2, and outputs to a neighbor quad carry 4 fF and all other outputs 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input and output delay
   * - north and south links
     - ``north_*``, ``south_*``
     - ``core_clk``
     - per output and input pair (Abutment), 417.1 to 671.4 ps (41 to 66%), minimum -60 or -100 ps out and -40 ps or 0 in
   * - east link
     - ``east_*``
     - ``core_clk``
     - 458 ps (45%)
   * - stream in and out
     - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - 509 ps (50%)
   * - AXI4-Lite slave
     - ``s_axil_*``
     - ``cfg_clk``
     - 1,119 ps (55% of 2,034 ps)
   * - phase and scan
     - ``cfg_phase``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 509 ps (50%)
   * - resets
     - ``core_rst_n``, ``cfg_rst_n``
     - none
     - at most 1,017.2 ps to the synchronizers, no hold check

In the functional mode the scan ports carry no data, since ``scan_en`` is held low.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and are synchronized inside the quad.
A core reset alone clears the compute tiles, the memory tile and the link control, and keeps SRAM contents, the quad registers and the clock divider.
Link enables are cleared by the core reset, so software enables the boundary links again afterwards.
A configuration reset alone clears the AXI4-Lite slave, the quad registers and the divider phase, and the core and the links keep running.
A lone reset of one quad needs no action in its neighbors: both ends of each link drop to the down state together and restart their credits when the link is up again.

Scan
----

Scan shift runs at 100 MHz on the ``core_clk`` pin with ``scan_en`` high.
There are 44 chains: bits 3:0 of ``scan_in`` and ``scan_out`` are the top's, 11:4 the memory tile's, and 19:12, 27:20, 35:28 and 43:36 those of tiles 0 to 3.
Each level's chains are written in shift order by its placement stage, one line per flop with its chain, position, instance, cell and clock net, and ``make handoff`` puts them beside the other views (``<level>_scan_chains.txt``).
A quad chain of a partition is that partition's chain at the offset above.

Hand-off views
--------------

``make handoff`` writes every level of both revisions from the final databases to ``build/handoff/<revision>/<level>``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``<level>.gds``, ``<level>.lef``
     - layout and abstract
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at the three corners, each written in a session of its own
   * - ``<level>.v``
     - final netlist
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics; the kit's extraction rules hold one RC corner, so the three files are the same extraction
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints by mode
   * - ``<level>_pin_order.csv``
     - pins in order along each edge, and for the quad also as the neighbors meet them
   * - ``<level>_scan_chains.txt``
     - scan chains in shift order

The timing views carry the constraints' derates in their setup and hold arcs, since OpenSTA's ``write_timing_model`` sets them aside.
Each input is timed again from the clock pin with and without the derates, and every check arc moves by the difference.
The quad's own views have no arcs at the AXI4-Lite ports (found on the views of quad route 6).
``cfg_clk`` is generated inside the quad at the divider's gate, and ``write_timing_model`` writes arcs only against clocks that are defined on ports.
Until that is solved, chip integration must time ``s_axil_*`` from the quad's netlist, parasitics and SDC, not from its Liberty view.

Revisions
---------

The ECO revision changes the compute tile alone, with two rules that the base revision lacks:

- a load fires only while the tile's load-return queue has at least two free entries (ECO A)
- the router keeps the last north or south credit for through traffic and refuses local injection on it (ECO B)

The ECO tile has the base tile's pins, pin order, outline and clock tree, so the quad's database, abstract, netlist, parasitics and constraints serve both revisions.
Its eight added cells include one flop, which joins an existing clock leaf and an existing scan chain, so one chain of each tile is one flop longer.
The quad's GDS and Liberty views differ between the revisions, because they take in the tile's layout and views.
