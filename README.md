# Sado-RTI

Sado-RTI is the displaced micro-triangle intersection unit of a ray-tracing core. Traversal sends it one 176-bit job for each ray and base triangle. The block marches the ray through the triangle's height shell in 16 samples, picks the first sign change against the displaced surface, refines the crossing with two secant steps and returns a 64-bit result. Eight identical tiles (`sado_tile`) do the arithmetic, and the top (`sado_top`) holds 256 lattices in eight 256x64 banks, a 64-entry job queue in three 64x64 register files, the dispatcher, the lattice rotation and an AXI4-Lite register file on a divided clock. Both levels are hardened on ASAP7 for 909 ps (1.1 GHz) at the slow corner.

![top-pass-3 after the clock tree: hub with banks and queue macros on the west, 2 x 4 tiles, east strip](runs/pictures/top_cts.png)

The design is **not signed off** as a whole. The tile is: tile-pass-5 (the tile flow of 67bd52a) ends its whole sign-off run in SIGNOFF PASS (signoff-tile-7). The top is not: top-pass-3 was routed down to 27 violations at the west edge of the first tile column, and its routing was ended before it finished, so the top has no final database, GDS or sign-off run. Figures of the top marked "estimate" rest on the tile's clock tree model and on estimated parasitics.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 909 ps, WNS >= 0 | tile-pass-5: +22.5 ps (sign-off); top-pass-3: +6.5 ps at global route after the repair stage (own timing, estimate) | signoff-tile-7, 67bd52a; top-pass-3, a532bcd |
| hold at FF | no violation | tile-pass-5: +8.1 ps (sign-off, both modes); top-pass-3: +5.1 ps at global route (flow, fast corner alone) | signoff-tile-7; top-pass-3 |
| AXI clock | 1818 ps, divided and synchronous | defined on a named buffer after the divider; its hold and setup are in the top's sign-off run | 93580f2 |
| clock insertion | 600 ps to any flop or SRAM, 720 ps through the divider | branches balanced to 657.8 ps at SS, counting the tile's flops with the clock tree model's 266.7 ps (estimate); the far tile's pin is about 374 ps from the clock pin; missed | top-pass-3, a532bcd |
| clock skew | 100 ps, 80 ps inside a tile | tile: port registers within 11.5 ps of the mean arrival (sign-off clocks check); tile tree stage 229 to 286 ps at SS (estimate, tile-pass-3); the own check across both levels has not run, for want of a routed top | signoff-tile-7 |
| tile latency | at most 88 cycles, identical for every job | 70 cycles on every job (min = max), sign-off goals | signoff-tile-7 |
| block latency without contention | at most 108 cycles | 81 cycles | function-2, 42eceea |
| throughput on the workload | at least 7 jobs per 16 cycles | 8.00 jobs per 16 cycles | function-2, 42eceea |
| cells per tile (plan 26,000, limit 52,000) | at most 52,000 | 46,983 cells, buffers and ties aside (sign-off size check); 50,748 synthesized | signoff-tile-7; trial-tile-3 |
| cells of the top's own logic (plan 15,000, limit 30,000) | at most 30,000 | 13,175 cells at placement | check-top on top-pass-2 |
| utilization | 58% tile, 54% top | tile 55.5% at placement; top 48.4% by the specification's definition | check-tile on tile-pass-4, check-top on top-pass-2 |
| SLVT share | at most 35% a level | tile 10.2%, top 5.2% at placement | check-tile, check-top |
| march and secant stages | worst path of every stage between 60% and 100% of the period at SS, routed | tile-pass-5: secant span at 52.7% (missed), the other 38 inside | check-stage-timing on tile-pass-5 |
| register fanout | at most 24 loads a register in the routed tile | tile-pass-5: largest 24, 0 of 8,232 over 24 | check-register-fanout on tile-pass-5 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.16% on VDD, 0.17% on VSS; top not run | signoff-tile-7 |
| DRC, LVS | clean | tile: DRC and LVS PASS; top not routed to the end | signoff-tile-7 |
| electrical (slew, capacitance, fanout) | the sign-off command's limits | tile-pass-5: PASS, slew 264.6 ps at worst against 320 (tile-pass-4 had 46 to 50 SE pins over) | signoff-tile-7; signoff-tile-5 |
| scan | full scan, clock gating | tile-pass-5: 4 chains of 2,058 flops shifted intact on the routed netlist; top: 8 chains shifted intact on top-pass-1's global-route netlist with the tiles as chain models | scan-shift; scan-shift trial, bf5a75e |
| mutants, coverage | the sign-off command's bars | tile 29 of 30 and 20 of 20, lines 386 of 386 and branches 173 of 173; top not run in this pass | signoff-tile-7 |

## Using the repository

You need the installed tools of the ASAP7 machine: Yosys with read_slang, Verilator 5, Icarus Verilog, OpenROAD and the OpenROAD flow scripts in `$FLOW_HOME`, KLayout with its Python module, Python 3 with pytest, and the sign-off command `signoff`, which is the project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the project's own tests: the reference model's checks (the test command that CI runs) |
| `signoff run signoff/tile.toml --only lock,design,bench` | the tile's bench on the RTL (likewise `signoff/top.toml`) |
| `make tile-views` | the tile from RTL to its routed database, GDS and sign-off views (LEF, Liberty and SPEF per corner, netlist) |
| `make top-gds` | the top from RTL to GDS, with the tile as a hardened block |
| `make signoff` | both levels to GDS, the sign-off command on each, and the own checks below |
| `make check-own`, `make four-state`, `make scan-shift` | flat timing, clock insertion and skew, stage timing and register fanout; the four-state simulation; the scan shift simulation |
| `make check-tile`, `make check-top` | the floorplan, scan and settings checks on the placed levels |
| `make pictures` | the layout pictures in `runs/pictures/` |
| `bash .ci/run` | the continuous-integration run |

Results go to `build/`, which a fresh checkout creates empty. `python3 tests/gen_cases.py --seed 1` writes the bench vectors in `tests/cases/` from the reference model in `model/`.

## Documents

The specification, the interface, the integration notes and the design review table are in `doc/`. The run records are in `runs/`.

## Status

Closed so far:

- The tile is signed off: tile-pass-5's whole sign-off run ends in SIGNOFF PASS (signoff-tile-7): setup +22.5 ps, hold +8.1 ps, slew 264.6 ps at worst, DRC, LVS, equivalence, gate simulation, IR drop 0.17%, coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20. Its chains shift intact on the routed netlist, and no register drives more than 24 loads.
- The bench passes at both levels with every result checked against the reference model by tag. The four-state simulation passes.
- The tile rebuilds from the committed files into an empty build folder with `make tile-views` (this pass, on a new machine); the top rebuilds through global route and its repair stage.
- The scan enable nets have buffer trees at both levels, although the functional constraints hold scan_en at 0.
- The mirrored tiles' pins are on the top's tracks (all edge pins on M4), and the top's job and fill pins are spread along the west edge.
- CI (`.ci/run`) passes on a clean clone of 7eb535f in about 32 minutes.

Open, each with its figure in `signoff/pending` or in runs/fourth-pass.rst:

- The top has no routed database: top-pass-3's detailed routing stayed at 27 to 43 violations from its twentieth iteration on, all where its wires meet the first tile column's edge pins, against the tile abstract's obstructions, and was ended in its 44th iteration. Routing strips beside the tiles' pin edges (a7202d8) let a trial route top-pass-3's clock tree database to no violation in seven iterations; top-pass-4, with them, was still in detailed routing at the session's end. So the top has no GDS, sign-off run, flat timing, clock check across both levels or scan shift on its final netlist.
- The tile's secant span stage is at 52.7% of the period, under the 60% floor (RTL unchanged).
- The top's clock insertion: branches balanced to 657.8 ps at SS (estimate) against 600 ps; the trunk alone takes the far tile's pin to about 374 ps.
- RTL freeze is not declared, because the top's sign-off has not run whole.

The open items are listed in `signoff/pending` with their figures, and `runs/index.rst` gives the runs behind them.
