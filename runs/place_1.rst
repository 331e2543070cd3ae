Placement 1: every level on the first floorplan
===============================================

The first run of every level through floorplan, scan swap, power grid, placement and chain stitching, at ``MAC_COLUMNS = 1``, on partitions 98 um tall.
Timing is at the slow corner with the level's functional SDC, 5% derates and 10% on the SRAMs, ideal clocks and ``repair_design`` only.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Global-route overflow
   * - compute tile
     - 159.7 x 98.0
     - 44.0%
     - -285.5
     - -36,093
     - 0
   * - memory tile
     - 185.8 x 98.0
     - 45.8%
     - -40.0
     - -2,137
     - 30
   * - quad
     - 884.4 x 108.0
     -
     - -551.7
     - -33,674
     - 832

Compute tile
------------

Every failing endpoint lies on the T-stage loop::

  -276.5 u_router u_router u_router/g_input[0].u_queue.entry_valid[2]$_SDFF_PP0_/D
  -266.4 u_router u_load_store u_load_store/return_occupancy[2]$_SDFF_PN0_/D

The path leaves an input queue's read pointer, spends 380 ps on the head multiplexer, the tag and the route lookup, 600 ps in the trigger compares and the priority select, and 220 ps updating the queue and the load-return count after the pop.
We moved the queue head into its own registers with a one-hot tag, decoded the route per tag from the route-table flops, and matched each slot against a 16-bit (queue, tag) vector, so the trigger starts from flops (placement 2).

The compute tile came out 160 um wide against the plan's 113 um, because it synthesizes to about 31,000 cells against 24,000.
To keep the quad near its 6.5 aspect ratio we raised the partitions to 110.16 um (408 rows), which makes the quad about 740 x 120 um.

Memory tile
-----------

The worst paths are registers that drive ports from deep inside the tile (``cfg_rdata``, ``m_axis_tdata``) and the stream writer's data into bank 3::

  -40.0 u_config port cfg_rdata[3]
  -29.7 u_reader port m_axis_tdata[60]
  -26.8 u_writer g_bank[3] g_bank[3].u_bank.u_macro/wd_in[49]

Quad
----

Two causes, both of wire length across the strip::

  -551.7 u_link_control u_link_control u_link_control.word_received[3]$_SDFF_PN0_/D
  -543.3 port u_tile3 u_tile3/scan_in[5]
  -521.5 u_axi_slave u_tile3 u_tile3/cfg_addr[1]

Link control sat in the west strip and sampled tile 3's link pins 800 um away, and the configuration bus crossed the strip in one cycle.
The scan ports are timed in func mode because the partitions' views carry their scan arcs for shift.
The fix is a configuration bus with register stages in the channels, one link monitor per boundary link placed beside its pins, and a false path on the scan ports in func mode, where ``scan_en`` is held at 0.

Overflow (832, of which 504 on M3 and 216 on M6) sits in the channels and over the tiles where the memory buses cross, as the plan expected; it is the start of the congestion burn-down.

Not checked in this run: hold, the fast corner, clock trees and routing.
