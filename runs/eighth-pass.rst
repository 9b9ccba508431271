============
Eighth pass
============

This pass mends the top's open sign-off items at their causes (power grid, job queue grid, clock divider, slew repair), rebuilds both levels from the committed files on a new machine, and takes the top to its sign-off run. The tile's RTL and flow are those of tile-pass-6 (d5477a5); nothing in them changed.

Changes, and the runs that chose them
-------------------------------------

All flow runs use ``NUM_CORES=8``. The build folders are under /var/cache/sado-rti and are not kept.

* **M5 strap offset 0.3 to 3.54 um** (flow/top/pdn.tcl). signoff-top-3 put the largest VDD drop, 1.55% at ``clkbuf_leaf_0_clock_hub``, in the rows between the two columns of lattice banks (18.9 to 28.5 um): at an offset of 0.3 um those rows had one VDD strap at their west end, so a rail ran 5.3 um from its only feed. The offset was stepped by 0.108 um with pdngen on top-pass-14's placed macros; at 3.54 um no row lies more than 3.8 um from a strap of each supply, and the rows between the bank columns 2.7 um, as elsewhere.
* **M6 over the job queue register files every 2.16 um** (was 1.08 um), as over the lattice banks. The detailed router left one M6 short and three M6 spacing violations above the register files in top-pass-14 (LVS failed on the short).
* **Queue gap 12.0 to 13.08 um** (flow/top/floorplan.mk). The register files' south edges lay 0.018 um inside the north edge of an M8 VSS stripe of the core grid, and pdngen joined their M7 straps to it by a row of V7 cuts that stuck out of the stripe: the 14 V7.AUX.1 markers of signoff-top-2 and signoff-top-3. The edges now stand 1.08 um inside the stripe.
* **A leaf buffer beside the clock divider** (flow/top/clock.tcl). After the halfway repeater, the last 100 um of the divider's clock wire (3.1 kohm) left 102.6 ps of clock slew at TT on ``aclk_q`` (limit 60 ps).
* **Slew margin of 45% in the repair at global route** (GRT_REPAIR_SLEW_MARGIN, flow/top/route.mk). The estimate read 193 ps on the 126 um net into ``_16595_/B``, which extraction made 324.4 ps (ratio 1.68, limit 320 ps); 45% asks for 176 ps on the estimate.
* **The setup repair at global route keeps the buffers** (``-skip_buffer_removal``, flow/top/grt_repair.tcl), from top-trial-15 below.
* **Floorplan check of supply vias and rail feeds** (scripts/check_floorplan.tcl, top only): every supply via from M7 up must lie inside a wire of its net on both of its layers, and every M2 rail must be fed through a via to M3 within 4.0 um of each of its points. On top-pass-14's placed database it failed (2 V7 vias at (25.868, 56.585) and (35.308, 56.585) um outside their M8 wire; 751 of 5,877 rails up to 4.272 um from a feed); on the placement of the new grid it passed (0 vias, 0 of 5,877 rails).

top-trial-15: the new grid and repair on the tile's tree-stage model
----------------------------------------------------------------------

The machine's build folders were lost with the machine, so both levels were rebuilt from the committed files. While the tile routed, the top ran in a folder of its own from the tile's tree stage (the top's tile model, so its timing figures are estimates), at eight threads on seven cores of their own, to judge the new grid and repair ahead of the final top run.

* Tree stage: the divider at 458.5 ps after 8 delay buffers (target 462.1 ps); every group of the top's registers within 7.3 ps of the groups' mean at SS and 13.0 ps at FF.
* Repair at global route, slow corner, functional mode: setup -24.75 ps and 48 slew violations before, +43.30 ps after; hold +39.29 ps. One slew violation was left: ``place7766/A`` at 393.4 ps (limit 320 ps), on the 160 um two-pin net ``net7799`` along the central channel from ``wire7801``. The length splits had all passed; the setup repair then took two buffers off the path from the east strip to ``u_hits.event_counted`` (RSZ-0059), which joined the net. The setup repair now keeps buffers.
* Detailed route: no violation at the end (the last iterations held 1); about 20 minutes at eight threads. In the flow's own sessions on the routed database, one corner each: hold +8.4 ps at FF and +35.5 ps at SS, so the routed-database stage had nothing to repair.
* ``signoff run signoff/top.toml --only routing,electrical,clocks,slack,power,ir,parasitics -D tile_views=build/top/tile_views`` in a separate work tree whose build folder held this run (a partial run, not a sign-off): routing clean (0 violations, 0 shorts, 0 opens), electrical passed (worst slew 0.290 ns at SS on ``_16677_/B`` against 0.32 ns), clocks passed (clock slew at TT 37.4 ps at most, on ``u_lattice_store.lane_valid[3]``; port registers within 24.3 ps of the mean arrival at SS), slack passed (setup +40.9 ps, hold +9.0 ps at SS; hold +0.9 ps at the worst corner). Each of these checks failed only because its row in ``signoff/pending`` had nothing left to cover. Power and IR drop could not run, since the tile's layout was not yet there.
* The global-route estimate of 393 ps on ``net7799`` was pessimistic: routed, no pin read over 0.29 ns. The setup repair's change stands, since a joined net is a cause the length splits exist to remove.
* The repair stage of top-trial-15 was started again with the setup repair keeping buffers (faf1c08), and its slow functional session ended with no slew violation (setup +14.06 ps, hold +39.29 ps, against +43.30 ps and one slew violation before). The rest of that run was stopped there, to keep the cores for the final runs; its routed database stayed the one above.

The tile rebuilt: tile-pass-6 again, signed off as signoff-tile-9
------------------------------------------------------------------

``make tile-views NUM_CORES=8`` on the committed tile files (unchanged since d5477a5) in /var/cache/sado-rti/build12 took 115 minutes to its views: synthesis, placement and the tree in 17 minutes, global route 10, detailed route 81, the final stages and views 7 (19,864 violations after the first iteration, as in tile-pass-6, 2 in the last iterations but one, none at the end). The rebuild repeats tile-pass-6 at the pinned thread count, so it keeps that name. ``signoff run signoff/tile.toml --record -j 4`` on it (signoff-tile-9): SIGNOFF PASS, 27 checks passed, with the same figures as signoff-tile-8 (setup +35.8 ps, hold +11.2 ps, cell area 8,622.6 um2, power 19.483 mW, latency 70 cycles on every job). ``make gate-workload-tile``: tile latency 70 cycles on every job of full_rate and gaps.

top-pass-15: the final top on the routed tile
---------------------------------------------

``make top-gds NUM_CORES=8`` on faf1c08 in /var/cache/sado-rti/build12, with tile-pass-6's routed views.

* ``make check-top`` on its placement: every check passed (utilization 52.5%, central channel 5.640 um, SLVT 5.9% of 13,956 cells, 0 supply vias from M7 up outside their wires, 0 of 5,877 M2 rails further than 4.0 um from a feed).
* Tree stage: tile clock pins at 245.2 ps, every branch balanced to 454.7 ps (the hub's free tree 439.3 ps against the gated branches' 436.3 ps, the divider 451.8 ps after 8 delay buffers); every group within 9.7 ps of the groups' mean at SS and 7.1 ps at FF; 3,960 hold buffers in the stage's own repair.
* Global route: no overflow, 304,657 um.
* Repair at global route: slow functional session setup -114.09 ps and 22 slew violations before, +7.07 ps and none after (887 hold buffers); hold +40.02 ps at SS, +15.02 ps at FF; 69 and 249 hold buffers in the sessions with both corners and at FF. The session with both corners ended at +11.64 ps of hold, 3.4 ps short of its margin (FLW-9606, a warning).
* Detailed route: 6,821 violations after the first iteration; it ended after its 20th with 4 M2 spacing violations between signal wires and lattice bank 3's east edge (x 17.8 um, y 104.7 to 117.2 um), wire ends 15 nm from the bank's M1-M3 obstruction, the class top-pass-12 ended with. top-trial-15 had routed clean on the same floorplan.
* The flow's sessions on the routed database, one corner each: setup +16.93 ps and hold +31.12 ps at SS, hold +2.55 ps at FF (the stage's margin is met at SS; at FF it names the misses below 8 ps and leaves the database as routed, for sign-off to judge).

``signoff run signoff/top.toml --record -j 8`` on top-pass-15 (signoff-top-4): SIGNOFF FAIL, 27 checks passed; failed: slack; open: routing.

* Passed: DRC (the V7.AUX.1 markers are gone; every judged rule clean), LVS, IR drop, electrical (worst slew within 320 ps), clocks (clock slew at TT and port skew within their limits), hold at every corner and mode (+2.1 ps at worst), equivalence, RTL, structure, crossings, grid, parasitics, corners, constrained, exceptions, SDC, bench, gate simulation, power, macros, coverage, mutants, placement, size, goals and levels (with signoff-tile-9).
* Slack: setup -4.3 ps at SS on one endpoint, ``u_lattice_store.g_bank[0].u_bank.u_macro/rd_out[28]`` to ``u_lattice_store.g_lane[7].lane_data_q[28]``, where the flow's extraction read +16.93 ps.
* Routing: the router's 4 M2 spacing violations at lattice bank 3's east edge (listed in ``signoff/pending`` before the run).
* Power: 224.1 mW at TT on the workload, of which 212.6 mW is macros: this version of the command counts each tile with its own run's 19.48 mW (68.3 mW in signoff-top-2, without them).

top-pass-16 and top-pass-17: strips beside the SRAMs, and an ECO by cell flavours
----------------------------------------------------------------------------------

top-pass-16 (/var/cache/sado-rti/build13, a copy of top-pass-15 from its global route on, c057b7e and db3cd21) adds 0.2 um routing obstructions on M2 and M3 beside every SRAM's west and east edges (flow/top/route.tcl), as beside the tiles. Global route and repair: setup +45.49 ps and hold +40.02 ps at SS, 0 slew violations. The detailed router ended with no violation. On the routed database the flow's extraction read setup -42.73 ps at SS, and the ECO stage's new first session (db3cd21) changed 704 cells on the paths within 25 ps of setup to their next faster flavour (R to L, L to SL), which share the layout: setup +37.70 ps, hold at SS unchanged (+33.17 ps); hold at FF -0.52 ps on ``scan_out[7]``.

``signoff run signoff/top.toml --record`` on top-pass-16 (signoff-top-5) was stopped before its DRC, not recorded: slack passed at every corner and mode, but routing failed with about 13,000 corner-spacing and minimum-area violations on M2 to M7, and LVS failed. The database that the ECO session had written held 192,257 wire segments against the router's 1,012,905: the session extracts the routes, which rewrites the wires of its own database. The ECO sessions now write the cells to swap, and a session of its own makes the swaps on the routed database as read (flow/top/eco_swap.tcl).

top-pass-17 (/var/cache/sado-rti/build14, a copy of top-pass-16 from its route) is that: the same 704 swaps, and 1,012,905 wire segments after them, as routed. It ran from the working tree between db3cd21 and 980cc3e (the swap session without the hold swaps), which was not committed.

top-pass-18 (/var/cache/sado-rti/build15, a copy of top-pass-17 from its route, 980cc3e) adds hold swaps in the fast sessions: the cells of hold paths within 8 ps take their next slower flavour where every path through them keeps 600 ps of setup at FF. On top-pass-17's database in a scratch copy the functional session changed 33 cells and took hold at FF from -0.52 ps to +1.53 ps.

Sign-off of top-pass-17 (signoff-top-6)
---------------------------------------

``signoff run signoff/top.toml --record -j 8`` on top-pass-17 (/var/cache/sado-rti/build14), with ``signoff/pending`` as committed with this record: **SIGNOFF PASS**, 29 checks passed; not applicable: frozen, antenna, rebuilt, faults, record.

* Slack: setup +54.7 ps at SS (``g_bank[4]`` read data into ``g_lane[6].lane_data_q[28]``), +196.6 ps at TT, +275.9 ps at FF; hold +24.3 ps at SS, +19.2 ps at TT, +3.8 ps at FF (``u_job_queue.port_data_q[151]`` into the high register file's write data), the same in the shift mode. The hold of ``scan_out[7]``, -0.52 ps at FF in the flow's extraction, passed in sign-off.
* Routing: 0 violations, 0 shorts, 0 opens of 26,073 nets. DRC: 258 rules of the deck, no marker. LVS: no short, no open, every port labelled.
* IR drop: VDD 1.17% (8.17 mV at ``clock_leaf_queue_2``), VSS 1.16% (8.12 mV at the high register file), limit 1.5%.
* Electrical: no pin over, worst slew 274.8 ps at SS. Clocks: clock slew at TT 33.8 ps at most (``lane_valid[3]``), port registers within 23.5 ps of the mean arrival at SS.
* Power 224.2 mW at TT on the workload; goals: 8 jobs per 16 cycles, block latency 81 cycles, die area 144,350 um2; levels: the tile's run (signoff-tile-9) passed.

Own checks on top-pass-17 with tile-pass-6
------------------------------------------

* ``make check-own`` (flat-timing-6 and clock-check-10): flat timing passed at SS (setup +35.8 ps inside a tile's secant unit, hold +30.5 ps) and at FF (setup +275.9 ps, hold +3.8 ps), in both modes. The clock check failed at SS: insertion 614.5 ps at most (``u_lattice_store.g_bank[7].u_bank.u_macro/clk``, limit 600 ps), skew 141.1 ps across the block (473.4 to 614.5 ps, limit 100 ps), 82.1 ps inside each tile (limit 80 ps; the tile clock pins at 289.5 to 297.1 ps); 543.5 ps through the divider (limit 720 ps). At FF every clock check passed. The make target stopped at that failure, so the stage timing and register fanout were run after it with their own targets: all 39 march and secant stages within 60% to 100% (secant span 93.6%), largest register fanout 24 of 8,396 outputs.
* ``make scan-shift`` (scan-shift-7): the tile's 4 chains of 2,099 flops and the top's 8 chains (73 to 10,495 flops, the tiles' routed netlists inside) shifted intact.
* ``make gate-workload-top`` (gate-workload-top-8) on the routed top and tile netlists: block latency 81 cycles, 8.00 jobs per 16 cycles, 1,033 results checked in 3,271 cycles.
* ``make pictures`` on tile-pass-6 and top-pass-17: runs/pictures/tile_route.png and top_route.png.

Sign-off of top-pass-18 (signoff-top-7), the layout of the committed flow
--------------------------------------------------------------------------

top-pass-17's flow was never committed, so top-pass-18 (980cc3e, /var/cache/sado-rti/build15) is the signed-off layout that the committed files rebuild. ``signoff run signoff/top.toml --record -j 7`` ran on it from a second work tree of 980cc3e whose build folder was build15 and whose ``signoff/pending`` was this record's (the lock check compared the locked limits there too): **SIGNOFF PASS**, 29 checks passed, with the same figures as signoff-top-6 (setup +54.7 ps, hold +3.8 ps at FF, IR 1.17% on VDD and 1.16% on VSS, worst slew 274.8 ps, power 224.2 mW). The 34 hold swaps did not touch the worst hold path of sign-off, which lies on a register file's write data. runs/signoff.csv holds this run's figures.

``make check-flat-timing`` on top-pass-18 (flat-timing-7): the same as on top-pass-17 (SS setup +35.8 ps and hold +30.5 ps, FF setup +275.9 ps and hold +3.8 ps, both modes). The clock check was not run again: top-pass-18 has top-pass-17's tree and wiring. ``make scan-shift`` (scan-shift-8) and ``make gate-workload-top`` (gate-workload-top-9) on top-pass-18: every chain shifted intact; block latency 81 cycles, 8.00 jobs per 16 cycles.

``bash .ci/run`` on a clean clone of 919d938, with no HOME set, beside the last sign-off run: lock passed, the function checks of both levels, the tile through global placement with its floorplan and constraint checks, the early checks, the model's 40 tests and the four-state simulation each printed their pass lines, in about 11 minutes; its exit status was not captured.

``make handoff`` on tile-pass-6 and top-pass-18 (handoff-4, 9 minutes): the views of both levels written one corner a session and every view read back (19 read-back checks passed, each level's LEF, Liberty per corner, SPEF per corner, netlists and SDC per mode).

Not run in this pass: the release run, and ``make signoff`` from a clean checkout at one commit.
