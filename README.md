# Sado-RTI

Sado-RTI is the displaced micro-triangle intersection unit of a ray-tracing core. Traversal sends it one 176-bit job for each ray and base triangle. The block marches the ray through the triangle's height shell in 16 samples, picks the first sign change against the displaced surface, refines the crossing with two secant steps and returns a 64-bit result. Eight identical tiles (`sado_tile`) do the arithmetic, and the top (`sado_top`) holds 256 lattices in eight 256x64 banks, a 64-entry job queue in three 64x64 register files, the dispatcher, the lattice rotation and an AXI4-Lite register file on a divided clock. Both levels are hardened on ASAP7 for 909 ps (1.1 GHz) at the slow corner.

![top-pass-20, routed and signed off (make pictures on its database), in the 537.3 x 268.65 um floorplan: hub with lattice banks and queue register files on the west, 2 x 4 tiles, central channel and east strip](runs/pictures/top_route.png)

Both levels end their whole sign-off runs in **SIGNOFF PASS**: the tile (tile-pass-8, signoff-tile-10, release run tile-release-2) and the top (top-pass-20, built from 8713152, signoff-top-10, release run top-release-2), with setup +80.1 ps and hold +3.9 ps at the top, and DRC, LVS, IR drop (1.25%), electrical, clocks, equivalence, gate simulation, bench, coverage and mutants all passed. The own checks pass for flat timing (setup and hold at SS and FF in both modes), the block's clock insertion (552.4 ps) and skew (87.3 ps), the skew inside each tile (68.9 ps), scan shift through every chain, the workload on the routed netlists, the stage timing and the register fanout. The one miss is the tile's utilization: its final cells fill 58.6% of its core against 58%, listed in `signoff/pending`, so the design is not yet at every target of the specification. Release 1.0 (9b6efaa, with the tile's skew still at 82.1 ps) was built once from a clean checkout with `make signoff`; the release note is doc/release.rst, and the details of this state are in runs/tenth-pass.rst.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 909 ps, WNS >= 0 | tile-pass-8: +35.8 ps (sign-off); top-pass-20: +80.1 ps, met at every corner and mode (sign-off); flat across the hierarchy at SS: +35.8 ps in both modes, on a path inside the tiles (own check) | signoff-tile-10, 3486e27; signoff-top-10 on top-pass-20, 8713152; flat-timing-9 on top-pass-20 |
| hold at FF | no violation | tile-pass-8: +7.0 ps at FF, +19.0 ps at SS (sign-off, both modes); top-pass-20: +3.9 ps at FF, +20.0 ps at SS (sign-off, both modes); flat: +3.9 ps at FF, +19.0 ps at SS in both modes (own check) | signoff-tile-10; signoff-top-10 on top-pass-20, 8713152; flat-timing-9 |
| AXI clock | 1818 ps, divided and synchronous | defined on a named buffer after the divider; its hold and setup are in the top's sign-off run | 93580f2 |
| clock insertion | 600 ps to any flop or SRAM, 720 ps through the divider | flat at SS (own check): top-pass-20 552.4 ps at most (a tile's lattice row), met, 493.6 ps through the divider, met | clock-check-13 on top-pass-20, 8713152 |
| clock skew | 100 ps, 80 ps inside a tile | flat at SS (own check): top-pass-20 87.3 ps across the block (465.2 to 552.4 ps), met, and 68.9 ps inside each tile, met (tile-pass-8's clock ECO; 82.1 ps before it); port registers within 20.9 ps of the mean arrival (sign-off, limit 45.5 ps); clock slew at TT 37.3 ps at most (limit 60 ps) | clock-check-13 and signoff-top-10 on top-pass-20, 8713152; signoff-tile-10 |
| tile latency | at most 88 cycles, identical for every job | 70 cycles on every job (min = max), sign-off goals; 70 on every job of tile-pass-8's routed netlist | signoff-tile-10; gate-workload-tile-8 on tile-pass-8, 8713152 |
| block latency without contention | at most 108 cycles | 81 cycles on the RTL (bench, sign-off goal); 81 on top-pass-20's routed netlist with tile-pass-8's inside | signoff-top-10; gate-workload-top-11 on top-pass-20, 8713152 |
| throughput on the workload | at least 7 jobs per 16 cycles | 8.00 jobs per 16 cycles on the RTL (sign-off goal); 8.00 on top-pass-20's routed netlists (1,033 results checked in 3,271 cycles) | signoff-top-10; gate-workload-top-11 on top-pass-20 |
| cells per tile (plan 26,000, limit 52,000) | at most 52,000 | 47,618 cells, buffers and ties aside; 51,495 synthesized (sign-off) | signoff-tile-8 |
| cells of the top's own logic (plan 15,000, limit 30,000) | at most 30,000 | 13,956 cells at placement; 11,874 synthesized, 11,163 of them logic (sign-off size check) | check-top-17 on top-pass-20, 8713152; signoff-top-10 |
| utilization | 58% tile, 54% top | tile 56.5% at placement (tile-pass-6's placement, which tile-pass-8 keeps), and its final cells (8,622.6 um2) fill 58.6% of the core (59.0% with the tap cells), over 58% (listed in `signoff/pending`; tile-pass-7 filled 57.93% and was rejected for its clock skew, and tile-pass-9 reached 8,524 um2 with the tap cells, 57.9% of the core, at global route, before the kernel ended its detailed route for want of memory); top 52.5% by the specification's definition at placement | check-tile on tile-pass-6; signoff-tile-10; check-top-17 on top-pass-20, 8713152 |
| outline | 2:1, die area at most 15,250 um2 tile and 144,400 um2 top | tile 116.64 x 130.68 um (15,242.5 um2); top 537.3 x 268.65 um (144,346 um2 in sign-off's goal check), routed | signoff-tile-10; signoff-top-10 on top-pass-20, 8713152 |
| SLVT share | at most 35% a level | tile 8.3% of 59,903 cells at placement; top 5.9% of 13,956 cells at placement (the routed-database ECO then changed 51 cells to a faster flavour, not counted again) | check-tile on tile-pass-6; check-top-17 on top-pass-20, 8713152 |
| march and secant stages | worst path of every stage between 60% and 100% of the period at SS, routed | tile-pass-8: all 39 stages within 60% to 100%, secant span at 93.3% | check-stage-timing on tile-pass-8, tenth pass |
| register fanout | at most 24 loads a register in the routed tile | tile-pass-8: largest 24, 0 of 8,396 over 24 | check-register-fanout on tile-pass-8, tenth pass |
| static IR drop | 0.5% tile, 1.5% top | tile 0.155% (sign-off); top-pass-20: VDD 1.25% (at clock_leaf_queue_2), VSS 1.22% (sign-off) | signoff-tile-10; signoff-top-10 on top-pass-20, 8713152 |
| DRC, LVS | clean | tile-pass-8: DRC and LVS PASS; top-pass-20: DRC (258 rules) and LVS PASS, routing clean | signoff-tile-10; signoff-top-10 on top-pass-20, 8713152 |
| electrical (slew, capacitance, fanout) | the sign-off command's limits | tile-pass-8: PASS; top-pass-20: PASS, worst slew 271.0 ps at SS against 320 ps | signoff-tile-10; signoff-top-10 on top-pass-20, 8713152 |
| scan | full scan, clock gating | tile-pass-8: 4 chains of 2,099 flops shifted intact on the routed netlist (2,739 shifts checked on each); top-pass-20 with tile-pass-8's routed netlist: all 8 chains (73 to 10,495 flops) shifted intact | scan-shift-10 on top-pass-20, 8713152 |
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

The specification, the interface, the integration notes, the design review table and the release note are in `doc/`. The run records are in `runs/`.

## Status

RTL freeze was declared at 6e8680f. Since then the RTL has changed only for reasons from reports (runs/sixth-pass.rst, RTL changes): the secant span stage (stage check), two tile assertions (gate simulation), the top's input ports and two wide selects (sign-off setup), and the ready outputs' reset gate (a bench finding against the requirements' reset rule).

Closed so far:

- Both levels are signed off on the current RTL: signoff-tile-10 (tile-pass-8) and signoff-top-10 (top-pass-20, 8713152), each SIGNOFF PASS. The release runs (`signoff run --release`, tile-release-2 and top-release-2) passed as well.
- The skew inside each tile now meets the specification (runs/tenth-pass.rst): a stage on the routed tile measures every register's clock arrival on the routed extraction and slows the clock gates whose registers come early, by slower flavours that keep the layout. Eight gates went to RVT, and the skew went from 82.1 ps to 68.9 ps, flat in the top at SS.
- The block's clock insertion (552.4 ps) and skew (87.3 ps) meet the specification, as since the ninth pass.
- Flat timing across the hierarchy passes at SS and FF in both modes; all 8 top scan chains and the tile's 4 shift intact on the routed netlists; the routed top with the routed tiles runs the workload at 81 cycles and 8.00 jobs per 16 cycles.
- Release 1.0 (9b6efaa) was rebuilt once by `make signoff` from a clean checkout (release-build-1): both levels SIGNOFF PASS, the rebuilt placement, clock tree, routed and final databases and the final netlists byte for byte those of the release, and the own checks as recorded for it (the tile's skew of 82.1 ps was still a miss then).
- `bash .ci/run` on a clean clone of 8713152, with only PATH in its environment and HOME empty, passed every step and exited with status 0 in about 10 minutes (ci-8713152).

Open (the first with its figure in `signoff/pending`):

- The tile's final cells fill 58.6% of its core (59.0% with the tap cells), over 58%. A hold margin of 8 ps in place of 15 ps, with a second hold repair at global route, brought tile-pass-7 to 57.93%, and tile-pass-9 (the same settings on tile-pass-6's tree) to 57.9% with the tap cells at global route; its detailed route was ended twice by the kernel for want of memory while other runs shared the machine, so it has no routed result.
- The ECO on the routed database swaps cell flavours only; the repair that inserts cells stays off, since a new detailed-route session takes up every wired net again.
- tile-pass-8 with top-pass-20 has not been built from a clean checkout; only release 1.0 has.

`make handoff` on the final databases (tile-pass-8, top-pass-20) wrote every view and read each back (handoff-6, 19 read-back checks passed).
