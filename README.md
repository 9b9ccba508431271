# Sado-RTI

Sado-RTI is the displaced micro-triangle intersection unit of a ray-tracing core. Traversal sends it one 176-bit job for each ray and base triangle. The block marches the ray through the triangle's height shell in 16 samples, picks the first sign change against the displaced surface, refines the crossing with two secant steps and returns a 64-bit result. Eight identical tiles (`sado_tile`) do the arithmetic, and the top (`sado_top`) holds 256 lattices in eight 256x64 banks, a 64-entry job queue in three 64x64 register files, the dispatcher, the lattice rotation and an AXI4-Lite register file on a divided clock. Both levels are hardened on ASAP7 for 909 ps (1.1 GHz) at the slow corner.

![top-pass-17, routed and signed off (make pictures on its database; top-pass-18 differs only in 34 cells' flavour), in the 537.3 x 268.65 um floorplan: hub with lattice banks and queue register files on the west, 2 x 4 tiles, central channel and east strip](runs/pictures/top_route.png)

Both levels end their whole sign-off runs in **SIGNOFF PASS**: the tile (tile-pass-6, signoff-tile-9) and the top (top-pass-18, built from 980cc3e, signoff-top-7), with setup +54.7 ps and hold +3.8 ps at the top, and DRC, LVS, IR drop (1.17%), electrical, clocks, equivalence, gate simulation, bench, coverage and mutants all passed. The own checks pass for flat timing (setup and hold at SS and FF in both modes), scan shift through every chain, the workload on the routed netlists, the stage timing and the register fanout; they miss the clock insertion (614.5 ps against 600 ps) and skew (141.1 ps against 100 ps across the block, 82.1 ps against 80 ps inside each tile), and the tile's final cells fill 58.6% of its core against 58%; those misses stand in `signoff/pending`, so the design is not yet at every target of the specification. Details in runs/eighth-pass.rst.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 909 ps, WNS >= 0 | tile-pass-6: +35.8 ps (sign-off); top-pass-18: +54.7 ps, met at every corner and mode (sign-off); flat across the hierarchy at SS: +35.8 ps in both modes (own check) | signoff-tile-9, e68d48d (tile files of d5477a5); signoff-top-7 on top-pass-18, 980cc3e (signoff-top-6 on top-pass-17: the same figures); flat-timing-7 on top-pass-18 (flat-timing-6 on top-pass-17: the same) |
| hold at FF | no violation | tile-pass-6: +11.2 ps at FF, +33.1 ps at SS (sign-off, both modes); top-pass-18: +3.8 ps at FF, +24.3 ps at SS (sign-off, both modes); flat: +3.8 ps at FF, +30.5 ps at SS in both modes (own check) | signoff-tile-9; signoff-top-7 on top-pass-18, 980cc3e (signoff-top-6 on top-pass-17: the same figures); flat-timing-7 |
| AXI clock | 1818 ps, divided and synchronous | defined on a named buffer after the divider; its hold and setup are in the top's sign-off run | 93580f2 |
| clock insertion | 600 ps to any flop or SRAM, 720 ps through the divider | flat at SS with tile-pass-6 (own check): top-pass-17 614.5 ps at most (lattice bank 7's clock pin), missed, 543.5 ps through the divider, met; top-pass-14 619.4 ps | clock-check-10 on top-pass-17 (the clock tree and wiring of top-pass-18; not run again on it); clock-check-9, c6037f8 |
| clock skew | 100 ps, 80 ps inside a tile | tile-pass-6: 76.6 ps (sign-off's clock skew); flat at SS (own check): top-pass-17 141.1 ps across the block (473.4 to 614.5 ps), and 82.1 ps inside each tile, missed (163.0 ps in top-pass-14); port registers within 23.5 ps of the mean arrival at SS (sign-off, limit 45.5 ps); clock slew at TT 33.8 ps at most (limit 60 ps) | signoff-tile-9; clock-check-10 and signoff-top-7 on top-pass-18, 980cc3e (signoff-top-6 on top-pass-17: the same figures) |
| tile latency | at most 88 cycles, identical for every job | 70 cycles on every job (min = max), sign-off goals; 70 on every job of tile-pass-6's routed netlist | signoff-tile-9; gate-workload-tile-7 on tile-pass-6 (rebuilt), e68d48d |
| block latency without contention | at most 108 cycles | 81 cycles on the RTL (bench, sign-off goal); 81 on top-pass-18's routed netlist with tile-pass-6's inside (and on top-pass-17's) | signoff-top-7; gate-workload-top-9 on top-pass-18, 980cc3e; gate-workload-top-8 on top-pass-17 |
| throughput on the workload | at least 7 jobs per 16 cycles | 8.00 jobs per 16 cycles on the RTL (sign-off goal); 8.00 on top-pass-18's routed netlists (and on top-pass-17's, 1,033 results checked in 3,271 cycles) | signoff-top-7; gate-workload-top-9 on top-pass-18; gate-workload-top-8 on top-pass-17 |
| cells per tile (plan 26,000, limit 52,000) | at most 52,000 | 47,618 cells, buffers and ties aside; 51,495 synthesized (sign-off) | signoff-tile-8 |
| cells of the top's own logic (plan 15,000, limit 30,000) | at most 30,000 | 13,217 cells at placement; 11,238 synthesized (sign-off size check) | check-top on top-pass-6; signoff-top-1 |
| utilization | 58% tile, 54% top | tile 56.5% at placement (tile-pass-6), and its final cells (8,622.6 um2) fill 58.6% of the core, over 58% (listed in `signoff/pending`); top 52.5% by the specification's definition at placement of top-pass-15 | check-tile on tile-pass-6; signoff-tile-9; check-top on top-pass-15, faf1c08 |
| outline | 2:1, die area at most 15,250 um2 tile and 144,400 um2 top | tile 116.64 x 130.68 um (15,242.5 um2); top 537.3 x 268.65 um (144,350 um2 in sign-off's goal check), routed | signoff-tile-9; signoff-top-7 on top-pass-18, 980cc3e (signoff-top-6 on top-pass-17: the same figures) |
| SLVT share | at most 35% a level | tile 8.3% of 59,903 cells at placement; top 5.9% of 13,956 cells at placement (top-pass-15; the routed-database ECO then changed 704 cells to a faster and 34 to a slower flavour, not counted again) | check-tile on tile-pass-6; check-top on top-pass-15, faf1c08 |
| march and secant stages | worst path of every stage between 60% and 100% of the period at SS, routed | tile-pass-6: all 39 stages within 60% to 100%, secant span at 93.6% | check-stage-timing on tile-pass-6 (rebuilt), this pass |
| register fanout | at most 24 loads a register in the routed tile | tile-pass-6: largest 24, 0 of 8,396 over 24 | check-register-fanout on tile-pass-6 (rebuilt), this pass |
| static IR drop | 0.5% tile, 1.5% top | tile 0.155% (sign-off); top-pass-18: VDD 1.17% (at clock_leaf_queue_2), VSS 1.16% (sign-off); 1.55% on VDD in top-pass-14 | signoff-tile-9; signoff-top-7 on top-pass-18, 980cc3e (signoff-top-6 on top-pass-17: the same figures) |
| DRC, LVS | clean | tile-pass-6: DRC and LVS PASS; top-pass-18: DRC (258 rules) and LVS PASS, routing clean | signoff-tile-9; signoff-top-7 on top-pass-18, 980cc3e (signoff-top-6 on top-pass-17: the same figures) |
| electrical (slew, capacitance, fanout) | the sign-off command's limits | tile-pass-6: PASS; top-pass-18: PASS, worst slew 274.8 ps at SS against 320 ps | signoff-tile-9; signoff-top-7 on top-pass-18, 980cc3e (signoff-top-6 on top-pass-17: the same figures) |
| scan | full scan, clock gating | tile-pass-6: 4 chains of 2,099 flops shifted intact on the routed netlist (2,739 shifts checked on each); top-pass-18 and top-pass-17 with tile-pass-6's routed netlist: all 8 chains (73 to 10,495 flops) shifted intact | scan-shift-8 on top-pass-18, 980cc3e; scan-shift-7 on tile-pass-6 (rebuilt) and top-pass-17 |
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

- Both levels are signed off on the current RTL: signoff-tile-9 (tile-pass-6, rebuilt from the committed files on a new machine with the same figures as signoff-tile-8) and signoff-top-7 (top-pass-18, 980cc3e; signoff-top-6 on top-pass-17 from an uncommitted working tree passed with the same figures), each SIGNOFF PASS.
- Fixes at their causes this pass (runs/eighth-pass.rst): the core grid's M5 offset (VDD drop 1.55% to 1.17%), M6 over the job queue register files at the banks' pitch (the router's M6 short and spacings), the queue moved 1.08 um inside an M8 stripe (the V7.AUX.1 markers), a leaf buffer at the clock divider (clock slew 102.6 to 33.8 ps at most), the slew repair's margin and buffers kept by the setup repair (the 324.4 ps pin), routing strips beside the SRAMs' edges (the router's M2 spacings at bank 3), and an ECO on the routed database that swaps cells to another threshold voltage of the same layout, made on the database as routed (setup -42.7 ps to +37.7 ps in the flow's extraction on top-pass-16/17).
- Flat timing across the hierarchy passes at SS and FF in both modes; all 8 top scan chains and the tile's 4 shift intact on the routed netlists; the routed top with the routed tiles runs the workload at 81 cycles and 8.00 jobs per 16 cycles.
- The floorplan check now holds supply vias from M7 up inside their wires and every M2 rail within 4.0 um of a feed, and was seen to fail on top-pass-14's placement.

Open (the first two with their figures in `signoff/pending`):

- Own clock check, flat at SS: insertion 614.5 ps at lattice bank 7's clock pin (limit 600 ps), skew 141.1 ps across the block (limit 100 ps) and 82.1 ps inside each tile (limit 80 ps). The top's lattice store and SRAM branches arrive later routed than the tree stage's estimate, and the tile's own tree needs rebuilding for its 80 ps.
- The tile's final cells fill 58.6% of its core, over 58%.
- The ECO on the routed database swaps cell flavours only; the repair that inserts cells stays off, since a new detailed-route session takes up every wired net again.

`make handoff` on the final databases (tile-pass-6, top-pass-18) wrote every view and read each back (handoff-4). Not run in this pass: the release run (`signoff run --release`) and `make signoff` from a clean checkout at one commit; `bash .ci/run` on a clean clone of 919d938 with no HOME set ran every step to its pass line in about 11 minutes (its exit status was not captured).
