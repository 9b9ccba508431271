# Sado-RTI

Sado-RTI is the displaced micro-triangle intersection unit of a ray-tracing core. Traversal sends it one 176-bit job for each ray and base triangle. The block marches the ray through the triangle's height shell in 16 samples, picks the first sign change against the displaced surface, refines the crossing with two secant steps and returns a 64-bit result. Eight identical tiles (`sado_tile`) do the arithmetic, and the top (`sado_top`) holds 256 lattices in eight 256x64 banks, a 64-entry job queue in three 64x64 register files, the dispatcher, the lattice rotation and an AXI4-Lite register file on a divided clock. Both levels are hardened on ASAP7 for 909 ps (1.1 GHz) at the slow corner.

![top-pass-14, routed (make pictures, c6037f8), in the 537.3 x 268.65 um floorplan: hub with lattice banks and queue register files on the west, 2 x 4 tiles, central channel and east strip](runs/pictures/top_route.png)

The design is **not signed off** as a whole. The tile is: tile-pass-6, on the current RTL and a new clock tree, ends its whole sign-off run in SIGNOFF PASS (signoff-tile-8), and its 39 march and secant stages all lie within 60% to 100% of the period. The top is routed on the current RTL in the floorplan that meets the outline goal, and `make top-gds` runs end to end. Its latest layout, top-pass-14, passes setup and hold at every corner and mode, port skew, gate simulation, equivalence and the bench in its whole sign-off run (signoff-top-3, SIGNOFF FAIL); open are one M6 short and three M6 spacings left by the router above the job queue (so LVS fails), one pin's slew (324.4 ps against 320 ps), the divider's clock slew at TT (102.6 ps against 60 ps), VDD drop (1.55% against 1.5%) and 14 markers of V7.AUX.1 at the south edge of the job queue's low register file, as in top-pass-12; every other judged rule clean. Every open item is in `signoff/pending`, and runs/seventh-pass.rst has the runs of this pass.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 909 ps, WNS >= 0 | tile-pass-6: +35.8 ps (sign-off); top-pass-14: met at every corner and mode (sign-off); top-pass-12: met, WNS +27.5 ps (sign-off) | signoff-tile-8, d5477a5; signoff-top-3, c6037f8; signoff-top-2, 7f3aa9b |
| hold at FF | no violation | tile-pass-6: +11.2 ps at FF, +33.1 ps at SS (sign-off, both modes); top-pass-14: met at every corner and mode (sign-off); top-pass-12: -1.6 ps at FF on one scan input | signoff-tile-8; signoff-top-3, c6037f8; signoff-top-2, 7f3aa9b |
| AXI clock | 1818 ps, divided and synchronous | defined on a named buffer after the divider; its hold and setup are in the top's sign-off run | 93580f2 |
| clock insertion | 600 ps to any flop or SRAM, 720 ps through the divider | flat at SS with tile-pass-6 (own check): top-pass-14 619.4 ps at most (a lattice lane register), missed, 530.9 ps through the divider; top-pass-12 599.1 ps, met, 464.7 ps through the divider | clock-check-9, c6037f8; clock-check-8, 7f3aa9b |
| clock skew | 100 ps, 80 ps inside a tile | tile-pass-6: 76.6 ps (sign-off's clock skew); flat at SS (own check): top-pass-14 163.0 ps across the block, top-pass-12 152.5 ps, and 82.1 ps inside each tile, missed; port registers within 45.5 ps of the mean arrival at every corner in top-pass-14 (sign-off; 46.0 ps in top-pass-12) | signoff-tile-8; clock-check-9 and signoff-top-3, c6037f8; clock-check-8, 7f3aa9b |
| tile latency | at most 88 cycles, identical for every job | 70 cycles on every job (min = max), sign-off goals; 70 on every job of tile-pass-6's routed netlist | signoff-tile-8; gate-workload-tile on tile-pass-6, d5477a5 |
| block latency without contention | at most 108 cycles | 81 cycles on the RTL (bench); 81 on top-pass-6's routed netlists with tile-pass-5 (old RTL) | function-3, d5477a5; gate-workload-1 on top-pass-6 |
| throughput on the workload | at least 7 jobs per 16 cycles | 8.00 jobs per 16 cycles on the RTL; 8.00 on top-pass-6's routed netlists | function-3, d5477a5; gate-workload-1 on top-pass-6 |
| cells per tile (plan 26,000, limit 52,000) | at most 52,000 | 47,618 cells, buffers and ties aside; 51,495 synthesized (sign-off) | signoff-tile-8 |
| cells of the top's own logic (plan 15,000, limit 30,000) | at most 30,000 | 13,217 cells at placement; 11,238 synthesized (sign-off size check) | check-top on top-pass-6; signoff-top-1 |
| utilization | 58% tile, 54% top | tile 56.5% at placement (tile-pass-6), and its final cells (8,622.6 um2) fill 58.6% of the core, over 58% (listed in `signoff/pending`); top 52.5% by the specification's definition at placement of top-pass-7 | check-tile on tile-pass-6; signoff-tile-8; check-top on top-pass-7, d5477a5 |
| outline | 2:1, die area at most 15,250 um2 tile and 144,400 um2 top | tile 116.64 x 130.68 um (15,242.5 um2); top 537.3 x 268.65 um (144,346 um2 in sign-off's goal check), routed | signoff-tile-8; signoff-top-3, c6037f8 |
| SLVT share | at most 35% a level | tile 8.3% of 59,903 cells at placement; top 6.0% of 13,895 cells at placement | check-tile on tile-pass-6; check-top on top-pass-7 |
| march and secant stages | worst path of every stage between 60% and 100% of the period at SS, routed | tile-pass-6: all 39 stages within 60% to 100%, secant span at 93.3% (52.7% in tile-pass-5) | stage-timing-report on tile-pass-6, d5477a5 |
| register fanout | at most 24 loads a register in the routed tile | tile-pass-6: largest 24, 0 of 8,396 over 24 | check-register-fanout on tile-pass-6, d5477a5 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.155% (sign-off); top-pass-14: VDD 1.55%, top-pass-12: 1.89%, at the clock leaf buffers between the two columns of lattice banks, missed; VSS within 1.5% (sign-off) | signoff-tile-8; signoff-top-3, c6037f8; signoff-top-2, 7f3aa9b |
| DRC, LVS | clean | tile-pass-6: DRC and LVS PASS; top-pass-14: LVS one short on M6 (router), DRC 14 markers of V7.AUX.1 at the south edge of the job queue's low register file, as in top-pass-12; every other judged rule clean; top-pass-12: LVS PASS, DRC 14 markers of V7.AUX.1 at a register file's edge | signoff-tile-8; signoff-top-3, c6037f8; signoff-top-2, 7f3aa9b |
| electrical (slew, capacitance, fanout) | the sign-off command's limits | tile-pass-6: PASS; top-pass-14: one pin at 324.4 ps against 320 ps at SS, missed; top-pass-12: PASS; the divider's clock pin 102.6 ps of clock slew at TT in top-pass-14 (206.8 ps in top-pass-12, limit 60 ps) | signoff-tile-8; signoff-top-3, c6037f8; signoff-top-2, 7f3aa9b |
| scan | full scan, clock gating | tile-pass-6: 4 chains shifted intact on the routed netlist (2,739 shifts checked on each); top-pass-6: all 8 chains shifted intact on the final netlist with the tiles as chain models | scan-shift on tile-pass-6, d5477a5; scan-shift on top-pass-6, 0b179f5 |
| mutants, coverage | the sign-off command's bars | tile 29 of 30 and 20 of 20 (signoff-tile-7's survivor, mutant 25, is proved harmless under the tile's input rules in formal-1), lines and branches 100%; top 30 of 30 and 20 of 20, lines 750 of 750 and branches 312 of 312 | signoff-tile-8; formal-1; function-3, d5477a5 |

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
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode), each read back |
| `make stage-timing-report`, `make fanout-report` | the routed tile's stage timing and register fanout reports for integration |
| `make gate-workload` | the sustained workload on the routed netlists of the tile and of the top, with latency and throughput |
| `make pictures` | the layout pictures in `runs/pictures/` |
| `bash .ci/run` | the continuous-integration run |

Results go to `build/`, which a fresh checkout creates empty. `python3 tests/gen_cases.py --seed 1` writes the bench vectors in `tests/cases/` from the reference model in `model/`.

## Documents

The specification, the interface, the integration notes and the design review table are in `doc/`. The run records are in `runs/`.

## Status

RTL freeze was declared at 6e8680f. Since then the RTL has changed only for reasons from reports (runs/sixth-pass.rst, RTL changes): the secant span stage (stage check), two tile assertions (gate simulation), the top's input ports and two wide selects (sign-off setup), and the ready outputs' reset gate (a bench finding against the requirements' reset rule).

Closed so far:

- The tile is signed off on the current RTL: tile-pass-6's whole sign-off run ends in SIGNOFF PASS (signoff-tile-8): setup +35.8 ps, hold +11.2 ps, DRC, LVS, equivalence, gate simulation, IR drop 0.155%, coverage 100%, mutants 29 of 30 and 20 of 20. All 39 march and secant stages lie within 60% to 100% of the period, and no register drives more than 24 loads.
- The top is routed on the current RTL in the outline goal's floorplan, and `make top-gds` runs end to end (top-pass-12). Its latest sign-off run (signoff-top-3, top-pass-14) passes setup and hold at every corner and mode, port skew, equivalence, crossings, gate simulation, bench, coverage and mutants.
- Fixes at their causes this pass (runs/seventh-pass.rst): scan chain tails start at the tile's own output; the core reset synchronizer stands at the central channel's mouth and the credit register in the channel, with the placement's stale buffers taken off their nets; the repair stage legalizes its split buffers; the divider is clocked from the trunk, so that aclk and clk keep step at both corners (aclk ran 182 ps ahead at FF before).
- The top's job, fill and credit inputs are registered at the port, and the ports still close as soon as the core reset asserts; bench, coverage (750 of 750 lines, 312 of 312 branches) and mutants (30 of 30, 20 of 20) pass.
- The tile's surviving mutant 25 is proved harmless under the tile's input rules (formal-1, runs/mutants.rst).

Open, each with its figure in `signoff/pending`:

- Top sign-off (signoff-top-3): the router's M6 short and spacings above the job queue (LVS fails on the short), one pin's slew at SS, the divider's clock slew at TT, VDD drop 1.55%, and 14 markers of V7.AUX.1 at the south edge of the job queue's low register file, as in top-pass-12; every other judged rule clean.
- Own clock check, flat at SS: skew 163.0 ps across the block (limit 100 ps), 82.1 ps inside each tile (limit 80 ps), insertion 619.4 ps (limit 600 ps; 599.1 ps in top-pass-12).
- The repair on the routed database is off: a new detailed-route session takes up every wired net again (over 500,000 violations), so the repair at global route must meet the margins on its own.
- The tile's final cells fill 58.6% of its core, over 58%.

Not run in this pass: flat timing, the top's scan shift and the gate-level workload on the current routed top; `make handoff` on the final databases; the release run. The last figures of these are from top-pass-6 and tile-pass-5 (runs/sixth-pass.rst).
