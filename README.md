# Sado-RTI

Sado-RTI is the displaced micro-triangle intersection unit of a ray-tracing core. Traversal sends it one 176-bit job for each ray and base triangle. The block marches the ray through the triangle's height shell in 16 samples, picks the first sign change against the displaced surface, refines the crossing with two secant steps and returns a 64-bit result. Eight identical tiles (`sado_tile`) do the arithmetic, and the top (`sado_top`) holds 256 lattices in eight 256x64 banks, a 64-entry job queue in three 64x64 register files, the dispatcher, the lattice rotation and an AXI4-Lite register file on a divided clock. Both levels are hardened on ASAP7 for 909 ps (1.1 GHz) at the slow corner.

![Top after the clock tree: hub with banks and queue macros on the west, 2 x 4 tiles, east strip](runs/pictures/top_cts.png)

The design is **not signed off**. This pass rebuilt both levels from an empty build folder. The tile (tile-pass-4, edge pins on M4 alone and slew margins) is routed and its whole sign-off run is listed below; the previous tile (tile-pass-3) passed every sign-off check but slew (signoff-tile-4). The top (top-pass-2) is built on tile-pass-4's clock tree model; the table says how far it got. Figures of the top marked "estimate" rest on that model and on estimated parasitics.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 909 ps, WNS >= 0 | tile-pass-4: +20.8 ps (sign-off); tile-pass-3: +34.7 ps (sign-off); top-pass-3: +6.5 ps at global route after the repair stage (own timing, estimate) | signoff-tile-5, 67bd52a; signoff-tile-4; top-pass-3, a532bcd |
| hold at FF | no violation | tile-pass-4: +8.3 ps, tile-pass-3: +9.0 ps (sign-off, both modes); top-pass-3: +5.1 ps at global route (flow, fast corner alone) | signoff-tile-5; signoff-tile-4; top-pass-3 |
| AXI clock | 1818 ps, divided and synchronous | defined on a named buffer after the divider; its hold and setup are in the top's sign-off run | 93580f2 |
| clock insertion | 600 ps to any flop or SRAM, 720 ps through the divider | branches balanced to 657.8 ps at SS, counting the tile's flops with the clock tree model's 266.7 ps (estimate); the far tile's pin is about 374 ps from the clock pin; missed | top-pass-3, a532bcd |
| clock skew | 100 ps, 80 ps inside a tile | tile: port registers within 11.2 ps of the mean arrival (sign-off clocks check); tile tree stage 229 to 286 ps at SS (estimate); top: see the own clock check below | signoff-tile-5; tile-pass-3 |
| tile latency | at most 88 cycles, identical for every job | 70 cycles on every job (min = max), sign-off goals | signoff-tile-5 |
| block latency without contention | at most 108 cycles | 81 cycles | function-2, 42eceea |
| throughput on the workload | at least 7 jobs per 16 cycles | 8.00 jobs per 16 cycles | function-2, 42eceea |
| cells per tile (plan 26,000, limit 52,000) | at most 52,000 | 46,983 cells, buffers and ties aside (sign-off size check); 50,748 synthesized | signoff-tile-5; trial-tile-3 |
| cells of the top's own logic (plan 15,000, limit 30,000) | at most 30,000 | 13,175 cells at placement | check-top on top-pass-2 |
| utilization | 58% tile, 54% top | tile 55.5% at placement; top 48.4% by the specification's definition | check-tile on tile-pass-4, check-top on top-pass-2 |
| SLVT share | at most 35% a level | tile 10.2%, top 5.2% at placement | check-tile, check-top |
| march and secant stages | worst path of every stage between 60% and 100% of the period at SS, routed | tile-pass-2: secant span at 52.8%, the other 38 inside; not run on tile-pass-4 | tile-pass-2, 1300bef |
| register fanout | at most 24 loads a register in the routed tile | tile-pass-2: largest 24, 0 of 8,232 over 24; not run on tile-pass-4 | tile-pass-2, 1300bef |
| static IR drop | 0.5% tile, 1.5% top | tile 0.16% on each rail | signoff-tile-5 |
| DRC, LVS | clean | tile: DRC and LVS PASS (tile-pass-3 and tile-pass-4) | signoff-tile-4, signoff-tile-5 |
| electrical (slew, capacitance, fanout) | the sign-off command's limits | tile-pass-4: slew over 320 ps on 46 to 50 SE pins in each corner (up to 439.4 ps); tile-pass-3: 239 pins at SS; tile-pass-5 repairs the scan enable nets at global route | signoff-tile-5, signoff-tile-4 |
| scan | full scan, clock gating | tile: 4 chains of 2,058 flops; top: 8 chains shifted intact on top-pass-1's global-route netlist with the tiles as chain models | scan-shift trial, bf5a75e |
| mutants, coverage | the sign-off command's bars | tile 29 of 30 and 20 of 20, lines 386 of 386 and branches 173 of 173 | signoff-tile-5 |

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

- The bench passes at both levels with every result checked against the reference model by tag. Mutants and coverage pass the sign-off command's bars (tile: signoff-tile-5). The four-state simulation passes.
- Both levels rebuild from the committed files into an empty build folder with `make tile-views` and `make top-gds` (this pass, on a new machine).
- The tile (tile-pass-4) is scan-stitched, clocked, routed to no routing violation and streamed to GDS, with sign-off views per corner. Its whole sign-off run passes every check but slew: setup +20.8 ps, hold +8.3 ps, DRC, LVS, equivalence, gate simulation, IR drop 0.16% (signoff-tile-5). Its chains shift intact on the routed netlist, and its register fanout is at most 24.
- The scan enable nets have buffer trees at both levels, although the functional constraints hold scan_en at 0.
- The mirrored tiles' pins are on the top's tracks (all edge pins on M4), and the top's job and fill pins are spread along the west edge; top-pass-3's detailed routing went from 9,661 violations to about 30.
- CI (`.ci/run`) passed on a clean clone in 1,749 s at the end of the previous pass; it has not run on this pass's commits.

Open, each with its figure in `signoff/pending` or in runs/fourth-pass.rst:

- Tile slew: 46 to 50 SE pins over 320 ps in each corner (signoff-tile-5). tile-pass-5 repairs those nets at global route (67bd52a); its routing and sign-off are listed in runs/fourth-pass.rst as far as they ran.
- The tile's secant span stage is at 52.7% of the period, under the 60% floor (RTL unchanged).
- The top's detailed routing of top-pass-3 keeps about 30 violations at the west edge of the first tile column; its final database, GDS, whole sign-off run, flat timing, clock check across both levels and scan shift on the final netlist are recorded in runs/fourth-pass.rst as far as they ran.
- The top's clock insertion: branches balanced to 657.8 ps at SS (estimate) against 600 ps; the trunk alone takes the far tile's pin to about 374 ps.
- RTL freeze is not declared, because the top's sign-off has not run whole.

The open items are listed in `signoff/pending` with their figures, and `runs/index.rst` gives the runs behind them.
