# Sado-RTI

Sado-RTI is the displaced micro-triangle intersection unit of a ray-tracing core. Traversal sends it one 176-bit job for each ray and base triangle. The block marches the ray through the triangle's height shell in 16 samples, picks the first sign change against the displaced surface, refines the crossing with two secant steps and returns a 64-bit result. Eight identical tiles (`sado_tile`) do the arithmetic, and the top (`sado_top`) holds 256 lattices in eight 256x64 banks, a 64-entry job queue in three 64x64 register files, the dispatcher, the lattice rotation and an AXI4-Lite register file on a divided clock. Both levels are hardened on ASAP7 for 909 ps (1.1 GHz) at the slow corner.

![top-pass-6 routed: hub with banks and queue macros on the west, 2 x 4 tiles, east strip](runs/pictures/top_route.png)

The design is **not signed off** as a whole. The tile is: tile-pass-5 (the tile flow of 67bd52a) ends its whole sign-off run in SIGNOFF PASS (signoff-tile-7). The top is routed and has its GDS (top-pass-6, flow of 0b179f5), and its whole sign-off run (signoff-top-1) ends in SIGNOFF FAIL: timing, clocks, IR drop, LVS of the ECO's wiring, slew and the gate simulation miss, as listed in `signoff/pending` and runs/fifth-pass.rst.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 909 ps, WNS >= 0 | tile-pass-5: +22.5 ps (sign-off); top-pass-6: -54.2 ps (sign-off; fill_addr[2] to u_fill_buffer.query_waiting, 23 endpoints), missed | signoff-tile-7, 67bd52a; signoff-top-1, 0b179f5 |
| hold at FF | no violation | tile-pass-5: +8.1 ps (sign-off, both modes); top-pass-6: -5.5 ps at FF, -7.8 ps at SS (sign-off, both modes, lattice lane scan inputs), missed | signoff-tile-7; signoff-top-1, 0b179f5 |
| AXI clock | 1818 ps, divided and synchronous | defined on a named buffer after the divider; its hold and setup are in the top's sign-off run | 93580f2 |
| clock insertion | 600 ps to any flop or SRAM, 720 ps through the divider | top-pass-6 routed: 846.6 ps at most at SS (a gated lane register; own flat check), missed; 709.9 ps through the divider, met; the tree balances at SS to 667.8 ps, counting the tiles with their routed views' 278.1 ps | check-clock-tree on top-pass-6, 0b179f5 |
| clock skew | 100 ps, 80 ps inside a tile | tile: port registers within 11.5 ps of the mean arrival (sign-off); top-pass-6: 356.9 ps across the block at SS (own), 82.0 ps inside each tile (own, flat), port registers up to 150.2 ps from the mean (sign-off, limit 45.5 ps), missed | signoff-tile-7; check-clock-tree and signoff-top-1, 0b179f5 |
| tile latency | at most 88 cycles, identical for every job | 70 cycles on every job (min = max), sign-off goals | signoff-tile-7 |
| block latency without contention | at most 108 cycles | 81 cycles | function-2, 42eceea |
| throughput on the workload | at least 7 jobs per 16 cycles | 8.00 jobs per 16 cycles | function-2, 42eceea |
| cells per tile (plan 26,000, limit 52,000) | at most 52,000 | 46,983 cells, buffers and ties aside (sign-off size check); 50,748 synthesized | signoff-tile-7; trial-tile-3 |
| cells of the top's own logic (plan 15,000, limit 30,000) | at most 30,000 | 13,217 cells at placement; 11,238 synthesized (sign-off size check) | check-top on top-pass-6; signoff-top-1 |
| utilization | 58% tile, 54% top | tile 55.5% at placement; top 48.4% by the specification's definition | check-tile on tile-pass-4; check-top on top-pass-6, 0b179f5 |
| SLVT share | at most 35% a level | tile 10.2%, top 5.2% of 13,217 cells at placement | check-tile; check-top on top-pass-6 |
| march and secant stages | worst path of every stage between 60% and 100% of the period at SS, routed | tile-pass-5: secant span at 52.7% (missed), the other 38 inside | check-stage-timing on tile-pass-5 |
| register fanout | at most 24 loads a register in the routed tile | tile-pass-5: largest 24, 0 of 8,232 over 24 | check-register-fanout on tile-pass-5 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.16% on VDD, 0.17% on VSS; top 2.71% on VDD, 5.21% on VSS at the queue register file u_queue_high, missed | signoff-tile-7; signoff-top-1, 0b179f5 |
| DRC, LVS | clean | tile: DRC and LVS PASS; top: DRC and LVS PASS on the flow's route (signoff-top-early), FAIL after the hold repair rerouted every net (corner spacing on M2 and M3, 6 database shapes missing from the GDS) | signoff-tile-7; signoff-top-early, fc097fb; signoff-top-1, 0b179f5 |
| electrical (slew, capacitance, fanout) | the sign-off command's limits | tile-pass-5: PASS, slew 264.6 ps at worst against 320; top-pass-6: slew 645.9 ps on a repair buffer's input (10 pins over), scan_out[7] without a port buffer, missed | signoff-tile-7; signoff-top-1, 0b179f5 |
| scan | full scan, clock gating | tile-pass-5: 4 chains of 2,058 flops shifted intact on the routed netlist; top-pass-6: all 8 chains shifted intact on the final netlist with the tiles as chain models | scan-shift on tile-pass-5; scan-shift on top-pass-6, 0b179f5 |
| mutants, coverage | the sign-off command's bars | tile 29 of 30 and 20 of 20, lines 386 of 386 and branches 173 of 173; top 30 of 30 and 20 of 20, lines 709 of 709 and branches 294 of 294 | signoff-tile-7; signoff-top-1, 0b179f5 |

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

RTL freeze: declared at 6e8680f, the last commit to change `rtl/`, now that the sign-off command has run whole on both levels (signoff-tile-7 on tile-pass-5, signoff-top-1 on top-pass-6). From here on, coverage runs in CI, and an RTL change needs a reason from a report, a review or a failing test. The open stage-timing and gate-simulation items below are such reasons.

Closed so far:

- The tile is signed off: tile-pass-5's whole sign-off run ends in SIGNOFF PASS (signoff-tile-7): setup +22.5 ps, hold +8.1 ps, slew 264.6 ps at worst, DRC, LVS, equivalence, gate simulation, IR drop 0.17%, coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20. Its chains shift intact on the routed netlist, and no register drives more than 24 loads.
- The top is routed, with its final database and GDS (top-pass-6, rebuilt from synthesis on tile-pass-5's routed views), and the sign-off command has run whole on it in both modes at every corner (signoff-top-1, recorded in runs/signoff.csv): 21 checks pass, among them equivalence, rtl, bench, coverage (100% of 709 lines and 294 branches), mutants (30 of 30, 20 of 20), power (251.5 mW, 240.9 mW of it the SRAM models), levels, crossings and structure. All eight top chains shift intact on its final netlist.
- The divided clock is balanced from the divider's clock pin (fc097fb): top-pass-5 had -127 ps of hold at SS between clk and aclk flops at global route; top-pass-6 has 709.9 ps of insertion through the divider, within 720 ps.
- The repair stage at global route reads the committed constraints one corner a session, and repairs hold in the shift mode too; a hold repair stage on the routed database (`make top-eco`) follows the route.
- The own flat timing and clock checks run on the whole design, about five minutes a session (one had not ended in 75 minutes).
- The bench passes at both levels with every result checked against the reference model by tag. The four-state simulation passes. CI passed on a clean clone of 7eb535f in about 32 minutes.

Open, each with its figure in `signoff/pending` and runs/fifth-pass.rst:

- signoff-top-1 ends in SIGNOFF FAIL: DRC and LVS fail after the hold repair stage rerouted every signal net (the flow's own route had passed both in signoff-top-early), and gatesim, routing, IR drop, slack, clocks and electrical are open.
- Timing at the top: setup -54.2 ps at SS, hold -7.8 ps at SS and -5.5 ps at FF (sign-off); port registers up to 150.2 ps from the mean arrival; the flat check has -31.5 ps of setup and -35.7 ps of hold across the tile boundary at SS.
- The top's clock insertion (846.6 ps at most against 600 ps) and skew (356.9 ps against 100 ps across the block), and 82.0 ps inside each tile against 80 ps, in the own flat check.
- IR drop at the top: 2.71% on VDD and 5.21% on VSS at a queue register file, against 1.5%.
- The top's gate simulation: the tile's assertion single_request fires at time 0 from random start states; it needs a reset-seen guard in the tile RTL.
- The tile's secant span stage is at 52.7% of the period, under the 60% floor.
- The hold repair stage's fourth session (shift, SS) stopped at -18.03 ps with no buffer it could insert, and the final stage was run by hand on the third session's database.

Not rebuilt by one target, and not run in this pass:

- `make top-gds` does not finish on top-pass-6 as committed: the hold repair stage's fourth session stops (FLW-9704), and top-pass-6's final database and GDS were made by running the flow's final and GDS steps by hand on the third session's database. The repair stages' scripts were tidied after top-pass-6 (00c3430, behaviour unchanged), and the flow has not been rerun since.
- Not run on top-pass-6: the four-state simulation and CI (last passed on a clean clone of 7eb535f); the tile's stage timing and register fanout checks are from tile-pass-5, which is unchanged.

The open items are listed in `signoff/pending` with their figures, and `runs/index.rst` gives the runs behind them.
