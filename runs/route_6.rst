Route 6: every level rebuilt from a clean checkout
==================================================

The machine that had built routes 1 to 5 was replaced, and nothing of its build folder was kept.
Route 6 is the first ``make signoff`` run of the project: a clone of commit ``e4a9d8f`` with an empty ``build/``, ``make -k -j3 signoff NUM_CORES=7``, so that both partitions were built side by side on seven threads each.

Its first start stopped within seconds on two faults of the Makefile, which had never been run end to end:

- the final netlists were named by a target-specific assignment written in one line for all levels, which make read as prerequisites (``No rule to make target 'FINAL_NETLIST_memory_tile'``)
- the own checks had no prerequisites on the final files that they read, so ``port-clocks-quad-fast`` ran at once and failed (``no file .../quad/6_final.odb``)

Commit ``e4a9d8f`` names the final netlists before the check rules are read and gives every own check the final files as prerequisites, and the run was started again on an empty folder.

Partitions
----------

Detailed routing took much longer than on the earlier machine: 88 minutes for the memory tile (52 minutes in route 5) and 173 minutes for the compute tile, which needed seven passes, the last three over 2 violations.
Synthesis gave slightly different netlists from route 3 and route 5 (13,981 cells for the memory tile against 14,113), so the outlines, which follow the cell counts, moved by less than 0.3%.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own reports)
     - Compute tile
     - Memory tile
   * - placement: utilization, setup
     - 42.9%, -18.7 ps
     - 45.5%, +21.1 ps
   * - clock tree: setup, hold (fast)
     - +3.2 ps, +5.1 ps, 2,608 hold buffers
     - +2.3 ps, +14.7 ps, 1,969 hold buffers
   * - port registers after the tree's moves
     - -34.1 to +37.7 ps (60 moved)
     - -15.9 to +15.0 ps (112 moved)
   * - global route: setup, hold (fast)
     - -0.2 ps, -0.8 ps, 234 hold buffers
     - -0.2 ps, +14.2 ps, 157 hold buffers
   * - detailed route
     - 0 violations, 173 min
     - 0 violations, 88 min
   * - final: setup, hold (fast)
     - +1.7 ps, -6.1 ps
     - +13.4 ps, +5.6 ps

Sign-off
--------

The memory tile's run in ``make signoff`` passed every check but ``record``, whose figures came from route 5 (cell area 2,611.5 against 2,666 um2, wire length 242,795 against 248,191 um).
Its run with ``--record`` then gave **SIGNOFF PASS** (27 checks), with setup +15.4 ps and hold +5.7 ps, and ``runs/signoff.csv`` holds its figures.

The compute tile's run ends SIGNOFF FAIL with 25 checks passed and three failed: ``record`` (wire length 250,240 um against route 3's 244,190 um), ``clocks`` and ``slack``.
Setup passes at +1.7 ps.
The clock slew at the typical corner is 69.9 ps against 60 ps at one pin, ``u_load_store/mem_req_valid_n$_SDFF_PN1_/CLK``, a port register that the tree stage moved to another leaf.
Hold fails in both modes and at every corner::

  fail hold/func/FF: -0.006335 ns (at least 0), mem_rsp_data[19] to u_load_store/g_entry[0].data[19]$_DFF_P_/D; 16 of 14285 endpoints miss, by 0.05539 ns in all

The path is an input port straight into the load-return queue behind one buffer, and its capture clock is the cause::

  148.2   clock network delay (propagated)   launch, the level's mean arrival
    0.0   input external delay
  189.8   data arrival time
  184.2   clock network delay (propagated)   capture, u_load_store/g_entry[0].data[19]
  195.9   data required time                 slack -6.1 ps

The queue's data registers are clocked 36 ps after the level's mean, where route 3 held every port register within 16.2 ps.
The tree stage's own balancing left the port registers -34.1 to +37.7 ps from the mean this time, and the hold repair at global route could not add delay on these inputs without losing setup (``mem_rsp_data[24]`` has +2.7 ps of setup slack).
The post-route repair swaps threshold voltages for setup and slew only and adds no hold buffer, so the miss reached sign-off.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Compute tile
     - Memory tile
   * - port registers from the level mean, slow
     - -27.2 to +27.9 ps (limit 15), FAIL
     - -17.8 to +11.9 ps (limit 10), FAIL
   * - port registers from the level mean, fast
     - -14.0 to +14.0 ps, PASS
     - -12.9 to +10.7 ps, FAIL
   * - scan shift, placed and final
     - 8 chains of 863 flops, PASS
     - 8 chains of 358 to 359 flops, PASS
   * - SLVT share, synthesized and final
     - 0%, PASS
     - 0%, PASS
   * - pin order
     - 5 rules on 534 pins, PASS
     - 3 rules on 929 pins, PASS
   * - four-state reset check
     - 15 control outputs known, PASS
     - 12 control outputs known, PASS

Both port-register misses and the compute tile's hold and clock slew misses come from the same stage: the tree stage's moves of port registers between leaves, which reach up to 120 um.
The next pass gives the compute tile's load-return queue registers, which make up most of the late ones, a leaf of their own, and adds hold buffers after routing with the route of the physical ECO stage.
``memory_tile_route.png`` and the two congestion maps in ``runs/`` are from this route; ``compute_tile_route.png`` is now route 7's.
