# Sado-RTI

Sado-RTI is the displaced micro-triangle intersection unit of a ray-tracing core. Traversal sends it one 176-bit job for each ray and base triangle. The block marches the ray through the triangle's height shell in 16 samples, picks the first sign change against the displaced surface, refines the crossing with two secant steps and returns a 64-bit result. Eight identical tiles (`sado_tile`) do the arithmetic, and the top (`sado_top`) holds 256 lattices in eight 256x64 banks, a 64-entry job queue in three 64x64 register files, the dispatcher, the lattice rotation and an AXI4-Lite register file on a divided clock. Both levels are hardened on ASAP7 for 909 ps (1.1 GHz) at the slow corner.

![Top placement: hub with banks and queue macros on the west, 2 x 4 tiles, east strip](runs/pictures/top_place.png)

The design is **not signed off**. It is at the trial-netlist stage: both levels are placed on their floorplans, nothing is routed yet, and setup timing at the slow corner is not met. The table below says what has been measured and what has not.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 909 ps, WNS >= 0 | tile +42.1 ps at placement (estimated parasitics, ideal clock); top -199.6 ps at placement, 6 failing endpoints | trial-tile-3, 52aeeb6; trial-top-2, 7d6a373 + SDC |
| AXI clock | 1818 ps, divided and synchronous | divider in RTL; timed in the func SDC | constraints/top_func.sdc |
| tile latency | at most 88 cycles, identical for every job | 70 cycles on every job (min = max) | signoff bench, tile, 4d3ecc5 |
| block latency without contention | at most 108 cycles | 81 cycles | signoff bench, top, 4d3ecc5 |
| throughput on the workload | at least 7 jobs per 16 cycles | 8.00 jobs per 16 cycles | signoff bench, top, 4d3ecc5 |
| cells per tile (plan 26,000, limit 52,000) | at most 52,000 | 50,748 synthesized, 57,377 placed | trial-tile-3, 52aeeb6 |
| cells of the top's own logic (plan 15,000, limit 30,000) | at most 30,000 | 11,437 synthesized, 15,540 placed | trial-top-2, 7d6a373 + SDC |
| utilization | 58% tile, 54% top | tile 52.2%; top 45.9% by the specification's definition (85.6% with tile outlines as macros) | trial-tile-3, 52aeeb6; trial-top-2, 7d6a373 + SDC |
| SLVT share | at most 35% a level | tile 10.0%, top 4.2% | trial-tile-3, 52aeeb6; trial-top-2, 7d6a373 + SDC |
| clock insertion, skew | 600 ps (720 through the divider), 100 ps, 80 ps in a tile | not measured: no clock tree yet | |
| static IR drop | 0.5% tile, 1.5% top | not measured: not routed | |
| hold at FF | no violation | not measured: no clock tree yet | |
| DRC, LVS, antennas | clean | not run: not routed | |
| scan | full scan, clock gating | scan flops swapped in; chains not stitched | |

## Using the repository

You need the installed tools of the ASAP7 machine: Yosys with read_slang, Verilator 5, Icarus Verilog, OpenROAD and the OpenROAD flow scripts in `$FLOW_HOME`, KLayout with its Python module, Python 3 with pytest, and the sign-off command `signoff`, which is the project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the project's own tests: the reference model's checks and the self-tests of the floorplan and constraint scripts |
| `signoff run signoff/tile.toml --only lock,design,bench` | the tile's bench on the RTL (likewise `signoff/top.toml`) |
| `make tile-place`, `make top-place` | synthesis, floorplan and placement of each level |
| `make check-tile`, `make check-top` | the floorplan, scan and settings checks on the placed levels |
| `make pictures` | the placement pictures in `runs/pictures/` |
| `bash .ci/run` | the continuous-integration run |

Results go to `build/`, which a fresh checkout creates empty. `python3 tests/gen_cases.py --seed 1` writes the bench vectors in `tests/cases/` from the reference model in `model/`.

## Documents

The specification, the interface, the integration notes and the design review table are in `doc/`. The run records are in `runs/`.

## Status

Closed so far:

- The bench passes at both levels with every result checked against the reference model by tag, and the sign-off command's lock, design, bench and mutants checks pass at both levels (run function-52aeeb6). The early constraint checks pass at both levels.
- The tile is placed on its floorplan at 909 ps with +42.1 ps of setup slack at the slow corner (estimated parasitics, ideal clock), 52.2% utilization and 10.0% SLVT cells (trial-tile-3).

Open:

- The top misses 909 ps at placement by 199.6 ps on six endpoints (trial-top-2). All six are reset gating of ports in the RTL: `res_valid` from the core reset synchronizer, and the AXI ready and valid outputs ANDed with `s_axi_aresetn`.
- The tile has 50,748 cells against the plan's 26,000. This is within the specification's limit of 52,000, but it sets the die at about 152,000 um2 of core instead of the plan's 82,000.
- Scan chains are not stitched, and no clock tree, routing, extraction, hold analysis, power, IR, DRC or LVS has run. The own scripts for the four-state simulation, the scan shift simulation and flat timing are not written yet.
- Seven mutants survive (listed in `runs/mutants.rst`). The benches meet the sign-off bars, but each survivor still needs a better test.

The open items are listed in `signoff/pending` with their figures, and `runs/index.rst` gives the runs behind them.
