# Sado-RTI

Sado-RTI is the displaced micro-triangle intersection unit of a ray-tracing core. Traversal sends it one 176-bit job for each ray and base triangle. The block marches the ray through the triangle's height shell in 16 samples, picks the first sign change against the displaced surface, refines the crossing with two secant steps and returns a 64-bit result. Eight identical tiles (`sado_tile`) do the arithmetic, and the top (`sado_top`) holds 256 lattices in eight 256x64 banks, a 64-entry job queue in three 64x64 register files, the dispatcher, the lattice rotation and an AXI4-Lite register file on a divided clock. Both levels are hardened on ASAP7 for 909 ps (1.1 GHz) at the slow corner.

![top-pass-21, routed (make pictures on its database; top-pass-23 and top-pass-24, its rebuilds in the thirteenth and fourteenth passes, draw byte for byte the same), in the 537.3 x 268.65 um floorplan: hub with lattice banks and queue register files on the west, 2 x 4 tiles, central channel and east strip](runs/pictures/top_route.png)

The block is **not signed off**: one target of the specification is missed. Measured by the specification's definition on the routed databases, with the tap cells of both levels counted, the top's utilization is 54.21% against 54% (53.65% without tap cells); `signoff/pending` lists it, and every other target is met. One `make signoff` (make-signoff-1, on 5829879) rebuilt both levels from an empty build folder at the current RTL, constraints and flow, with the top bench's new wait trials in `fill_races`: the tile came out as tile-pass-10 and the top as top-pass-21, figure for figure, and the sign-off command passed on each with the recorded figures compared (signoff-tile-14, 28 checks; signoff-top-15, 30 checks), with setup +26.2 ps and hold +3.9 ps at the top. The own checks passed there too, apart from the utilization check, from which `make signoff` ended with status 1: flat timing at SS and FF in both modes, the block's clock insertion (574.8 ps) and skew (91.0 ps), the skew inside each tile (79.5 ps, against 80 ps), the reset assertion bound (699.4 ps at most, against 909 ps), the stage timing, the register fanout, the four-state simulation and scan shift through every chain. Release 1.2 (c1cb5be, release-build-3) is the same layout, so it misses the same target. The details are in runs/fourteenth-pass.rst and runs/thirteenth-pass.rst, and the release note is doc/release.rst.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 909 ps, WNS >= 0 | tile-pass-10: +19.7 ps (sign-off); top-pass-21: +26.2 ps, met at every corner and mode (sign-off); flat across the hierarchy at SS: +19.7 ps in both modes, on a path inside the tiles (own check) | signoff-tile-12, signoff-top-12 and the flat timing check in release-build-3, c1cb5be (first in signoff-tile-11, signoff-top-11 and flat-timing-10 at 0669700) |
| hold at FF | no violation | tile-pass-10: +4.9 ps at FF, +14.9 ps at SS (sign-off, both modes); top-pass-21: +3.9 ps at FF, +16.1 ps at SS (sign-off, both modes); flat: +3.9 ps at FF, +18.3 ps at SS in both modes (own check) | signoff-tile-12, signoff-top-12 and the flat timing check in release-build-3, c1cb5be |
| AXI clock | 1818 ps, divided and synchronous | defined on a named buffer after the divider; its hold and setup are in the top's sign-off run | 93580f2; signoff-top-12 in release-build-3, c1cb5be |
| clock insertion | 600 ps to any flop or SRAM, 720 ps through the divider | flat at SS (own check): top-pass-21 574.8 ps at most (a tile's lattice row), met, 496.7 ps through the divider, met | the clock check in release-build-3, c1cb5be (first in clock-check-14 at 0669700) |
| clock skew | 100 ps, 80 ps inside a tile | flat at SS (own check): top-pass-21 91.0 ps across the block (483.8 to 574.8 ps), met, and 79.4 to 79.5 ps inside each tile, met by 0.5 ps (tile-pass-10's clock ECO; 99.3 ps before it); port registers within 29.2 ps of the mean arrival (sign-off, limit 45.5 ps); clock slew at TT 27.7 ps at most at the top and 36.2 ps in the tile (limit 60 ps) | the clock check and signoff-top-12 in release-build-3, c1cb5be; signoff-tile-12 |
| tile latency | at most 88 cycles, identical for every job | 70 cycles on every job (min = max), sign-off goals; 70 on every job of tile-pass-10's routed netlist | signoff-tile-12; gate-workload-tile-10 on release-build-3, c1cb5be |
| block latency without contention | at most 108 cycles | 81 cycles on the RTL (bench, sign-off goal); 81 on top-pass-21's routed netlist with tile-pass-10's inside | signoff-top-12; gate-workload-top-13 on release-build-3, c1cb5be |
| throughput on the workload | at least 7 jobs per 16 cycles | 8.00 jobs per 16 cycles on the RTL (sign-off goal); 8.00 on top-pass-21's routed netlists (1,033 results checked in 3,271 cycles) | signoff-top-12; gate-workload-top-13 on release-build-3, c1cb5be |
| cells per tile (plan 26,000, limit 52,000) | at most 52,000 | 47,618 cells, buffers and ties aside; 51,495 synthesized (sign-off) | signoff-tile-8 |
| cells of the top's own logic (plan 15,000, limit 30,000) | at most 30,000 | 14,027 cells at placement; 11,874 synthesized, 11,163 of them logic (sign-off size check) | check-top-19 on release-build-3, c1cb5be; signoff-top-12 |
| utilization | 58% tile, 54% top | tile: placed 56.46%, routed 57.94% (8,524 um2 over 14,713 um2, tap cells counted), met; top: placed 52.5%, routed **54.21%** (top 2,958 um2 with its 354 um2 of tap cells, 8 tiles of 8,524 um2, SRAMs 6,320 um2, over 142,898 um2), **missed** (53.65% without the tap cells of both levels) | check-utilization in build22, fa08ca7 (first on top-pass-22 in build21); check-tile-2 and check-top-21 |
| reset assertion | no transfer accepted while the logic behind a port is in reset (bound of the interface: 909 ps from pin to pin) | top-pass-23: `rst_n` to `job_ready` and `fill_ready` at most 638.7 ps at SS and 337.6 ps at FF, through the synchronizer's clear arcs; `s_axi_aresetn` to the AXI ready and valid outputs at most 699.4 ps at SS and 326.3 ps at FF, met | the reset assertion check in build22, fa08ca7 |
| outline | 2:1, die area at most 15,250 um2 tile and 144,400 um2 top | tile 116.64 x 130.68 um (15,242.5 um2); top 537.3 x 268.65 um (144,346 um2 in sign-off's goal check), routed | signoff-tile-12; signoff-top-12 in release-build-3, c1cb5be |
| SLVT share | at most 35% a level | tile 8.3% of 59,903 cells at placement (the routed-database stage then changed cells to slower flavours only); top 5.9% of 14,027 cells at placement (the routed-database ECO then changed cells to a faster flavour, not counted again) | check-tile-1 and check-top-19 on release-build-3, c1cb5be |
| march and secant stages | worst path of every stage between 60% and 100% of the period at SS, routed | tile-pass-10: all 39 stages within 60% to 100%, secant span at 95.2%, the slowest (secant multiply) at 97.8% | the stage check in release-build-3, c1cb5be; the stage timing report of handoff-8 |
| register fanout | at most 24 loads a register in the routed tile | tile-pass-10: largest 24, 0 of 8,396 over 24 | the fanout check in release-build-3, c1cb5be; the fanout report of handoff-8 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.138% on VDD, 0.168% on VSS (sign-off); top-pass-21: VDD 1.30% (at clock_leaf_queue_5), VSS 1.38% (sign-off) | signoff-tile-12; signoff-top-12 in release-build-3, c1cb5be |
| DRC, LVS | clean | tile-pass-10: DRC and LVS PASS; top-pass-21: DRC (258 rules) and LVS PASS, routing clean | signoff-tile-12; signoff-top-12 in release-build-3, c1cb5be |
| electrical (slew, capacitance, fanout) | the sign-off command's limits | tile-pass-10: PASS; top-pass-21: PASS, worst slew 289.1 ps at SS against 320 ps | signoff-tile-12; signoff-top-12 in release-build-3, c1cb5be |
| scan | full scan, clock gating | tile-pass-10: 4 chains of 2,099 flops shifted intact on the routed tile netlist (2,739 shifts checked on each); top-pass-21: all 8 chains (73 to 10,495 flops) shifted intact on the routed top netlist, in which every tile stands in as a model of its four chains of 2,099 flops | the scan shift check in release-build-3, c1cb5be (first in scan-shift-11 at 0669700) |
| mutants, coverage | the sign-off command's bars | tile 29 of 30 and 20 of 20 (signoff-tile-7's survivor, mutant 25, is proved harmless under the tile's input rules in formal-1), lines and branches 100%; top 30 of 30 and 20 of 20, lines 750 of 750 and branches 312 of 312 | signoff-tile-12 and signoff-top-12 in release-build-3, c1cb5be; formal-1 for mutant 25; the top's figures again in function-4 and signoff-top-15 on 5829879, whose bench adds the wait trials of `fill_races` |

## Using the repository

You need the installed tools of the ASAP7 machine: Yosys with read_slang, Verilator 5, Icarus Verilog, OpenROAD and the OpenROAD flow scripts in `$FLOW_HOME`, KLayout with its Python module, Python 3 with pytest, and the sign-off command `signoff`, which is the project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the project's own tests: the reference model's checks (the test command that CI runs) |
| `signoff run signoff/tile.toml --only lock,design,bench` | the tile's bench on the RTL (likewise `signoff/top.toml`) |
| `make tile-views` | the tile from RTL to its routed database, GDS and sign-off views (LEF, Liberty and SPEF per corner, netlist) |
| `make top-gds` | the top from RTL to GDS, with the tile as a hardened block |
| `make signoff` | both levels to GDS, the sign-off command on each, and the own checks below |
| `make check-own`, `make four-state`, `make scan-shift` | flat timing, clock insertion and skew, stage timing, register fanout, the reset assertion bound and utilization on the routed databases; the four-state simulation; the scan shift simulation |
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

RTL freeze was declared at 6e8680f. Since then the RTL has changed only for reasons from reports (runs/sixth-pass.rst, RTL changes): the secant span stage (stage check), two tile assertions (gate simulation), the top's input ports and two wide selects (sign-off setup), and the ready outputs' reset gate (a bench finding against the specification's reset rule).

Closed so far:

- The top bench's `fill_races` run ends with eight wait trials (runs/fourteenth-pass.rst, runs/mutants.rst section Function-4), which hold a job at the head while its lattice's refill is written beat by beat, with a ray that reads only the refill's last beat, so a job let go while the last beat of the refill still waits gets a result other than the expected one. A scratch copy of the fill buffer whose `other_kept` ANDs its two terms fails all eight. function-4 (mutants 30 of 30 and 20 of 20, lines and branches 100%), ci-c441f6a and make-signoff-1 passed with them, the last apart from the top's utilization.
- The thirteenth pass (runs/thirteenth-pass.rst) rebuilt both levels from an empty build folder at the current constraints and flow, and the sign-off command passed on each with the recorded figures compared: signoff-tile-13 (28 checks) and signoff-top-14 (30 checks). The databases reproduce tile-pass-10 and top-pass-21 figure for figure. The top's equivalence checks now run with `test_mode` free, and pass.
- Release 1.2 (c1cb5be) was built by one `make signoff` on a clean checkout (release-build-3): signoff-tile-12 and signoff-top-12 each SIGNOFF PASS with the recorded figures compared, every own check of that time passed, and `make signoff` ended with status 0. The top's utilization was then judged at placement only, and measured on the routed databases it misses the target (below).
- The tile's utilization now meets the specification (runs/eleventh-pass.rst): the tree stage repairs hold to 8 ps in place of 15 ps, the global route repairs setup to 10 ps and hold once more on its own, and the routed tile's stage slows the hold paths that its clock swaps shorten by slower flavours (390 registers from LVT to RVT). The final cells fill 57.56% of the core (57.94% with the tap cells).
- The skew inside each tile meets the specification, by 0.5 ps: the routed tile's stage slows the clock gates whose registers come early (54 cells to slower flavours, 99.3 ps to 79.4 ps), and the flat check reads 79.4 to 79.5 ps in the top. The latest registers are one lattice row's, whose root net is the longest of the 24 rows' (103.2 um against a median of 44.4 um, 70.0 um of it on M4; runs/eleventh-pass.rst).
- The block's clock insertion (574.8 ps) and skew (91.0 ps) meet the specification.
- Flat timing across the hierarchy passes at SS and FF in both modes; the tile's 4 scan chains shift intact on the routed tile netlist, and the top's 8 on the routed top netlist with every tile standing in as a model of its chain lengths; the routed top with the routed tiles runs the workload at 81 cycles and 8.00 jobs per 16 cycles.
- Release 1.1 (0669700) was built once by `make signoff` from a clean checkout (release-build-2): the databases of both levels byte for byte those of tile-pass-10 and top-pass-21, every own check passed, the tile SIGNOFF PASS, and the top SIGNOFF FAIL on its record check alone, since the figures in runs/signoff.csv at that commit were still top-pass-20's (setup 80.1 ps recorded, 26.2 ps measured). At 8104971, whose design and flow files are the same, the sign-off command on those databases passed at both levels with the records compared (28 and 30 checks). The release runs (`signoff run --release`, tile-release-3 and top-release-3) passed as well.
- Release 1.0 (9b6efaa) was rebuilt once by `make signoff` from a clean checkout (release-build-1): both levels SIGNOFF PASS, the rebuilt databases byte for byte those of the release.
- `bash .ci/run` on a clean clone of c441f6a, with PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set and an empty HOME folder, passed every step and exited with status 0 in 15 minutes on seven cores (ci-c441f6a), as it did on 3f62f39 (ci-3f62f39); it installs pytest from the distribution where the system Python refuses pip. The records after c441f6a were not run through it.

Open:

- The top's utilization on the routed databases is 54.21% with the tap cells of both levels, against 54% (`signoff/pending`, top_utilization). The top's own tap cells take 354 um2, because the platform puts a tap at both ends of every row and the rows of the plain channels (171 um2 of taps), the hub (121 um2) and the east strip (57 um2) are short. The die area goal (144,400 um2, 144,346 um2 now) leaves no room to widen the core. About 305 um2 must come off: keeping rows in the plain channels only beside the tied lane 3 pins of the tiles would save about 147 um2 of taps, and the rest must come from the tile's or the top's own cells. Neither was tried, since each needs a new layout of the top and, for the tile, of both levels.
- The margins are thin in three places: the skew inside a tile (79.5 ps against 80 ps), hold at FF (+3.9 ps at the top, +4.9 ps in the tile) and the top's setup (+26.2 ps). The skew inside a tile reads 80.9 ps at FF, where the specification sets no skew limit (its limits are taken at SS); a reader who applies 80 ps at every corner would find it exceeded by 0.9 ps (runs/twelfth-pass.rst). A top placed a little differently (top-pass-22, from constraints that the thirteenth pass replaced) missed hold at FF by 1.2 ps, and the core reset synchronizer's port skew by 4.5 ps, where the tree builder had hung its leaf on a long wire. Feeding those two flops from a tap of their own, as the clock gates are fed, put them at the tree's target in a probe of the tree stage; it is not in the flow.
- The top bench's wait trials read only the last beat of each refill: a fault that lowers the fill-waiting flag only in the cycle in which that beat is written changes no data, only the result's cycle, which the bench checks only for the probe jobs of `workload` and `r9` (runs/mutants.rst, Function-4).
- The ECO on the routed database swaps cell flavours only; the repair that inserts cells stays off, since a new detailed-route session takes up every wired net again.

`make handoff handoff-reports` on build22 (tile-pass-10 and top-pass-23) wrote every view of both levels and both reports, and read each view back (handoff-9, every read-back check passed, 39 of 39 stages within bounds, fanout at most 24). They were not written again on build23 (make-signoff-1), whose databases have the same figures.
