# Orbetello-MET

Orbetello-MET is one quad of a radio-baseband DSP array in ASAP7 at 983.04 MHz: four triggered-instruction compute tiles (one hardened block placed four times), a shared memory tile with eight SRAM banks, and the top with its AXI4-Lite slave, clock divider and link control.
Tiles pass 32-bit words to their neighbors, and to the neighbor quads north and south, over registered links under credits.
The quad is a strip 6.5 times as wide as it is tall, so that sixteen quads stack in one column.

![Routed quad](runs/route_19_quad_final.png)

The routed quad of route 19, 807.1 x 124.5 um (`make final-picture-quad`): the memory tile at the west end and tiles 0 to 3, with the top's cells in the strips and channels. Route 20's quad adds two buffers and two larger repeaters, which the picture does not show at this scale.

## Targets and results

Release 1.0 is route 12 (`runs/route_12.rst`): one `make signoff` from a clean checkout of commit `b6a326a`.
Route 16 (`runs/route_16.rst`) built every level and the ECO revision from an empty build folder at commit `b9359fd` (ECO patches at `33e1903`), by level targets rather than one `make signoff`; its quad came closest to closing (-0.14 ps at one port).
Route 17 (`runs/route_17.rst`) built every level again from an empty build folder at commit `bf5e828`, with the compute tile's north and south budgets changed, and finished its quad at `0eb82b4`, whose changes are to the Makefile alone; its partitions and ECO tile are signed off, its quad misses setup at five input ports, and no ECO quad was built on it.
Route 18 (`runs/route_18.rst`) rebuilt route 17's quad from its tree stage with a shorter clock trunk and was stopped after detailed routing.
Route 19 (`runs/route_19.rst`) rebuilt the quad from its power grid stage at commit `b42678b`, on route 17's partitions, with the receiving side of valid, tag and credit given 2% more of the hop.
Route 20 (`runs/route_20.rst`) took route 19's quad from its hold-buffer trim through the new routed slew repair at commit `047decb`, and built and signed off the ECO quad on it; its figures are the quads' in the last column.
`runs/runs.csv` has a row per run and `runs/signoff.csv` the figures of the last recorded sign-off of each configuration.

| Target | Specification | Release 1.0 (route 12) | Route 16 | Route 17 (partitions), route 20 (quad, ECO quad) |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 983.04 MHz (1,017.2 ps) | compute tile +0.17 ps, ECO tile +0.17 ps, memory tile +15.4 ps, quad +5.3 ps, ECO quad +5.3 ps; flat timing +8.8 ps | compute tile +5.3 ps, memory tile +10.3 ps, ECO tile +5.9 ps; quad -0.14 ps and ECO quad -0.08 ps at one input port (`north_rx_tag[6]`); flat timing func slow passes | compute tile +6.1 ps, memory tile +10.3 ps, ECO tile +6.6 ps; quad -12.4 ps at `m_axis_tready` and -1.2 ps at `east_peer_up` at sign-off, ECO quad -12.4 and -1.3 ps there (route 17's quad: -9.1 ps at `north_rx_valid[2]`) |
| Hold | no negative slack | compute tile +4.06 ps, ECO tile +4.18 ps, memory tile +5.7 ps, quad +5.9 ps in both modes | compute tile +10.5 ps, memory tile +10.3 ps, ECO tile +10.9 ps; quad +4.7 ps (func) and +1.5 ps (shift) at sign-off; flat timing func fast -7.1 ps at `south_tx_valid[0]` | compute tile +6.8 ps, memory tile +10.3 ps, ECO tile +8.1 ps; quad and ECO quad +4.7 ps (func) and +5.7 ps (shift) at sign-off |
| Hop into the neighbor quad | one cycle from output register to input queue, both quads' sides and the skew between them included | not budgeted (40% on each side) | each output and the input it drives add up to 1,088.4 ps for 100 ps of inter-quad skew (Integration notes, Abutment); met but for the -0.14 ps above | the compute tile's north and south outputs at 72% (`link_up` 76%) and inputs at 57%, minimum delays -60 ps out and -40 ps on `rx_data`, met at the tile's sign-off; the quad's valid, tag and credit at 64% out and 43% in, and every north and south port met at the sign-off of both quads (worst +5.4 ps at `south_rx_valid[0]`) |
| Margins of the plan (Timing margins) | compute tile 3.6 ps setup and 9.7 ps hold, quad 13.4 ps setup | not met | compute tile met; quad not met | compute tile setup met, hold not met (+6.8 against 9.7 ps); quad not met |
| Size | about 123,000 cells, 20 SRAMs | 154,830 cells at synthesis (4 x 34,210 + 13,989 + 4,001), 20 SRAMs | 154,805 cells at synthesis (4 x 34,207 + 13,981 + 3,996), 20 SRAMs | the same synthesized partitions (34,207 and 13,981 cells) |
| Utilization per partition | at most 46% | compute tile 42.9%, memory tile 45.5% | compute tile 43.0%, memory tile 45.6% after placement (cells and taps with macros over the core); at sign-off, with the repair and hold buffers of the routed design, 46.0% and 47.1% | not read |
| Outline | compute tile 16,300 to 17,100 um2, memory tile 17,700 to 18,700, quad 97,300 to 102,000 | 16,809, 18,298 and 100,460 um2 | 16,809, 18,298 and 100,484 um2 | 16,809 and 18,298 um2 for the partitions; quad unchanged |
| Quad aspect | about 6.5 times as wide as tall | 806.5 x 124.5 um (6.48) | 807.1 x 124.5 um (6.48) | unchanged |
| Channels | at most 10 um | 10 um | 10 um | unchanged |
| SLVT share | at most 32% of cells | 0% at every level | 0% at every level, in the synthesized and final netlists | 0% in both partitions' synthesized and final netlists, and in route 20's quad (`make slvt-share-quad`) |
| Scan chains | 8 per partition, 4 at the top | every chain shifts, 44 through the quad, and the ECO tile's 8 | every chain shifts at both partitions in the placed database and the final netlist; all 44 chains shift through the quad in its placed database and final netlist (195 to 863 flops a chain) | every chain shifts at both partitions in the placed database and the final netlist; route 20's quad: all 44 chains shift in its final netlist, with the base tile and with the ECO tile (its placed database is route 19's, where they shift too) |
| Port registers near the mean arrival | own limit 15 ps (10 ps memory tile) | missed at every level after three attempts | compute tile -13.5 to +19.5 ps (slow), memory tile -17.8 to +23.0 ps (slow), quad -14.4 to +18.5 ps (slow) and -19.9 to +15.4 ps (fast), missed | compute tile -26.3 to +31.4 ps (slow) and -15.8 to +24.3 ps (fast), memory tile -17.8 to +23.0 ps (slow) and -12.6 to +13.3 ps (fast), quad -24.4 to +23.2 ps (slow) and -31.5 to +17.1 ps (fast) in routes 19 and 20, missed |
| Static IR drop | 1% per partition, 2% top | partitions pass; quad VDD read at one node per partition (Status) | compute tile 0.43%, memory tile 0.72%; quad's own grid measured at 0.84% (VDD) and 0.98% (VSS) by `make ir-map-quad`, while the sign-off's `ir` check still reads 4.95% at one node (`tool:` row) | partitions pass (`ir` in their sign-off); quad's own grid measured at 1.08% (VDD) and 0.83% (VSS) by `make ir-map-quad` (route 20); the `ir` check of both quads tried again with signoff 1.6d, 4.95% at one node as before (`tool:` row) |
| Routing, DRC, LVS | clean | 0 router violations, `routing`, `drc` and `lvs` pass at every level | 0 router violations at every level; `routing`, `drc` and `lvs` pass at every level | partitions: 0 router violations, `routing`, `drc` and `lvs` pass; quad: 0 router violations after the post-route fix and after the routed slew repair, `routing`, `drc` and `lvs` pass in both quads |
| Slew and capacitance | 250 ps | partitions pass; quad 147 pins over at SS | partitions pass; quad 11 pins over at SS (9 on request hops into the memory tile), capacitance passes | partitions pass; quad and ECO quad 7 pins over at SS and TT, 6 at FF, all request hops into the memory tile's east edge (worst `u_memory/tile1_req_wdata[8]` 591 ps), capacitance passes; route 19's quad 23 pins (worst 850 ps on a configuration read-back net) |
| Memory bus lanes at the quad's global route | every bus net on its lane, overflow near zero | 180 nets off their lanes, 152 in a strip, 632 on M2 to M5; overflow 1,589 | 58, 36 and 58; total wire overflow 167 tracks | 51, 23 and 51; total wire overflow 75 tracks (route 19's global route, which route 20 keeps) |
| MAC rate | at least 1.9 MACs per column per cycle | 1.926 | 1.926 | 1.926 |
| Load return | within 7 cycles | a slot fires on the data 6 cycles after the load | the same RTL | the same RTL |
| Coverage | 90% of lines and branches | compute tile 99.7% and 99.0%, memory tile 100% and 100% | passes at every level | passes at both partitions |
| Mutants | 26 of 30 and 14 of 20 at each level | 30 of 30 and 20 of 20 at the partitions; quad 30 of 30 and 19 of 20, one unreachable survivor (`doc/verification.rst`) | passes at every level | passes at both partitions |
| ECO size | at most 300 instances added or moved per ECO | 8 added, 0 moved | 8 added, 0 moved | 8 added, 0 moved |
| Full sign-off | SIGNOFF PASS at every level | partitions and ECO tile **SIGNOFF PASS**; both quads **SIGNOFF OPEN** (slew and the IR tool row) | compute tile **SIGNOFF PASS** (29 checks), memory tile **SIGNOFF PASS** (29 checks), ECO tile **SIGNOFF PASS** (30 checks); quad **SIGNOFF OPEN** (26 checks pass; `slack` at -0.14 ps, slew on 11 pins, the `ir` tool row and `record` open, each on its pending row; `drc` and `lvs` pass); ECO quad **SIGNOFF OPEN** (27 checks pass, `frozen` among them; the base quad's open items) | compute tile **SIGNOFF PASS** (29 checks), memory tile **SIGNOFF PASS** (29 checks), ECO tile **SIGNOFF PASS** (30 checks); quad **SIGNOFF OPEN** (26 checks pass, `drc`, `lvs` and `levels` among them; `slack` at -12.4 ps, slew on 7 request hops, the `ir` tool row and `record` open, each on its pending row); ECO quad **SIGNOFF OPEN** (27 checks pass, `frozen` among them; the base quad's open items) |
| Flat timing of the hierarchy | no negative slack | passes in both modes at both corners (+8.8 ps, hold +4.1 ps) | func slow and both shift runs pass; func fast hold -7.1 ps at `south_tx_valid[0]` | route 20, with the base tile and with the ECO tile: shift passes at both corners; func slow -6.6 ps at `m_axis_tready` (the quad's own miss) and func fast hold -10.4 ps at `north_tx_tag[1]`, the hop's -100 ps minimum output delay read flat |

## Status

The design is **not signed off**.

Closed at this commit:
- the hop into the neighbor quad is budgeted: each north or south output and the input it drives in the abutting quad share one period less 100 ps of inter-quad skew and one setup uncertainty, and their minimum delays cover the skew for hold, so the quad's sign-off times the hop (Integration notes, Abutment)
- the quad's own grid has a measured static drop, 1.08% on VDD and 0.83% on VSS in route 20 (`make ir-map-quad`, maps in `runs/`)
- the quad's static crossing from the memory tile's read data names its 19 constant bits one by one
- route 15's setup miss at four input ports (tile 3's east link, the stream handshakes into the memory tile) and its four slew pins on configuration nets
- the hop into the neighbor quad meets its budget at every north and south port of route 19's quad, after three attempts that missed it by 0.14 ps (route 16), 9.1 ps (route 17) and more (route 18, a shorter clock trunk, stopped); the receiving side of valid, tag and credit now has 57% of the period (inputs 43%, outputs 64%) because its paths keep hold buffers in front of the tiles' pins
- slew on nets routed far from their estimates: the quad's routed slew repair (plan, Routed slew repair) times slew on the extraction, and in route 20 brought route 19's configuration read-back net (850 ps) and the scan enable of tile 2's north link monitor (422 ps) within the limit, so only request hops into the memory tile stay over it
- the ECO quad is built again on the current constraints and run through sign-off (route 20): SIGNOFF OPEN on the base quad's open items and no other
- the compute tile carries most of the hop's hold share (minimum delays -60 ps on its north and south outputs, -40 ps on `rx_data`) with outputs at 72% (`link_up` 76%) and inputs at 57%; route 17's compute tile, memory tile and ECO tile **SIGNOFF PASS**

Open (each with its figure in `signoff/pending`):
- the quad's setup: -12.4 ps at `m_axis_tready` into the memory tile and -1.2 ps at `east_peer_up` into tile 3 in routes 19 and 20, two ports under the specification's own budgets that route 16 met; the memory tile's clock arrives about 30 ps before the reference register's, and the derates on the two clock paths cost about 63 ps more
- route 20's quads pass their own scan shift, SLVT and pin order checks and miss port registers (-24.4 to +23.2 ps at SS) and flat timing (func fast hold -10.4 ps at `north_tx_tag[1]`, the hop's -100 ps minimum output delay read flat, and func slow -6.6 ps at `m_axis_tready`), with the base tile and with the ECO tile
- the quad's slew: 7 pins at SS in route 20, all request hops into the memory tile's east edge (the slew row's fourth attempt), worst 591 ps
- the review of the strip and channel rails (`doc/design_review.rst`): a channel fed through one M3 strap, the M7 pitch with no share for the other feeds, and the M6 row in each strip; none is fixed, and the measured drop above stays within the top's 2%
- the quad's IR check (`tool:` row, 4.95% at one node), the own port-register check at every level, the quad's cell count, the `record` check against route 12's quad, and the quad's hand-off Liberty without arcs at the AXI4-Lite ports
- no `make signoff` from a clean checkout of this commit as one command has been run, and `make handoff` was not run

## Release 1.0

Release 1.0 is the build of route 12: commit `b6a326a` for the base revision of every level, and `5b0bc94` for the ECO revision, whose only change is the order of the ECO rule.
It is not signed off: both quads end SIGNOFF OPEN on slew and the IR check's `tool:` row; `signoff run --release` was not run, since it requires that nothing is open.
A second clean build of `b6a326a`'s successor `401204f` did not repeat it (compute tile hold -5.6 ps at sign-off, plan, Timing margins), so release 1.0 does not rebuild reliably.
Release 1.1 is not made.

## Building

The project needs these tools, all on the machine it was built on:

- `signoff`, the sign-off command, which makes every sign-off check; only its SIGNOFF PASS counts as signed off
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13
- `rumur` from Debian, for `make model` only

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at every level, the compute tile through global placement with its floorplan and scan checks, and `signoff run --early` at every level.
`make -j3 -k signoff` rebuilds every level and runs the full sign-off and the project's own checks, in about three hours on 15 cores (route 12); each level's stages run on the thread count that the Makefile fixes for it.
`make handoff` then writes the hand-off views of both revisions.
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
