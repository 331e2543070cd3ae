# Orbetello-MET

Orbetello-MET is one quad of a radio-baseband DSP array in ASAP7 at 983.04 MHz: four triggered-instruction compute tiles (one hardened block placed four times), a shared memory tile with eight SRAM banks, and the top with its AXI4-Lite slave, clock divider and link control.
Tiles pass 32-bit words to their neighbors, and to the neighbor quads north and south, over registered links under credits.
The quad is a strip about 6.5 times as wide as it is tall, so that sixteen quads stack in one column.

![Placed compute tile](runs/compute_tile_place.png)

The placed compute tile: data SRAMs A and B at the east edge, the code SRAM on the south edge, units coloured.

## Targets and results

Placement figures are from commit `2d7c1ba` (placement 2, `runs/place_2.rst`; the quad's overflow from its rerun at `8e8e0d9`), mutant figures from commit `576e4df`, and testbench figures from commit `f9b3fd7`, where `make ci` passes on a clean clone in 9 min 36 s. Every run is recorded in [runs/](runs/).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 983.04 MHz (1,017.2 ps), WNS no worse than -51 ps at placement | compute tile -5.9 ps, memory tile +1.4 ps, quad +76.4 ps (placement, ideal clocks); hold and the fast corner not yet timed | placement 2 |
| Size | about 123,000 cells, 20 SRAMs | 154,314 cells at synthesis (4 x 34,198 + 13,518 + 4,004), 20 SRAMs; MAC_COLUMNS = 1, the setting nearest | placement 2 |
| Utilization per partition | at most 46% | compute tile 43.1%, memory tile 45.5% | placement 2 |
| Channels | at most 10 um | 10 um | placement 2, floorplan check |
| Quad outline | about 6.5 times as wide as tall | 835.1 x 120.1 um (7.0) | placement 2 |
| SLVT share | at most 32% of cells | 0% at every level (LVT and RVT only) | synthesis, `slvt-share-*` |
| Scan chains | 8 per partition, 4 at the top | 8, 8 and 4, each shifts a pattern end to end | placement 2, `scan-shift-*` |
| Port budgets | 40%, 45%, 50%, 55% of cfg_clk | constraints pass `signoff --early` at every level | placement 2 |
| MAC rate | at least 1.9 MACs per column per cycle | 1.926 | bench `workload` |
| Load return | within 7 cycles | a slot fires on the data 6 cycles after the load | bench `banks` |
| Testbench | every run passes | 10 of 10 runs pass on the RTL | `make ci` |
| Mutants | 26 of 30 and 14 of 20 at each level | compute tile 29 and 16, memory tile 30 and 18, quad 29 and 18 | `make ci` |
| Layers | tile M5, memory tile M6, top M7 | set in the flow, held by the floorplan check; not routed yet | |
| Static IR drop | 1% per partition, 2% top | not measured yet | |
| Routing, DRC, LVS, full sign-off | SIGNOFF PASS at every level | not run yet | |

## Status

The design is **not signed off**.
Every level is synthesized at full size and placed on its designed floorplan with scan in, and timing at placement is within 6 ps of the period at every level.
Clock trees, routing, GDS, hand-off views and the full `signoff run` of each level have not been run yet; nor have coverage, gate-level simulation, equivalence, flat timing of the hierarchy and IR drop.

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`), the integration notes, and the design review with two rounds of findings (`doc/design_review.rst`)
- two Murphi models of the link protocol and the load pipeline (`make model`, `doc/models.rst`); their counterexamples are bench tests or rules in the specification
- RTL of every unit, the self-checking testbench with its reference model (`doc/verification.rst`)
- constraints by mode and level, synthesis, floorplan, power grid, scan and placement of every level
- the project's own checks: four-state reset check (Icarus), scan shift through every chain, SLVT share, and the floorplan and scan target check, each seen to fail on a bad input in `tests/cases/`

Open:
- mutants that no test catches yet are listed in `doc/verification.rst`; the levels meet their mutant bars
- the quad is about 25% over the planned 123,000 cells (listed in `signoff/pending` as `quad_cells` and `quad_aspect_ratio`) at synthesis and 7.0 times as wide as tall against 6.5, because the compute tile needs about 34,000 cells for the function that the plan asks for (`doc/plan.rst`, Cell counts)
- global-route overflow of 395 in the quad, on the memory buses over tiles 0 and 1, and about 370 memory-bus pins over the slew limit with average wire RC; both are for the routing pass
- clock trees, routing, GDS, hand-off views, ECOs A and B, and every sign-off check beyond those that `make ci` runs

## Building

The project needs these tools, all on the machine it was built on:

- `signoff`, the sign-off command, which makes every sign-off check; only its SIGNOFF PASS counts as signed off
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13
- `rumur` from Debian, for `make model` only

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at every level, the compute tile through global placement with its floorplan and scan checks, and `signoff run --early` at every level.
`make signoff` rebuilds every level and runs the full sign-off and the project's own checks, which takes hours.
`make model` runs the protocol models.

Make `build/` a link to a folder outside the clone (for example under `/var/cache`) before building.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the quad testbench, the reference model, the SRAM model and the protocol models |
| `constraints/` | SDC files by level and mode |
| `flow/` | synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/`, `tests/cases/` | the project's own checks and the bad inputs that show each one failing |
| `doc/` | plan, interface specification, design review, verification and integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |
