# Sado-RTI

Sado-RTI is the displaced micro-triangle intersection unit of a ray-tracing core. Traversal sends it one 176-bit job for each ray and base triangle. The block marches the ray through the triangle's height shell in 16 samples, picks the first sign change against the displaced surface, refines the crossing with two secant steps and returns a 64-bit result. Eight identical tiles (`sado_tile`) do the arithmetic, and the top (`sado_top`) holds 256 lattices in eight 256x64 banks, a 64-entry job queue in three 64x64 register files, the dispatcher, the lattice rotation and an AXI4-Lite register file on a divided clock. Both levels are hardened on ASAP7 for 909 ps (1.1 GHz) at the slow corner.

![Top after the clock tree: hub with banks and queue macros on the west, 2 x 4 tiles, east strip](runs/pictures/top_cts.png)

The design is **not signed off**. The tile that the top is built on (tile-pass-1) has a whole, recorded sign-off run (signoff-tile-2) that is open on a 3.98 ps setup miss and missing scan output buffers. The rebuilt tile (tile-pass-2) meets setup (+23.4 ps) and hold (+7.6 ps) in its own sign-off run (signoff-tile-3), but fails slew on its unbuffered scan enable net. The top reaches global route without overflow and detailed routing now passes its first iteration, but no top run has been routed to the end, so the top has no GDS or sign-off run. The table below says what has been measured and what has not. Figures of the top rest on the tile's timing views and on estimated parasitics.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 909 ps, WNS >= 0 | tile-pass-1: -3.98 ps on 1 endpoint (sign-off); tile-pass-2: +23.4 ps (sign-off); top at global route after the repair stage: -161.3 ps with the two-session repair, -21.5 ps with the three-session trial (own timing, estimates) | signoff-tile-2, signoff-tile-3; top-grt-12, 7e790cb |
| hold at FF | no violation | tile-pass-1 +10.8 ps, tile-pass-2 +7.6 ps (sign-off, both modes); top +3.3 ps at global route after the repair stage (own timing, estimate) | signoff-tile-2, signoff-tile-3; top-grt-12 |
| AXI clock | 1818 ps, divided and synchronous | defined on a named buffer after the divider; not routed | 93580f2 |
| clock insertion | 600 ps to any flop or SRAM, 720 ps through the divider | every branch balanced to 710.1 ps at SS, the far tile column 416.3 ps ahead of the tile's own 284.9 ps (estimate), missed | top-grt-8, 1300bef |
| clock skew | 100 ps, 80 ps inside a tile | tile: mean latency 262 ps at SS, port registers within 35.5 ps of it (sign-off clocks check); top branches balanced to about 10 ps at SS (estimate); the own check across both levels has not run | signoff-tile-1, a814ceb; top-grt-5 |
| tile latency | at most 88 cycles, identical for every job | 70 cycles on every job (min = max) | function-2, 42eceea |
| block latency without contention | at most 108 cycles | 81 cycles | function-2, 42eceea |
| throughput on the workload | at least 7 jobs per 16 cycles | 8.00 jobs per 16 cycles | function-2, 42eceea |
| cells per tile (plan 26,000, limit 52,000) | at most 52,000 | 50,748 synthesized | trial-tile-3, 52aeeb6 |
| cells of the top's own logic (plan 15,000, limit 30,000) | at most 30,000 | 13,089 placed before the clock tree | top-grt-5, a814ceb |
| utilization | 58% tile, 54% top | tile 57% with register clones at global route; top 45.8% by the specification's definition | tile-pass-2, 1300bef; top-grt-3 |
| SLVT share | at most 35% a level | top 4.7%; tile 10.0% at placement | top-grt-3; trial-tile-3 |
| march and secant stages | worst path of every stage between 60% and 100% of the period at SS, routed | tile-pass-1: secant multiply at 100.4%; tile-pass-2: secant span at 52.8%; the other 38 inside | tile-pass-1, a814ceb; tile-pass-2, 1300bef |
| register fanout | at most 24 loads a register in the routed tile | tile-pass-1: 1,207 (265 outputs over 24); tile-pass-2: largest 24, 0 of 8,232 over 24 | tile-pass-1; tile-pass-2, 1300bef |
| static IR drop | 0.5% tile, 1.5% top | tile 0.18% on VDD and 0.15% on VSS; top not run | signoff-tile-1 |
| DRC, LVS | clean | tile: DRC and LVS PASS on both passes; top not routed (detailed routing passed its first iteration in top-grt-12) | signoff-tile-2, signoff-tile-3 |
| scan | full scan, clock gating | tile: 4 chains of 1,818 flops shifted intact on the routed netlist; top: 8 chains stitched, not shifted | scan-shift on tile-pass-1; top-grt-5 |
| mutants, coverage | the sign-off command's bars | tile 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20; lines and branches 100% at both levels | function-2, 42eceea |

## Using the repository

You need the installed tools of the ASAP7 machine: Yosys with read_slang, Verilator 5, Icarus Verilog, OpenROAD and the OpenROAD flow scripts in `$FLOW_HOME`, KLayout with its Python module, Python 3 with pytest, and the sign-off command `signoff`, which is the project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the project's own tests: the reference model's checks (the test command that CI runs) |
| `signoff run signoff/tile.toml --only lock,design,bench` | the tile's bench on the RTL (likewise `signoff/top.toml`) |
| `make tile-views` | the tile from RTL to its routed database, GDS and sign-off views (LEF, Liberty and SPEF per corner, netlist) |
| `make top-gds` | the top from RTL to GDS, with the tile as a hardened block (its stages after global route have not run to the end yet) |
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

- The bench passes at both levels with every result checked against the reference model by tag. Mutants and coverage pass the sign-off command's bars at both levels, and six of the seven earlier survivors are caught (runs/mutants.rst). The four-state simulation passes.
- The top's reset gating of ports no longer limits timing: placement went from -199.6 ps to -16.3 ps (trial-top-3).
- The tile is scan-stitched, clocked, routed to no routing violation and streamed to GDS, with sign-off views per corner. Its chains shift intact on the routed netlist.
- CI (`.ci/run`) passes on a clean clone in about 36 minutes (run ci-b249cca). It takes longer than the 20 minutes aimed at, mostly because the top's synthesis waits for the tile's clock tree stage.

Open, each with its figure in `signoff/pending` or in runs/third-pass.rst:

- tile-pass-1, on which the top is built, misses setup by 3.98 ps and has no scan output buffers. tile-pass-2 fixes both and the register fanout, but the flow left its scan enable net unbuffered (slew about 236 ns on 8,286 pins, signoff-tile-3), and its secant span stage is under 60% of the period. It needs a scan enable tree before it can replace tile-pass-1.
- The top has no routed database, GDS, sign-off run, flat timing, clock check across both levels or scan shift. Detailed routing of top-grt-12 passed its first iteration after the banks were put on the M4 tracks, and was ended by the session's end.
- The top's timing at global route: the repair stage now runs three sessions (setup at SS, hold with both corners except the divided clocks, their hold at FF); a trial of it read -21.5 ps at SS and +5.0 ps at FF (estimates). The stage has not run in the flow with three sessions.
- The top's clock insertion is about 710 ps against 600 ps (estimate): the hub's registers are clocked at about 770 ps at SS.
- RTL freeze is not declared, because the top's sign-off has not run whole.

The open items are listed in `signoff/pending` with their figures, and `runs/index.rst` gives the runs behind them.
