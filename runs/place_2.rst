Placement 2: timing met within 6 ps at every level
==================================================

The second placement of every level, at commit 2d7c1ba, on partitions 110.16 um tall.
Timing is at the slow corner with the level's functional SDC, 5% derates and 10% on the SRAMs, ideal clocks and ``repair_design`` only, as in placement 1.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Global-route overflow
   * - compute tile
     - 150.2 x 108.0
     - 43.1%
     - -5.9 (was -285.5)
     - -5.9 (was -36,093)
     - 0
   * - memory tile
     - 163.7 x 108.0
     - 45.5%
     - +1.4 (was -40.0)
     - 0 (was -2,137)
     - 2
   * - quad, die 835.1 x 120.1
     -
     -
     - +76.4 (was -551.7)
     - 0 (was -33,674)
     - 395 (was 832)

What changed
------------

Compute tile: each link input queue keeps its head in its own registers with a one-hot tag, the route is decoded per tag from the route-table flops, and each slot holds a 16-bit (queue, tag) acceptance mask, so the trigger starts from flops.
The pops, reservations and credit takes come out of a four-level select tree, and late updates of the load-return count and the credits are applied as thermometer codes one cycle later.
The MAC multiply became radix-4 Booth rows reduced to carry-save form in X1.
The only failing endpoint is a memory request output::

  -5.9 u_load_store port mem_req_addr[8]
  11.1 u_data u_trigger u_trigger/r_fields_n[22]$_DFF_P_/D
  11.3 port u_load_store u_load_store/held_if_taken$_SDFF_PN0_/D

Memory tile: tile port heads register their bank as a one-hot vector, the stream engines register their bank requests, and ``m_axis`` and ``cfg_rdata`` leave from registers.

Quad: the configuration bus crosses the strip through two register stages in the channels, one link monitor per boundary link sits fenced in the strip beside its pins, 858 repeaters on the memory buses of tiles 1 to 3 stand in the channels, the scan ports are false paths in func mode (``scan_en`` is held at 0 there), and the top's chains are stitched in columns so that no hop crosses the strip::

  76.4 port u_memory u_memory/m_axis_tready
  120.5 port u_tile3 u_tile3/east_peer_up

The remaining overflow (395, most of it on M6 over tiles 0 and 1) is on the memory buses.
The repeaters' output nets first took the repeaters' own names, which a Verilog netlist cannot hold, so the scan shift simulation could not read the quad; after renaming them the quad placed again with the same WNS, an overflow of 235, and all 44 chains shift.
About 370 memory-bus pins exceed the 250 ps slew limit with the placement's average wire RC; they are expected to need M6 assigned at routing.

Not checked in this run: hold, the fast corner, clock trees, routing, IR drop and the partitions' views after routing.

The pictures are written by the flow's picture stage (`make picture-LEVEL`) and reduced to 32 colours for the repository.
