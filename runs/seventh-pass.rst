=============
Seventh pass
=============

This pass takes the top on the new floorplan, the final RTL and tile-pass-6's routed views from global route to GDS and its sign-off run. The tile is unchanged (tile-pass-6, signoff-tile-8).

Top paths at global route: top-pass-7 to top-pass-10
----------------------------------------------------

All runs are ``make top-grt-repair`` or ``make top-gds`` with ``NUM_CORES=8`` in /var/cache/sado-rti/build8. Paths were read in own sessions on the global-route database before repair (5_1_grt_flow.odb): SS libraries, the committed functional constraints, global-route parasitics, clocks propagated. These sessions estimate clock wires with the platform's layer figures (0.15 to 0.19 fF/um), about twice what extraction gave top-pass-6's routed clock wires, so clock arrivals read later there than at the tree stage.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Run
     - Worst setup at SS
     - Cause found, and what changed for the next run
   * - top-pass-7
     - -375.9 ps
     - ``tile_reset_n_q[2]/SI`` from ``u_tile1/scan_out[3]``: the chain's tail net still carried the buffers that global placement had put on the RTL's net from the tile to the ``scan_out`` port in the hub's south-west corner, and the stitch hung the first top flop behind them, so the path ran to the port's corner and back to the central channel. The stitch now takes those buffers out and starts at the tile's own output (flow/top/scan_stitch.tcl). The repair stage stopped with DPL-0036 on two split buffers of its third round, which were left unlegalized when ``repair_timing`` legalized its own changes with the placer's default reach; they are now legalized first (flow/top/grt_repair.tcl).
   * - top-pass-8
     - -234.0 ps
     - The same scan path (the stitch change had not reached this run), then ``u_dispatcher.credits[*]`` at -126.6 ps from the credit register beside the ``res_credit`` pin across the die to the hub, ``res_valid`` at -106.8 ps and the far tiles' reset registers at -78.9 ps from the core reset synchronizer in the hub's south-west corner. The synchronizer and its test multiplexer now move to the hub's east side at the central channel, and the credit register into the central channel (flow/top/port_registers.tcl).
   * - top-pass-9
     - -512.8 ps
     - ``credits[3]`` from the moved credit register: timing-driven global placement had already buffered the register's nets for its old place, so the path ran from the channel back to the east edge and then to the hub. The buffers that global placement put on the moved cells' nets are now taken out, and the placement step buffers those nets again from the new places. On top-pass-7's placement redone with these moves and the credit register halfway (ideal clock, placement parasitics): credits +107.5 ps, ``res_valid`` +278.5 ps, tile 3's reset +330.4 ps, the credit input +299.9 ps. The register now stands at 40% of its way from the hub's edge, since the counter's leg was the shorter in slack.
   * - top-pass-10
     - -75.8 ps before repair, +10.2 ps after
     - ``credits[0]`` through a 250 um wire left on a BUFx4f by the placement repair; the slow session's repair met it. The repair stopped once more with DPL-0036, now inside ``repair_design`` on the first round's split buffers, so the split buffers are legalized before each repair; run again from the repair stage, the five sessions ran through and the route ended with no violation.

top-pass-10 routed, and the repair on placement parasitics
-----------------------------------------------------------

top-pass-10's detailed route ended with no violation after its 13th iteration (5,491 after the first). Own sessions on its routed database with the flow's extraction, one corner each, functional mode:

* SS: setup -186.9 ps at ``u_axi_slave.read_sample_q[0]`` and 28 more endpoints of the AXI read sample and ``u_lattice_store.next_slot_q``, all from aclk flops into clk flops; hold +30.5 ps.
* FF: setup +240.0 ps; hold -6.0 ps on the 65 ``res_data`` outputs, +3.9 ps on ``res_valid``, +9.3 ps and more elsewhere.

The setup paths each carry up to 20 hold buffers (about 28 ps each at SS). At global route the repair sessions had seen up to 92 ps of hold on these crossings at FF and 72 ps at SS, since the global-route estimate gives clock wires the platform's layer figures (0.15 to 0.19 fF/um), about twice what extraction gives them, so the long clk branches read far later than aclk's short divider chain. Routed, aclk's flop ``read_word_q[0]`` is clocked at 472.3 ps and clk's ``read_sample_q[0]`` at 466.1 ps at SS.

The repair stage now repairs hold on placement parasitics with the clock wires at the extracted figures of clock.mk (CLOCK_WIRE_RESISTANCE and CLOCK_WIRE_CAPACITANCE), as the tree stage estimates them, and keeps the global-route estimate for slew and setup. The first try crashed in legalization (signal 11 in the router's net callback), since the repair on placement parasitics does not route its nets; the incremental global route is now started ahead of the hold repair. Hold buffers fell from 1,093 to 692 (222 at SS, 379 with both corners, 91 at FF).

The routed-database ECO was tried again on top-pass-10's route (in its own folder) to mend the FF hold of the outputs: 91 cells and 182 nets changed, and the detailed router reached 323,984 violations at 20% of its first iteration and 531,962 at 60%, with the router guides of all unchanged nets cleared as well as without; it was stopped both times. The router takes up the wired nets again in a new session, so the ECO stage is not used as a repair: the route has to meet the ECO's margins by itself.

top-pass-11: sign-off and own clock check
-----------------------------------------

top-pass-11 (8896667 with the repair on placement parasitics, a change that was tried and not committed) was taken to GDS in /var/cache/sado-rti/build8 with the repair on the routed database off, and ``signoff run signoff/top.toml -j 6`` ran whole on it (signoff-top-p11, not recorded). Results by check:

* Not finished: DRC, which was stopped after 40 minutes to give its cores to the two runs below; every other check ran.
* Passed: placement, size, structure, equivalence, design, crossings, grid, parasitics, corners, constrained, exceptions, SDC, bench, power, macros, coverage, RTL, mutants, and the electrical and gate simulation checks' own items. Setup passed at every corner and mode. The electrical and gate simulation checks failed only because their rows in ``signoff/pending`` no longer had anything to cover.
* Hold: -21.8 ps at SS (7 endpoints), -49.6 ps at TT, -66.4 ps at FF (95 endpoints), on scan inputs of the lattice store's lane registers and on aclk crossings into clk; the cause is the repair on placement parasitics (above).
* Clocks: port registers up to 64.7 ps from the mean arrival at SS (``u_dispatcher.credit_in_q``; 66 of 387 over 45.5 ps, the 64 ``res_data`` registers in the east strip about 52 ps early), 60.5 ps at TT, 58.3 ps at FF.
* Routing and LVS: the detailed router's last 2 violations, an M6 short between ``_02225_`` and ``net6961`` at (39.8, 69.0) um and an M6 spacing to VSS at (38.9, 74.0) um, above the job queue's middle register file; detailed routing ends after its 20th iteration.
* IR drop: VDD 1.91% (13.4 mV at ``clock_leaf_bank_R0_3``, (28.2, 138.2) um, in the rows between the two columns of lattice banks), limit 1.5%; VSS within the limit. The own estimate on a placement had given 1.13%.

``make check-clock-tree`` on top-pass-11 with tile-pass-6 (own check, flat, SS): insertion up to 686.8 ps (``u_lattice_store.lane_valid[0]``, limit 600 ps), skew across the block 220.9 ps (465.9 to 686.8 ps, limit 100 ps), each tile 82.1 ps inside (limit 80 ps); the tile clock pins at 282.0 to 291.5 ps. Through the divider 483.0 ps (limit 720 ps). At FF every check passed.

top-pass-12 and top-pass-13: the divider on the trunk, and the short branches lagged
------------------------------------------------------------------------------------

At FF on top-pass-11's route, aclk's flop ``u_axi_slave.read_word_q[0]`` was clocked at 236.0 ps and clk's ``read_sample_q[18]`` at 417.9 ps, against 472.3 and 466.1 ps at SS: the divider was clocked from a tap at the clock pin through 15 delay buffers (7.9 ps each at FF, about 13 ps at SS), while clk's trunk and hub branch stages take about 40 ps each at both corners, being wire-bound. No hold repair can serve both corners across 182 ps at FF. Two places for the divider's clock were tried at the tree stage of top-pass-12 (/var/cache/sado-rti/build9): moving the divider and its aclk buffer beside the hub's tap put aclk at 884.7 ps (its own nets ran back to its logic in the hub's corner, with 267 ps of slew on the divider's output), and a tap at the end of the hub's branch gave 558.8 ps against the target of 454.7 ps. A tap on the third trunk buffer's net (240 um along the trunk, 221 um of wire back to the divider) gave 472.1 ps with no delay buffer, and top-pass-12 runs with it (7f3aa9b), with the repair back on the global-route estimate and 15 ps more hold margin on the core outputs at FF.

top-pass-13 (/var/cache/sado-rti/build10, 3daa964) is top-pass-12 with the east strip, channel, tile and SRAM branches aimed 45 ps after the hub, for sign-off's port skew: at the tree stage the east strip reads 500.8 ps against the hub's 453.7 to 455.7 ps. Its tree stage's own repair inserted 4,364 hold buffers (3,681 in top-pass-12), and its repair at global route 2,620 (1,118 in top-pass-12), mostly for paths out of the later branches into the hub.

Sign-off of top-pass-12 (signoff-top-2) and top-pass-14
-------------------------------------------------------

``signoff run signoff/top.toml --record -j 6`` on top-pass-12 (/var/cache/sado-rti/build9, built from 7f3aa9b; the tree stage ran with clock.mk's two comment blocks in the other order), recorded as signoff-top-2: SIGNOFF FAIL, 22 checks passed.

* Passed: setup at every corner and mode (WNS +27.5 ps in the figures), electrical, equivalence, RTL, structure, crossings, grid, parasitics, corners, constrained, exceptions, SDC, bench, gate simulation, power (68.3 mW), macros, coverage, mutants, placement, size, and the three goals (die area 144,346 um2 against 144,400 um2).
* Hold: met at SS and TT; -1.6 ps at FF in both modes on one endpoint, ``res_data[45]/SI`` from ``tile_reset_n_q[3]`` (a register on a channel tap, into the east strip). The aclk crossings that read -50.7 ps at FF in the flow's own extraction pass in sign-off.
* Clocks: port registers within 46.0 ps of the mean arrival at SS (``u_dispatcher.credit_in_q``, 2 of 387 over 45.5 ps); 206.8 ps of clock slew at TT on ``aclk_q``'s clock pin (limit 60 ps).
* Routing: 2 M2 spacing violations between ``u_lattice_store.g_bank[3].read_data[45]`` and the bank's east edge (17.8 x 121.6 and 126.0 um).
* DRC: 14 markers of V7.AUX.1 at 25.9 to 26.1 x 56.61 um, the south edge of the job queue's low register file, where the register files' M7 straps meet the core grid's M8. Every other judged rule was clean on the 292 windows the deck ran.
* IR drop: VDD 1.89% (13.2 mV at ``clock_leaf_bank_R0_3``), VSS within the limit.
* LVS passed; it and ``levels`` failed only on the run's set-up: the ``top:lvs`` row of ``signoff/pending`` had nothing left to cover (removed after the run started), and ``levels`` found no tile run under this build folder (its ``signoff/tile`` now links to the tile's sign-off folder).

``make check-clock-tree`` on top-pass-12 with tile-pass-6 (clock-check-8): insertion 599.1 ps at most at SS (a lattice lane register), 464.7 ps through the divider; skew 152.5 ps across the block (446.5 to 599.1 ps) and 82.1 ps inside each tile; all checks at FF passed.

top-pass-14 (/var/cache/sado-rti/build10, c6037f8) adds a repeater halfway along the divider's clock and clocks the channel taps 15 ps later. At the tree stage the divider reads 407.8 ps before and 449.5 ps after 3 delay buffers (target 454.7 ps); the tree stage's repair inserted 3,728 hold buffers. In the flow's own extraction the routed database has setup +29.1 ps and hold +36.1 ps at SS, hold +1.7 ps at FF, so the repair on the routed database had nothing to do. The detailed router ended after its 20th iteration with 3 violations on M6 above the job queue's register files (two spacings to the supply straps, one short).

``signoff run signoff/top.toml --record -j 12`` on top-pass-14 (/var/cache/sado-rti/build10), recorded as signoff-top-3, with ``signoff/pending`` as committed with this record: SIGNOFF FAIL, 22 checks passed; failed: lvs (the M6 short), electrical (one pin; its row was added to signoff/pending after the run started) and slack (only because its signoff/pending row had nothing left to cover: setup and hold passed everywhere, and the row is removed); open: routing, ir, drc, clocks

* Passed: setup and hold at every corner and mode, port skew, equivalence, RTL, structure, crossings, grid, parasitics, corners, constrained, exceptions, SDC, bench, gate simulation, power, macros, coverage, mutants, placement and size.
* Clocks: 102.6 ps of clock slew at TT on ``aclk_q``'s clock pin (limit 60 ps), with one repeater halfway along its 221 um.
* Electrical: slew 324.4 ps at SS on ``_16595_/B`` (limit 320 ps), in both modes.
* Routing and LVS: 3 M6 spacing violations to the supply straps and 1 M6 short (``net6962`` to ``net8633`` at 41.6 x 71.8 um), all above the job queue's register files, whose grid puts M6 every 1.08 um; LVS fails on that short.
* IR drop: VDD 1.55% (10.8 mV at ``clkbuf_leaf_0_clock_hub``, 28.1 x 138.2 um), VSS within the limit.
* DRC: 14 markers of V7.AUX.1 at the south edge of the job queue's low register file, as in top-pass-12; every other judged rule clean

``make check-clock-tree`` on top-pass-14 (clock-check-9): insertion 619.4 ps at most at SS (``u_lattice_store.lane_valid[0]``), skew 163.0 ps across the block (456.3 to 619.4 ps), 82.1 ps inside each tile, 530.9 ps through the divider; every check at FF passed.

What the next run needs, from these two sign-off runs: straps over the rows between the lattice bank columns and a V7 cut rule for the register files' M7 straps (both at the floorplan stage), fewer M6 straps over the job queue's register files or a route blockage there, a second repeater or a nearer tap on the divider's clock, and clock leaves for the lattice lane registers that lie late in the hub's tree (the flat skew and insertion).
