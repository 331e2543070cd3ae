Orbetello-MET plan
==================

Orbetello-MET is one strip of a radio-baseband DSP array in ASAP7.
Sixteen quads stack in one column between SerDes banks, so a quad is a strip about 6.5 times as wide as it is tall, with identical quads on its north and south edges.
A quad holds four compute tiles, one memory tile and the top logic, and runs on one core clock of 983.04 MHz (eight times the 122.88 Msps NR sample rate) at the slow corner (SS, 0.63 V, 100 C).

Tiles pass 32-bit words with a 2-bit tag over registered neighbor links under credits.
This follows the replicated tiles of the TRIPS prototype, whose tiles talk only to their neighbors over registered operand networks (The Design and Implementation of the TRIPS Prototype Chip, sections "Processor Tiles" and "NUCA L2 Cache").
The instruction set is our own: each tile runs triggered instructions, described with every port and register in the interface specification (Orbetello-MET interface).

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Cells, planned
     - Macros
     - Layers
   * - compute tile
     - ``compute_tile``
     - 4 times, one hardened block
     - 24,000 at MAC_COLUMNS = 2
     - 1 x fakeram7_128x64, 2 x fakeram_256x64
     - M1 to M5
   * - memory tile
     - ``memory_tile``
     - once
     - 18,000
     - 8 x fakeram_256x64
     - M1 to M6
   * - top
     - ``quad``
     -
     - 9,000 of its own
     - the five partitions
     - M1 to M7

``MAC_COLUMNS`` in ``quad_pkg`` (1 to 3) sizes the MAC array and is set once, after the first synthesis, to bring the quad nearest 123,000 cells as placed.
Partitions are instantiated with no parameter override.

Cell counts
~~~~~~~~~~~

The first synthesis of every level (ORFS Yosys at the slow corner, before scan, taps and repair) gave 33,739 cells for the compute tile at two MAC columns, 16,653 for the memory tile and 2,780 for the top's own logic.
With the synthesis settings that the flow now uses (``ABC_AREA = 1``, hierarchical compute tile):

.. list-table::
   :header-rows: 1

   * - MAC_COLUMNS
     - Compute tile
     - Quad (4 tiles, memory tile 15,575, top 3,001)
   * - 1
     - 31,287
     - 143,724
   * - 2
     - 36,104
     - 162,992
   * - 3
     - 41,098
     - 182,968

Each column costs about 4,900 cells per tile.
We set ``MAC_COLUMNS = 1``, the setting nearest 123,000.
The timing changes of placement 2 (registered queue heads, one-hot trigger matching, Booth multiplier) brought the compute tile to 34,198 cells, the memory tile to 13,518 and the top to 4,004, so the quad synthesizes to 154,314 cells, about 25% over the planned size.
The excess is in the compute tile's flops, about 6,200 of them against the plan's 24,000 cells in all.
The 16 instruction slots hold 1,024 bits and their decode flops beside them, the router's four input queues and four injection queues hold 48 entries of 34 bits, and the route tables of eight contexts and the 8-entry load-return queue of 64-bit words are flops too.
Each of these is part of the function that the plan asks for, so we neither pad nor cut to reach the planned count.
Placement adds about 1,500 cells per compute tile (taps and repair buffers).

Modes are ``func`` and ``shift``.
Clocks are ``core_clk`` (func), ``cfg_clk`` (func, generated) and ``scan_clk`` (shift, created on the ``core_clk`` port).

Compute tile
------------

The tile contains the trigger unit with 16 instruction slots, the context loader and its code SRAM, a 16 x 32-bit register file, a one-cycle ALU, the MAC array, two data SRAMs with their own address counters, the load/store unit with an 8-entry load-return queue, the five-port router and the configuration registers.

.. list-table:: Pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - T
     - trigger evaluation over 16 slots, priority select, predicate update, queue pop with capture of the popped word, injection entry, request credit and load-return entry taken
   * - R
     - register read with bypass, SRAM address issue, memory request formed
   * - X1
     - ALU result, ``ACCR`` result; MAC multiply
   * - X2
     - MAC product sum
   * - X3
     - MAC accumulate
   * - W
     - register write, injection into the router, data-dependent predicate write

Trigger select and the update that it causes are one cycle, so T is a loop through 16 parallel compares, a 16-way priority select and the predicate, queue and credit registers.
It is the hardest path and was designed first.
Static decode bits of each slot are kept in flops beside the slot, filled when the context loads.

The MAC engine runs beside this pipeline.
``MACB`` fires in T (cycle 0) and starts the engine in R; the first SRAM reads are in cycle 2, the beat's operands are registered in cycle 3, and the multiply, product sum and accumulate take cycles 4 to 6.
The first accumulation is therefore written at the end of cycle 6, and a burst of N beats keeps the engine busy until N + 6 cycles after it fires.
Back-to-back bursts then give ``mac_rate`` = 2N / (N + 6) for each tile, so the specification's limit of 1.9 needs bursts of at least 114 beats.

Results are written only in W, so writes land in issue order.
A register result is bypassed to R from the X2, X3 and W stage registers, and the register is pending for one cycle only, so a dependent instruction fires two cycles after its producer.
A result predicate is pending from the cycle after T until it is written in W.

The register file has a third read port, used by ``ST`` for the high data word.
A 64-bit store from two read ports would need a second instruction or a holding register, and the third port costs one 32-bit read multiplexer.

Injection queue depth
~~~~~~~~~~~~~~~~~~~~~

A local send reserves an injection entry in T (cycle 0), writes its word in W (cycle 5), and the word can enter the output register at the end of cycle 6.
The entry can be reserved again in cycle 7, so a stream of one word per cycle holds seven entries at once.
We use eight, which keeps one word per cycle through one lost arbitration to through traffic and gives power-of-two pointers.

Link credits
~~~~~~~~~~~~

A word enters the sender's output register at the end of cycle 0, is in the receiver's queue at the end of cycle 1, can leave it in cycle 2, and the receiver's credit register is set at the end of cycle 2.
The sender counts the credit at the end of cycle 3 and can load the next word at the end of cycle 4 (one credit cycle of four).
Four queue entries therefore carry one word per cycle, including over the hop into the neighbor quad.

Memory tile
-----------

Eight banks of 256 x 64 bits are interleaved on the low three address bits.
Each bank has a round-robin arbiter among six requesters: the four tile ports, the stream writer and the stream reader.
Each tile port has a 4-entry in-order buffer and four credits.

.. list-table:: Load latency without contention
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - T: the load fires and takes a request credit and a load-return entry
   * - 1
     - R: request register at the tile's west edge
   * - 2
     - the request crosses the strip into the tile port buffer
   * - 3
     - arbitration, address into the bank
   * - 4
     - bank read, crossbar, response register at the memory tile's east edge
   * - 5
     - the response crosses the strip into the load-return queue
   * - 6
     - an instruction can trigger on it

The data is usable in cycle 6, one cycle inside the specification's 7.
No register stage can be added on the far tile's bus, because a stage on the request needs one on the response too and gives 8 cycles.
The request credit returns to the tile at the end of cycle 4 and can be used in cycle 5, so a tile issues at most four requests in any five cycles.

Top
---

The top contains the AXI4-Lite slave and the quad registers on ``cfg_clk``, the configuration bridge, the clock divider, two reset synchronizers and the link control on ``core_clk``.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 1,017.2 ps
     - port ``core_clk``
   * - ``cfg_clk``
     - 2,034.4 ps
     - clock gate after the divider toggle, generated from ``core_clk``
   * - ``scan_clk``
     - 10,000 ps
     - port ``core_clk`` in shift

Uncertainty is 30 ps for setup and 8 ps for hold on every clock.
Derates are 5% early and late on cells and nets, and 10% on the SRAMs, which have a typical view only.
A partition's timing views carry the derates in their setup and hold arcs, timed again at each input, since OpenSTA's ``write_timing_model`` sets them aside. The quad derates the views' delay arcs as its own cells.

``cfg_clk`` is synchronous to ``core_clk``, so paths between them are ordinary single-cycle paths of one ``core_clk`` period at worst.
The configuration bridge turns each access into a one-cycle strobe on ``core_clk``, so an access acts once in a partition.

Clock trees
~~~~~~~~~~~

Each partition's tree is built by the flow's clock stage from LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``, with a ``BUFx12f`` root), with leaf clusters of at most 12 sinks within 25 um.
The small clusters hold the slew at the clock pins within the specification's 60 ps at the typical corner.
The tree builder estimates clock wires at M5's resistance (about 19 ohm/um) instead of the platform's 51 ohm/um average, since the tree is routed on M4 and M5.
Clock gates get subtrees of their own, which the builder balances against the free branches.

The tree builder would put the SRAMs on a macro tree of their own, balanced apart from the flops, which clocks them well before the registers that face them.
It also turns a block's insertion delay into a wire length by dividing the delay by the resistance and capacitance of a micron of wire, which gives square microns: 283 ps becomes about 50,600 um where an RC line of that delay is about 320 um long, and the quad's partitions got 42 delay buffers and were clocked 740 ps after the top's registers (quad route 1).
The flow therefore takes the SRAM and partition clock pins off the net before the tree is built.
In a partition each SRAM then gets a leaf of its own, a ``BUFx4`` beside its clock pin fed from the tree net of its branch whose arrival brings it nearest to the registers' mean.
An SRAM that shared a register leaf slowed that leaf to 143 ps of slew at the typical corner (route 2).
Port registers that lie more than 4 ps from the registers' mean move to a leaf near them whose registers lie nearer to it.

The quad's clock is a structure of its own, built before the tree builder runs.
``core_clk`` enters at the west pin and runs east on a trunk of ``BUFx12f`` buffers every 50 um in the south strip, so that wire is a small part of each stage's delay.
Taps hang on the trunk at the west strip, at each channel and at the east strip.
Each register tap gathers the top's ``core_clk`` registers on its half of the die, north or south, that lie nearer to it than to any other, and the tree builder grows a small tree below it and below ``cfg_clk``.
With one tap for both strips, the tree below it crossed a partition and its clock pins saw 144 ps of slew at the typical corner (quad route 2).
Each partition's clock pin has a tap of its own beside it, and the divider's clock gate takes the first trunk net beside the clock pin.
Once the trees are built, every register of the quad is brought to one arrival, the latest that the trunk allows: the top's registers directly, and each partition's through the mean register arrival that its timing view states (the views' ``.clock`` file, written with the Liberty views).
Delay buffers go in front of each tap and in front of ``cfg_clk``'s tree, and the chains are measured again after legalization, which had moved branches by up to 115 ps.
The balance estimates clock wires at the trunk's extracted figures, 0.116 fF and 19.3 ohm a micron.
The trunk runs in the south strip with few wires beside it, and balanced on M5's estimate of 0.172 fF the east taps arrived up to 84 ps before the west ones once routed, which spread the top's port registers over 70 ps (route 8).
``cfg_clk`` is delayed after its gate and not before it, because OpenSTA gives a generated clock the slow corner's latency up to its source at the fast corner too, which showed as 300 ps hold misses at the fast corner that a session of one corner does not have.
A branch late by wire and one padded by buffers part again at the fast corner, where buffers speed up and wires do not, so the remaining skew at the fast corner is left to hold repair.

Partition timing views
~~~~~~~~~~~~~~~~~~~~~~

The quad times each partition from a Liberty view of each corner, written by OpenSTA's ``write_timing_model`` in a session of that corner alone.
Its setup and hold arcs are single values, timed at the input slew that the partition's constraints give, and the quad cannot correct them for the slew of its own driver.
With no slew at the inputs, the views read partition inputs 10 to 11 ps better than flat timing (route 8: ``m_axis_tready`` 12.1 ps of setup at 48 ps of slew, timed in the memory tile alone), and flat timing missed by 5.0 ps where the quad passed.
One figure for every input, the slow corner's 95th percentile of 75 ps, went too far the other way: flat timing passed, but the quad read ``m_axis_tready``, which sees 32 ps, 9.5 ps worse than flat timing and missed by 5.6 ps (route 9).

The views are therefore timed at the slew that the quad gives each interface.
We took the slew at every partition input pin in route 9's flat timing, ``core_clk`` left out, and use the 95th percentile of each interface, rounded up to 5 ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Slow
     - Typical
     - Fast
   * - links
     - 592
     - 38.5 ps, view 40
     - 25.2 ps, view 30
     - 18.3 ps, view 20
   * - stream
     - 131
     - 28.3 ps, view 30
     - 18.6 ps, view 20
     - 13.6 ps, view 15
   * - memory bus
     - 572
     - 331.0 ps, view 250
     - 321.4 ps, view 250
     - 316.9 ps, view 250
   * - configuration
     - 220
     - 188.4 ps, view 190
     - 160.1 ps, view 165
     - 138.5 ps, view 140
   * - reset
     - 5
     - 117.8 ps, view 120
     - 74.9 ps, view 75
     - 49.4 ps, view 50
   * - scan
     - 45
     - 136.6 ps, view 140
     - 97.6 ps, view 100
     - 79.5 ps, view 80

The memory bus is held to the specification's 250 ps, since its inputs above that are the slew misses that ``signoff/pending`` lists.
A view at their real slew would move every memory arc by about 20 ps to cover a fault that is fixed at its wires.
The model's hold arcs grow with the slew too (``m_axis_tready`` at 48 ps: 144.3 to 152.8 ps at the slow corner, 101.3 to 105.4 ps at the fast corner), so a higher figure is pessimistic for setup and hold alike.
Flat timing stays the judge of the pins above their interface's figure.

Port budgets
------------

The quad's budgets are the specification's: north and south links 40% of ``core_clk``, east link 45%, stream port 50%, AXI4-Lite 55% of ``cfg_clk``, every other port 50%.
Each is counted from the mean clock arrival at the port registers.
The north and south links meet an identical quad, whose clock may arrive up to 100 ps earlier or later, so each output and the neighbor's input that it drives split the period less that skew between them.
Their delays are therefore set above 40%: 62% on the word outputs and 45% on their inputs, 64% on valid, tag and credit outputs and 43% on their inputs, 66% on ``link_up`` and 41% on ``peer_up``, with minimum delays of -60 ps on the data outputs and -40 ps on their inputs, and -100 ps on the other outputs and zero on their inputs (Integration notes, Abutment).

Partition budgets follow from the top's wires between them.

.. list-table::
   :header-rows: 1

   * - Path
     - Launch side
     - Top wire
     - Capture side
     - Partition budget
     - Minimum delays (out, in)
   * - tile to tile link (10 um channel)
     - 458 ps
     - 30 ps
     - 458 ps
     - 55% in and out
     - 0, 0
   * - tile to neighbor quad, words
     - 255 ps
     - 102 ps strip and port buffer, 100 ps skew, 122 ps in the neighbor's strip
     - 437 ps in the neighbor's tile
     - 72% out, 57% in
     - -60 ps, -40 ps
   * - tile to neighbor quad, valid, tag and credit
     - 255 ps
     - 81 ps strip and port buffer, 100 ps skew, 142 ps in the neighbor's strip
     - 437 ps in the neighbor's tile
     - 72% out, 57% in
     - -60 ps, 0
   * - tile to neighbor quad, ``link_up`` to ``peer_up``
     - 214 ps
     - 102 ps strip and enable gate, 100 ps skew, 163 ps in the neighbor's strip and enable gate
     - 437 ps in the neighbor's tile
     - 76% out, 57% in
     - -60 ps, 0
   * - tile 3 to east neighbor
     - 458 ps
     - 40 ps strip, 458 ps outside
     - outside
     - 55% (needs at least 50%)
     - 0, 0
   * - memory request (up to 380 um)
     - 254 ps
     - 458 ps, about 350 ps used
     - 305 ps
     - 75% out of the tile, 70% into the memory tile
     - 0, 0
   * - memory response (up to 380 um)
     - 254 ps
     - 479 ps, about 350 ps used
     - 254 ps
     - 75% in and out
     - 0, 0
   * - configuration bus (up to 565 um from the bridge)
     - bridge register
     - about 520 ps
     - 254 ps
     - 75% in and out
     - 0, 0
   * - stream port
     - outside, 509 ps
     - 40 ps
     - 458 ps
     - 55% in and out
     - 0, 0

The launch and capture columns are the period less the partition's budget, and the capture side's share already holds the 30 ps of setup uncertainty.
The rows to a neighbor quad also take the uncertainty off the launch side, because each quad's sign-off takes it off its own side, and each of them adds up to 1,016 ps.
Their strips get 10% of the period on the way out and 12% on the way in for the words, 8% and 14% for valid, tag and credit, whose receiving strip holds the hold buffers in front of the tile's pins, and 10% and 16% for ``link_up`` to ``peer_up``.
For hold, the tile holds every north and south output to at least 68 ps after the clock at the fast corner, the words' whole share, and the strip adds the last 40 ps on valid, tag, credit and ``link_up``.
The tile cannot take all of the 108 ps, since a path that long at the fast corner takes about 250 ps at the slow one, the whole launch side that 72% leaves.
A row closes when it adds up to at most 1,017 ps, and every row does.
The memory hop to tile 3 is the tightest row and is timed flat after placement.
The request row gives the memory tile 70% on its inputs, because the request valid enables the tile port's entry clock gates, whose clock arrives about 110 ps before the registers' mean (first routed memory tile, global route).
Each row takes its port registers at their level's mean clock arrival, so its margin bounds how far they may stand from it: the memory response row leaves 30 ps to a late launch and an early capture together, the stream rows leave 10 ps to the memory tile's side alone, and the request row keeps about 100 ps in its wire.
Port registers therefore stay within 15 ps of their level's mean arrival at each corner, and within 10 ps in the memory tile.

Floorplan
---------

The first plan gave a die of about 700 x 108 um, with partitions 98 um tall, a memory tile of about 180 um and compute tiles of about 113 um.
The compute tile synthesized to about 31,000 cells against the plan's 24,000 and needs about 150 um of width at 98 um of height.
Widening the tiles alone would make the quad about 8 times as wide as it is tall, so we raised the partitions as well.

Partitions were then raised to 110.16 um (408 rows of 0.27 um), which gave a quad of 835.1 x 120.1 um, 7.0 times as wide as it is tall (placement 2).
At RTL freeze the partitions are 114.48 um tall (424 rows) at the same area, with 5 um strips along the north and south edges for port buffers, link monitors and the clock trunk.
From west to east: a 10 um strip, the memory tile (160.3 um), tiles 0 to 3 (146.7 um each) with 10 um channels between partitions, and a 10 um strip at the east end.
That gives a die of 807.1 x 124.5 um, 6.48 times as wide as it is tall, against the specification's 6.5. The strips are 4.992 um (104 M4 tracks), so the partitions' origins and the die's height (2,593 tracks) lie on the M4 grid and stacked quads keep their west pins on track.
Top cells sit only in strips and channels.

Partition outlines follow from 46% utilization (cells, taps and macros over the core).
The first estimate was:

.. list-table::
   :header-rows: 1

   * - Partition
     - Core
     - Macros
     - Room for cells at 46%
   * - compute tile
     - 113 x 98 um = 11,074 um2
     - 2 x 702.2 + 361.2 = 1,765.7 um2
     - 3,328 um2
   * - memory tile
     - 180 x 98 um = 17,640 um2
     - 8 x 702.2 = 5,618 um2
     - 2,496 um2

The floorplan stage sets the width from the synthesized area at the fixed height, with 9% allowed for lockup latches, the scan enable tree and repair buffers.
Placement 2 gave cores of 150.2 x 108.0 um for the compute tile and 163.7 x 108.0 um for the memory tile, at 43.1% and 45.5% (placement 2).
At 114.48 um the cores are 144.5 x 112.3 um and 158.1 x 112.3 um, at 43.0% and 45.5% (route 3), and the dies 146.7 x 114.5 um (16,790 um2) and 160.3 x 114.5 um (18,348 um2).

- Compute tile: data SRAMs at the east edge, A in the north half and B in the south half (R0 and MX), pins facing west to the MAC array, with the east link pins passing between them. The code SRAM stands on the south edge beside the trigger unit, pins toward it. The trigger unit, register file and router are central, each link queue sits at its own edge, and the memory port, configuration and scan pins are on the west edge.
- Memory tile: banks in two rows of four along the north and south edges, each with a pin channel on its west side. Stream logic is at the west edge, tile ports at the east edge, arbiters and crossbar between the rows.
- Pins: north and south link pins are mirror pairs, so that each ``north_tx`` bit lies at the x of the matching ``south_rx`` bit and each ``north_rx`` bit at the x of the matching ``south_tx`` bit. Abutting quads then connect without routing. Inside the quad a tile's west link pins lie at the y of its east link pins.
- Routing in the top: the memory buses of tiles 1 to 3 run on M6 over the tiles, each bit on a lane of its own, with repeaters only in channels (Memory bus lanes). About 570 signals cross tile 0.

Memory bus lanes
~~~~~~~~~~~~~~~~

Up to release 1.0 a compute tile's 143 memory pins sat in one band of about 20 um at the top of its west edge, and the memory tile's four tile ports were stacked one below the other on its east edge.
Bus k therefore left the memory tile about 21k um below the pins that it serves, and each hop between repeaters stepped in height.
Over a tile the top has only M6 (horizontal) and M7 (vertical), so the steps fell into the channels among the repeaters or went round through the strips on M3 and M4.
Global route overflowed on 1,074 to 1,195 nets (quad routes 6 and 11), and 147 pins stayed over the slew limit after routing (route 12), most of them memory bus repeater inputs.
In route 12 every one of the 858 repeater hops stepped 15 to 30 um, at a median slew of 167 ps and up to 666 ps at SS.

Each signal of a tile's memory port now has a lane group of four M4 tracks, 0.096 um apart on the partition edges:

- The compute tile's pin stands on the group's first track. The memory tile's pin for tile k stands on track k, so that tile 0's pin faces the compute tile's pin across channel 0 and the other three buses leave the memory tile on their own heights.
- The quad places every repeater of a bus bit at the height of that bit's memory tile pin, so bus k runs on the M6 track beside it over every tile that it crosses. At tile k it arrives k tracks (at most 0.29 um) above its pin, a step that is taken beside the pin.
- Groups keep 0.1 um clear of the quad's M6 straps over the tiles, which come in VDD and VSS pairs 0.672 um high every 5.376 um, the first 2.544 um above the tile's origin. The pdn stage stops if a strap stands anywhere else.
- Requests (78 signals) fill the west edge from the top down, responses (65) from the bottom up. The west link pins keep their heights, where they face the east link pins between the data SRAMs, and the 95 control pins (configuration, clock, reset, scan) move to just above them at the link pins' pitch of 0.096 um.

The figures that set this are:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - M6 tracks over a tile (pitch 0.064 um)
     - 1,789, of which 21 strap pairs with their clearance take 294 (14 each), leaving 1,495
   * - Groups between two straps
     - 11, since (11 - 1) x 0.384 + 0.288 = 4.13 um fits in the 4.504 um gap
   * - West edge, compute tile
     - requests 75.5 to 113.1 um, control pins 61.8 to 70.9 um, link pins 53.7 to 60.7 um, responses 1.4 to 33.2 um
   * - Lanes over tile 0
     - 429 (buses 1 to 3), 47% of the free tracks within the two bands; the 94 other top nets that crossed tile 0 in route 12 keep the 42 um between the bands
   * - Repeaters per channel
     - channel 0: 195 (responses of buses 1 to 3); channel 1: 364 (requests of buses 1 to 3, responses of buses 2 and 3); channel 2: 221; channel 3: 78
   * - Repeater area, channel 1
     - 364 x 0.262 um2 = 95 um2 against 7.8 x 114.5 um of rows between the halos, and 234 of them (61 um2) in the request band, 21% of its 293 um2. Each group's three repeaters take 2.9 um of row over 1.4 rows of 7.8 um.
   * - Repeater size
     - BUFx12f. A hop from channel to channel is 157 um of M6 (1.86 kOhm, 27.6 fF). At SS the buffer gives 14 ps of output slew and 1.28 ps more for each fF of load, and the wire adds 0.88 R C, so a straight hop reaches about 14 + 1.28 x 28.6 + 45 = 96 ps against 250. It costs area only, 0.26 um2 a repeater.

The configuration stage fences in channels 1 and 3 stand from 10 um below the configuration pins to 1 um above them, 51.8 to 70.0 um in a tile's terms, and the core reset synchronizer's fence under stage 1 at 48.8 to 51.8 um, all between the two lane bands.
The global route stage of the quad reports, for each run, the memory bus nets whose guides leave their lane (more than one gcell of 0.57 um from the heights of their pins), enter a strip, or run on M2 to M5 away from the height of a pin.
Route 12's global route gave 180, 152 and 632 of its 1,289 bus nets, and route 13's, with the lanes, 192, 118 and 272 at an overflow of 2,493 on 684 nets.
M6 over tile 0 was at about 40% of its tracks in the response band, and the detours came from the channels.
There the stacks from the M7 straps to every rail walled off M3 to M6 under the repeaters, and legalization pushed repeaters that share a row up to 1.5 um off their lanes.
The rails now reach M7 through M3 and M6 straps in the strap rows (Power), and the repeaters are placed in the row nearest their lane beside the channel's centre line and fixed there.
With both changes route 14's global route had 37, 14 and 35 such nets.
The 37 are request hops that drop from M6 to M4 in the M6 keep-out beside the memory tile's east edge.
The quad's overflow is now almost all in the south strip along the memory tile (Configuration bus).

Configuration bus
~~~~~~~~~~~~~~~~~

The memory tile blocks M1 to M6, and M7 over it runs north to south only, so every top net that runs east to west past it must use the 5 um strips.
In route 12's global route 316 nets ran in the strips along the memory tile: the configuration write bus and read data between the AXI4-Lite bridge in the west strip and tile 0's configuration pins and the configuration stages in channels 1 and 3, with the 253 repair buffers that placement put on them, the partitions' scan inputs, the clock trunk and the core reset.
The router took many of them on M2 and M4 (``wire6378/A`` at 0.984 ns in quad route 6).
The buffers were spaced for the placement's estimate, and the routed strip wires were longer and on thinner layers.

We tried a bound on the repair's wire length.
An M2 wire driven by a BUFx4 at SS reaches 200 ps of slew (the 250 ps limit less 20%) at about 115 um: the driver gives 21 ps with no load and 3.6 ps more for each fF (0.185 fF per um of wire and about 1 fF of sink pins), and the wire itself adds 0.88 r c L^2 with r = 46 Ohm and c = 0.185 fF per um.
On M4 the same slew is reached at about 148 um, so the quad's repair was set to buffer every wire longer than 80 um.
The trial (route 13) made it worse. The estimate runs straight over the tiles and the memory tile, where no cell can stand, so the new buffers were legalized into the strips, and 437 buffered nets and 318 configuration stage nets then ran along the north strip over tiles 0 to 2.
Global route overflowed by 6,420 and a configuration read path missed setup by 650 ps, against 832 and 231 ps without the bound, so it is not kept.

A net whose estimate runs straight over a partition gets buffers that are legalized into a strip, up to 62 um from where the estimate put them.
After routing, the post-route fix repairs slew on Steiner estimates, and the quad's routed slew repair then judges every net on its extracted wire (Post-route fix, Routed slew repair).
The configuration stages themselves stand beside the configuration pins, which now lie in the middle of a tile's west edge, and their paths to the bridge in the west strip are the quad's worst at global route (-231 ps in route 13 without the bound), so the next step is a stage placement that shortens the run past the memory tile.

In route 14 the south strip along the memory tile carried three and a half times the wiring of the north strip on M4 and M6, and after the channel walls were removed it held almost all of the quad's global route overflow (93% and 82% of its M4 and M6 tracks in use, against 27% and 16% in the north strip).
The bridge sits in the lower half of the west strip, beside the AXI4-Lite ports at 19 to 41 um, and every scan port took the bottom 19 um of the west edge, so the configuration write and read buses and the tiles' scan chains all took the south strip.
By guide length along the memory tile, the tiles' scan chains were about 10,000 um of the 23,400 um in the two strips and the configuration buses most of the rest.
A trial with the bridge fenced at the north end of the west strip moved the configuration load to the north strip instead and sent more bus nets into it (47 against 13), and one with the bridge at the middle of the west strip (51 to 73 um) still left the south strip at 77% and 71% (route 15 trials).

The tiles' 64 scan ports therefore stand between the upper stream input pins, three M4 tracks below each of the 64 highest (99 to 118 um), so that the tiles' chains pass the memory tile in the north strip and the configuration buses in the south one.
The memory tile's and the top's own chains keep their ports at the bottom of the edge, next to the chains' ends.
In route 15's global route the strips along the memory tile use 58% and 51% (north) and 56% and 56% (south) of their M4 and M6 tracks, and the quad's total wire overflow fell from 1,608 to 99 tracks.

Power
-----

The compute tile has M1 and M2 rails with M5 straps, which are its supply pins.
The memory tile adds M6 straps.
The top has rails in the strips and channels, M6 straps over the compute tiles and M7 straps over the whole quad.

The rails of the strips and channels reach M7 through M3 straps (0.162 um, pitch 4.8 um) and M6 straps that continue the rows of the M6 straps over the compute tiles into the strips and channels.
So the vias from M3 up to M7 stand only in those rows, which the memory bus lanes keep clear of.
Up to route 13 each M7 strap was joined to every rail that it crossed by a stack from M2 to M7.
pdngen puts a VDD and a VSS strap at the middle of each channel, where the memory bus repeaters stand, so the stacks every 0.27 um walled off M3 to M6 across the channel and left the global router about 4 of the 8.6 M6 tracks of a gcell there.
Every bus net must cross that wall or reach a repeater under it, and the global router sent 138 of them round through the strips.
With the M3 and M6 straps the channels keep their M6 capacity (route 14).
The pitch of the M3 straps leaves at least one strap of each net in a channel's 7.8 um of rows.

We assume that the chip's M8 grid runs east to west at a pitch of 31.1 um, a quarter of the quad's height, so that every quad in the column sees the straps at the same offsets, and that it feeds the quad where it crosses our M7 straps.

The static drop limit of 3% per rail is split as 1.0% inside each partition and 2.0% in the top, because the drops of the levels add.
Macros count 3 mW for each 256 x 64 and 2 mW for each 128 x 64.

The top's M7 pitch follows from the partitions' current in the M6 straps that carry it to M7: the quad's own M6 straps over each compute tile, and the memory tile's M6 straps, which are its pins.
A strap that is fed from the M7 straps at both ends of each span and carries j per micron drops j q (v / 2 + r q / 8) over a span q, where v is the M6 to M7 via and r the strap's resistance per micron.
With the partitions' measured power (compute tile 18.2 mW, memory tile 47.4 mW at the typical corner, route 2 sign-off) and a margin of two, the memory tile's 18 VDD straps carry the most current per micron, and the top's 2% share (12.6 mV at 0.63 V) gives the M7 pitch.
That pitch is a design figure and not a measurement: the quad's static drop is measured by ``make ir-map-quad`` on the routed quad, 5.31 mV (0.84%) on VDD and 6.15 mV (0.98%) on VSS in route 16, worst on the strip and channel rails.

Scan
----

Scan is mux scan (SDFH), swapped in and stitched by location after synthesis, with eight chains in each partition and four in the top.
A lockup latch is placed where a chain changes clock branch, and no chain ends on a synchronizer's first stage.
The top's scan ports bring every chain out: bits 3:0 for the top, 11:4 for the memory tile and 19:12, 27:20, 35:28 and 43:36 for tiles 0 to 3.

ECO design-in
-------------

ECO A (a load fires only with two free load-return entries) changes the load trigger condition, with one flop and about 40 gates near the load/store unit.
ECO B (the router keeps the last north or south credit for through traffic) changes the north and south output arbitration, with about 30 gates.
The floorplan keeps free placement room around both, and the new flop joins a clock leaf and a scan chain there.

RTL freeze
----------

The RTL is frozen as it stands in ``rtl/`` since commit ``2d7c1ba``, after the first pass of every level through clock trees, routing and sign-off (route 2).
At freeze the levels synthesize to 34,198 cells for the compute tile, 13,518 for the memory tile and 4,004 for the top's own logic, so the quad holds 154,314 cells and 20 SRAMs.

.. list-table::
   :header-rows: 1

   * - Partition
     - Outline (um)
     - Core (um)
   * - compute tile
     - 152.334 x 110.16
     - 150.2 x 108.0
   * - memory tile
     - 165.834 x 110.16
     - 163.7 x 108.0
   * - quad
     - 835.1 x 120.16
     -

After freeze an RTL change needs a reason from a report, a review or a failing test.
Two changes have been made since, each with its reason:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The assertions wait until a reset has been held for four cycles (a ``reset_seen`` flag that only the checks read), in every module that has them.
     - The gate-level runs of the sign-off start every flop at a random value, and the assertions acted before the first reset reached the partitions' registered reset, so every gate-level run stopped in its first cycle (route 2 sign-off, gatesim). The first change, a flag set in the first reset cycle, covered the seven modules whose checks were concurrent assertions; the route 3 sign-off then stopped on the immediate assertions of seven more modules, and on the compute tile's synthesized netlist at 2 ns, because the quad's reset synchronizer, itself started at random, can release the partitions' reset for a cycle before the real reset arrives. The flag now needs four reset cycles in a row.
   * - The stream writer registers the bank of a beat taken into an empty buffer one-hot, gated by ``s_axis_tvalid`` in one gate, in place of the take, the lead flag and the bank index that were decoded after the flops.
     - The memory tile missed setup by 19.8 ps at 21 registers of the stream reader's bank select, 14 levels of logic from the writer's take through the bank arbiters (route 2). The arbiters now start from flops and one OR.

After both changes the levels synthesize to 34,351 cells for the compute tile, 14,121 for the memory tile and 4,004 for the top's own logic.

ECO stage
---------

The physical ECO runs on the routed compute tile as a stage of its own.
The patched RTL is synthesized with the base settings, and both netlists are simulated with 16,384 random patterns from the same registers, ports and macro outputs, so that nets of the same function match whatever their names.
Where the register inputs, outputs and module boundaries differ, the stage either moves a gate input to logic that already exists or copies the new logic from the patched netlist, checks the result on a second pattern set, places the new cells beside the cells they connect to, and routes the touched nets again.
ECO A adds one flop (``nearly_full_if_grown``, on the clock leaf and behind the scan chain position of ``occupancy_grew``) and three gates, and ECO B six gates.
The check of the patch is by simulation; the sign-off's equivalence check on the ECO revision proves it.

Post-route fix
--------------

The last misses of a routed partition or of the quad are fixed on the routed database before the LVT repair, in the same way as an ECO (``5_2_fix``).
A register whose clock pin hangs on a net that also drives clock buffers moves to the leaf of the nearest register under the same clock root.
Slew and hold are then repaired on the extracted parasitics, the new cells are legalized with every other cell locked, and only the nets that changed, with any net that the router left a violation on, are routed again.
The compute tile repairs its functional mode at both corners with 11 ps of hold margin (Timing margins).
The stage routes its buffers once and does not time the routed result again. In a second clean build of route 12's flow it routed none of the nets of its 6 hold buffers, which sat on input-port nets, and the final stage read -5.8 ps of hold as before the fix. In route 13's first pass it read +10.5 ps before its route and -3.3 ps after.
The stage therefore now runs up to three passes. Each repairs slew and then hold on the routed parasitics, with only the changed nets estimated, routes every net that lost its wire during the edits, extracts the block in a session of its own and times it again, and swaps the cells of paths that miss setup to LVT.
It repeats while setup is negative, hold is under its margin or a slew violator is left, and stops make with an error (FLW-0102) when setup or hold is negative after its last pass.
On route 12's routed compute tile it ended after two passes at +1.9 ps of setup and +5.3 ps of hold with a 5 ps margin, figures that a fresh extraction of its database repeated exactly, and with a 15 ps margin it stopped on -2.2 ps of setup after three passes.
In route 14, a full build at the compute tile's 11 ps margin, it added 15 cells in its first pass and 3 in its second, swapped 36 cells to LVT, and ended at +6.3 ps of setup and +11.3 ps of hold, and the compute tile's sign-off read +4.2 and +10.7 ps.
The ECO stage, which shares its routing procedure, routed its 8 cells clean in the same build.
On the quad (route 14) the stage repaired 85 slew violations with 83 buffers, and the hold repair then sat for 45 minutes in FastRoute's maze routing while it updated the estimates of the changed nets on the incremental global route, which sees the quad's congested south strip.
It was stopped, and the quad of route 14 was finished without its post-route fix and hold-buffer trim, which share that procedure.
The incremental global route of the post-route stages now keeps its overflow after three congestion iterations, since its guides only estimate the changed nets and lead the detailed router, which clears the rest.
With that bound the quad's fix took its first parasitics update in seconds (route 15).
Its slew repair works on Steiner estimates, so it does not see a net whose routed wire detours far from its estimate, which the quad's routed slew repair covers.
The quad repairs its shift mode at the slow corner alone with its 25 ps margin, since its scan inputs' budgets count from the register nearest the mean arrival at the corners that a session loads, and sign-off loads one.
Every shift-mode repair and report reads copies of the sequential libraries in which the clock gates pass the clock whatever ENA and SE are, because OpenSTA passes no edge through a gate whose SE is held at 1 and would leave every register behind a gate untimed.

Timing margins
--------------

Route 12 and a second clean build of commit ``401204f`` on a replacement machine, both on the same thread counts, matched to the digit through the compute tile's clock tree and parted at its global route.
The memory tile matched at every stage.
Their figures set the margins that the stages aim at:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 12
     - Second build
     - Spread
   * - compute tile, global route setup
     - -0.2 ps
     - +0.2 ps
     - 0.4 ps
   * - compute tile, global route hold (fast)
     - -0.8 ps
     - +2.4 ps
     - 3.2 ps
   * - compute tile, sign-off setup
     - +0.167 ps
     - +3.8 ps
     - 3.6 ps
   * - compute tile, sign-off hold (fast)
     - +4.064 ps
     - -5.6 ps
     - post-route fix routed none of its buffers' nets
   * - quad after the hold-buffer trim, setup
     - +5.3 ps
     - -8.1 ps
     - 13.4 ps, from the compute tile's views
   * - flat timing, func slow setup and fast hold
     - +8.8 and +4.1 ps
     - -5.5 and -6.6 ps
     - 14.3 and 10.7 ps, from the compute tile

The second build's logs are not kept, so its figures stand as they were reported.

- The compute tile's setup repairs (tree, global route and the LVT repair) aim at 5 ps, the 3.6 ps spread at sign-off rounded up with the 1 ps by which the LVT repair's timing and sign-off's differ.
- The compute tile's post-route fix repairs hold on extracted parasitics to 11 ps: the 9.7 ps spread at sign-off and the 1.0 ps by which its timing read better than sign-off in route 12, rounded up. It extracts and times again after every pass (Post-route fix).
- The memory tile keeps its 10 ps setup margin, which both builds met to the digit.
- The quad's hold-buffer trim keeps 14 ps of setup and 11 ps of hold, the quad's setup spread and flat timing's hold spread rounded up (Hold-buffer trim).

A level is closed with margin when its sign-off slacks are at least the spread at its own figures: 3.6 ps of setup and 9.7 ps of hold for the compute tile and its ECO revision, 13.4 ps of setup for the quad, 14.3 ps of setup and 10.7 ps of hold for flat timing, and no negative slack for the memory tile, whose builds did not differ.
The second build's hold miss came with a post-route fix that routed none of its buffers, so these targets stand until two clean builds with the extracting fix show a smaller spread.
The first clean build with the extracting fix (route 14) gave the compute tile +4.2 ps of setup and +10.7 ps of hold at sign-off, and its ECO revision +4.9 and +10.8 ps, so both meet their margins.

Hold-buffer trim
----------------

The tree stage repairs the quad's hold on placement parasitics, and its setup guard times the same parasitics.
After routing, the hold buffers that it put on tile link inputs and stream inputs were no longer needed for hold but made those inputs miss setup (quad route 6: -50.1 ps at ``u_tile3/east_peer_up`` with +46.1 ps of fast hold at the pin).
The quad therefore takes such buffers out after the LVT repair (``5_4_trim``), on the extracted parasitics, in the functional mode at the slow and fast corners together.
For every endpoint under 14 ps of setup slack, hold buffers on its worst path are bypassed one at a time while every endpoint that the buffer reaches keeps 11 ps of hold, and the path's cells are then sized within their family where hold keeps that margin and the total negative slack does not grow.
Only the removed buffers' and resized cells' nets are routed again.

The margins come from what the stage's session cannot see.
Sign-off times one corner a session, which moves the register that the port budgets count from, and reads port paths about 5 ps worse in setup and 2.5 ps worse in hold (route 8: 4.9 and 2.6 ps).
Up to route 12 the margins were 8 ps of setup, which covered that shift, and 10 ps of hold, which covered it with the longer net that a removed buffer leaves.
They are now the spreads between two clean builds, rounded up (Timing margins), which cover the shift as well.
A 20 ps margin, which would also cover the 10 to 11 ps by which the views read partition inputs better than flat timing, was tried on route 8 and not kept, because hold at ``m_axis_tready`` leaves no buffer to remove and the sizing made that input worse in flat timing.

Routed slew repair
------------------

A net whose Steiner estimate crosses the memory tile or a compute tile is routed round it through the strips and channels, often on M2 and M3, and can end several times longer than its estimate.
Two such nets passed the post-route fix in route 19: a configuration read-back net with 124 um between its pins ran over 443 um of wire (east along the south strip, up the channel beside the memory tile on M3 and back along the north strip) and reached 850 ps, and the scan enable of tile 2's north link monitor reached 420 ps at its 13 pins.

The quad's last stage (``5_5_slew``, after the hold-buffer trim) therefore judges slew on the extraction of the routed database, at the slow and fast corners.
For each net with a pin over the limit it follows the routed wire from the driver to the worst pin, with the resistance of each segment from its layer's sheet resistance and width, and inserts a BUFx12f where half of that resistance lies behind it.
The loads beyond that point move to the buffer.
Where the point lies over a partition, the buffer goes to the placeable point of the wire nearest to it in resistance, and a point with less than 25% or more than 75% of the resistance behind it is not taken.
A memory bus lane keeps its net as placed (Memory bus lanes), so a lane, and any net without a usable point, has its driver sized up within its family instead.
Each size is timed on the extraction, since the wire stays, and the first that brings the pin within its limit is kept if no other pin goes over the limit and neither the worst setup nor the worst hold slack falls.
Only the changed nets are routed again, the block is extracted in a session of its own, and the stage repeats while a pin is over, at most three times.

Release
-------

Release 1.0 is the build of route 12 (``runs/route_12.rst``): one ``make signoff`` from a clean checkout of commit ``b6a326a``, with the ECO revision made in the same build at ``5b0bc94``, whose only change is the order of the ECO rule.
It holds both revisions of every level, their GDS and the hand-off views that ``make handoff`` writes from that build.

The release is not signed off.
Both partitions and the ECO revision's compute tile give SIGNOFF PASS.
Both quads end SIGNOFF OPEN on slew at the memory bus and configuration bus hops and on the IR check's ``tool:`` row, and the own port-register check misses at every level.
Each of these has had three different attempts, or is a fault of the command, and stands in ``signoff/pending`` with its best figure and cause, so the release is made from these routed databases with the items open.
The quad's cell count, 26% over the specification's estimate, also stays listed, since the cells are the function that the plan asks for (Cell counts).
``signoff run --release`` was not run, because it requires that nothing is open.
