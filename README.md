# Orbetello-MET

Orbetello-MET is one quad of a radio-baseband DSP array in ASAP7 at 983.04 MHz: four triggered-instruction compute tiles (one hardened block placed four times), a shared memory tile with eight SRAM banks, and the top with its AXI4-Lite slave, clock divider and link control.
Tiles pass 32-bit words to their neighbors, and to the neighbor quads north and south, over registered links under credits.
The quad is a strip 6.5 times as wide as it is tall, so that sixteen quads stack in one column.

![Routed quad](runs/quad_route.png)

The routed quad of quad route 6, 806.5 x 124.5 um: the memory tile at the west end and tiles 0 to 3, with the top's cells in the strips and channels.

## Targets and results

Partition figures are from route 7 (`runs/route_7.rst`): route 6's compute tile, built by `make signoff` from a clean checkout of commit `e4a9d8f`, taken on from its routed database by the post-route fix stage of commit `6bfe196`, and route 6's memory tile (`runs/route_6.rst`).
The ECO revision's compute tile is ECO route 2 (`runs/eco_route_2.rst`, commit `56f9888`) on route 7's tile.
Quad figures are from quad route 6 (`runs/quad_route_6.rst`), the quad rebuilt from its placement on route 7's views with derated check arcs (commit `cc109d5`; the flow is unchanged at `d728c74`, which finished it), and from its `signoff run`.
`runs/runs.csv` has a row per run and `runs/signoff.csv` the figures of the last recorded sign-off of each configuration.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 983.04 MHz (1,017.2 ps) | compute tile +0.17 ps, ECO tile +0.17 ps, memory tile +15.4 ps; quad -50.1 ps at SS in the functional mode (tile 3's east_peer_up behind three hold buffers, see Status); flat timing -52.9 ps | route 7, ECO route 2, route 6, quad route 6 |
| Hold | no negative slack | compute tile +4.06 ps, ECO tile +4.18 ps, memory tile +5.7 ps; quad passes in both modes | route 7, ECO route 2, route 6, quad route 6 |
| Size | about 123,000 cells, 20 SRAMs | 154,830 cells at synthesis (4 x 34,210 + 13,989 + 4,001), 20 SRAMs | route 6 |
| Utilization per partition | at most 46% | compute tile 42.9%, memory tile 45.5% at placement | route 6 |
| Outline | compute tile 16,300 to 17,100 um2, memory tile 17,700 to 18,700, quad 97,300 to 102,000 | 16,809, 18,298 and 100,386 um2 | route 7, route 6, quad route 6 |
| Quad aspect | about 6.5 times as wide as tall | 806.5 x 124.5 um (6.48) | quad route 6 |
| Channels | at most 10 um | 10 um | floorplan check |
| SLVT share | at most 32% of cells | 0% at every level, also in the final netlists | `slvt-share-*`, route 7, quad route 6 |
| Scan chains | 8 per partition, 4 at the top | every chain shifts in the placed database and the final netlist: 8 per partition, 44 through the quad (quad route 6); the ECO tile's 8 chains (863 to 864 flops) | `scan-shift-*`, `eco-scan-shift` |
| Clock slew at the typical corner | at most 60 ps | passes at every level and in both revisions | signoff, route 7, quad route 6 |
| Port registers near the mean arrival | own limit 15 ps (10 ps memory tile) | compute tile -23.5 to +28.1 ps (slow; passes at fast), memory tile -17.8 to +11.9 ps; quad -38.8 to +31.2 ps | `port-clocks-*`, route 7, route 6, quad route 6 |
| Static IR drop | 1% per partition, 2% top | compute tile and memory tile pass; quad VSS passes, VDD read at one node per partition (see Status) | signoff, route 7, quad route 6 |
| Routing, DRC, LVS | clean | 0 router violations at every level; `routing`, `drc` and `lvs` pass at every level | route 7, route 6, quad route 6 |
| Slew and capacitance | 250 ps | both partitions pass; quad 163 pins over at SS (memory bus hops and the configuration bus through the strips, see Status) | signoff, quad route 6 |
| MAC rate | at least 1.9 MACs per column per cycle | 1.926 | bench `workload` |
| Load return | within 7 cycles | a slot fires on the data 6 cycles after the load | bench `banks` |
| Coverage | 90% of lines and branches | compute tile 99.7% and 99.0%, memory tile 100% and 100% | signoff, route 6 |
| Mutants | 26 of 30 and 14 of 20 at each level | every mutant caught at both partitions | signoff, route 7 |
| ECO size | at most 300 instances added or moved per ECO | 8 added, 0 moved (A and B together) | ECO route 2 |
| Full sign-off | SIGNOFF PASS at every level | compute tile **SIGNOFF PASS** (27 checks), ECO compute tile **SIGNOFF PASS** (28 checks), memory tile **SIGNOFF PASS** (28 checks); quad and ECO quad not signed off (setup, slew and the IR tool row) | route 7, ECO route 2, route 6, quad route 6 |
| Flat timing of the hierarchy | no negative slack | func slow setup -52.9 ps; func fast and shift at both corners pass | `flat-timing`, quad route 6 |

## Status

The design is **not signed off** at the quad.
The RTL is frozen, with the changes after freeze that the plan lists with their reasons (RTL freeze).
Both partitions and the ECO revision's compute tile are signed off.
The figures come from stages run one after another on one build, with `-o` on the stages that had not changed, not from one uninterrupted `make signoff`: its rules for the ECO revision are new and have not yet run end to end.

Closed:
- the compute tile: **SIGNOFF PASS** on route 7. Route 6's hold miss at the load-return queue inputs and its clock slew at one port register, both from the tree stage's moves of port registers between leaves, are fixed by the post-route fix stage (`5_2_fix`) on the routed database: the register that hung on a branch net moved to a leaf, and 21 hold buffers went in, with 16 nets routed again to 0 violations
- the memory tile: **SIGNOFF PASS** on route 6, with setup +15.4 ps and hold +5.7 ps, run again in this build's sign-off folder with `record` passing (28 checks)
- the ECO revision's compute tile: **SIGNOFF PASS** on ECO route 2, with frozen pins, pin order, outline and clock tree against route 7's tile, equivalence with the patched netlist, and 8 cells added; its own checks (the four-state reset check on the patched RTL, scan shift of its final netlist alone and through the quad) pass
- the partitions' timing views: OpenSTA's `write_timing_model` sets the constraints' derates aside, so the views' setup and hold arcs were optimistic (17 ps at SS on a tile link input). Each check arc now takes the derates, timed again at each input, and the quad's run on the views reads its worst input within 7.7 ps of flat timing, where quad route 5 read 30 ps better
- the quad's shift-mode hold at its scan inputs, its router leftovers beside the memory tile, its VSS drop at the clock's delay chains, and its `levels` check
- the ECO quad: `make eco-quad` makes its database (the base quad's, used only while the ECO tile's pins equal the base tile's) and its GDS with the ECO tile's layout; its `frozen` check passes against the base quad's DEF, and `make signoff` also signs off both ECO configurations and runs the ECO revision's own checks (`make eco-checks`)
- the hand-off views of both revisions (`make handoff`, made from quad route 6) and the pin order check, which passes at every level

Open (each with its figure in `signoff/pending`):
- the quad's setup: -50.1 ps at SS at tile 3's east_peer_up, 6 endpoints. The tile link inputs and two memory tile inputs carry three to five hold buffers from the tree stage's hold repair, and fast-corner hold at the worst of them is +46.1 ps. Timed with five of them bypassed, setup reads -13.3 ps at m_axis_tready with hold at least 13.2 ps in both modes, so the next change is a post-route step that takes such buffers out. The configuration bus into the bridge (-10.8 ps) runs under the memory tile through the south strip
- flat timing -52.9 ps on the same input (the quad's own miss above)
- the quad's slew: 163 pins over 250 ps at SS. Memory bus hops that step in height between channels, and the configuration bus, go round through the strips on M3 and M4. Three attempts missed it: CUGR with critical nets, every repeater at its memory pin's height (twice the overflow at global route) and the bus nets released to the post-route repair (169 pins after its route)
- the quad's IR drop check, which draws each partition's power at one node at its centre; it stands as a `tool:` row with the grid's own strap calculation in its place (tried again with signoff 1.6d on quad route 6: VDD 4.96% at that node)
- the own port-register check at every level; the memory tile's after three different attempts
- the quad's own hand-off Liberty, which its view script still writes with underated check arcs (the partitions' views take the derates)
- release 1.0, which waits for the quad

## Building

The project needs these tools, all on the machine it was built on:

- `signoff`, the sign-off command, which makes every sign-off check; only its SIGNOFF PASS counts as signed off
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13
- `rumur` from Debian, for `make model` only

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at every level, the compute tile through global placement with its floorplan and scan checks, and `signoff run --early` at every level.
`make signoff` rebuilds every level and runs the full sign-off and the project's own checks, which takes hours.
`make model` runs the protocol models.
`make eco-sources` makes the ECO revision's RTL, bench and documents under `build/eco/`, `make eco-synth` synthesizes it, `make eco-compute_tile` runs the physical ECO on the routed compute tile, `make eco-quad` makes the ECO quad and `make eco-checks` runs the own checks on the ECO files.

Make `build/` a link to a folder outside the clone (for example under `/var/cache`) before building.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the quad testbench, the reference model, the SRAM model and the protocol models |
| `constraints/` | SDC files by level and mode |
| `flow/` | synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `eco/` | the ECO patches and the make rules that apply them, synthesize the ECO revision and run the physical ECO |
| `scripts/`, `tests/cases/` | the project's own checks and the bad inputs that show each one failing |
| `doc/` | plan, interface specification, design review, verification and integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |
