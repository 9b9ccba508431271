===========
Fifth pass
===========

This pass rebuilds the top from synthesis on tile-pass-5's routed views (LEF, Liberty per corner, netlist), with the routing strips of a7202d8, routes it to the end, and runs the sign-off command on it.

top-pass-5: the top on the routed tile views
--------------------------------------------

``make top-gds NUM_CORES=8`` in the main build folder, on HEAD 50cf6e2, reran the top from synthesis, since the tile's routed views now exist (tile-pass-5). The tree stage counted the tiles' flops with the routed views' own insertion of 278.1 ps (the clock tree model had 266.7) and balanced every branch to 667.8 ps at SS (estimate). Global route: no overflow, 369,472 um. Repair stage: slow session +5.02 ps of setup, both corners +5.12 ps of hold, fast session +5.12 ps of hold (flow figures).

Own timing on the repaired global-route database, one corner a session with the committed functional constraints and the clocks propagated (estimate)::

   SS  setup  +5.0 ps
   SS  hold   -251.8 ps  u_axi_slave.s_axi_rdata[28]/SI (aclk), from scan_in[7]
              -127.3 ps  u_axi_slave.s_axi_rdata[0]/D (aclk), from u_axi_slave.read_sample_q[0] (clk)
   FF  hold   -114.2 ps worst, -51.1 ps at u_axi_slave.s_axi_rdata[0]/D

Diagnosis. At SS the hub's flop ``read_sample_q[0]`` is clocked at 695.6 ps, the divider's clock pin at 711.3 ps, and the aclk flop ``s_axi_rdata[0]`` at 928.2 ps: aclk reaches its flops about 217 ps after the divider's own clock pin (the divider's clock to output, an inverter, the aclk buffer and aclk's two tree levels), about 230 ps after the clk flops it trades data with. The tree stage (flow/top/clock.tcl) delays the divider until the mean latency of aclk's flops reaches the balance target, and it had reported 663.7 ps against 667.8 ps. Its tree session loads the slow and the fast corner together, and there a divided clock's early latency takes the fast corner's delay up to the divider: on top-pass-5's tree database, aclk's flops read 672.3 ps midway between early and late with both corners loaded, and 832.8 ps with the slow corner alone. Their late latency is the same in both sessions. So the divider's chain of delay buffers was about nine buffers too long.

The clk-to-aclk crossings were also repaired by no session. The tree stage leaves hold between clk and aclk out of the flow's constraints (the mixed corners would pad about a hundred crossings that are met one corner at a time), and the repair stage after global route read those constraints in its one-corner sessions too.

Fixes (flow/top/clock.tcl and flow/top/grt_repair.tcl):

* The divider and the forwarded clock are balanced with aclk's flops counted from the divider's clock pin: the divider pin's midway latency, plus each flop's late latency beyond the divider's, scaled by the divider pin's own ratio of midway to late latency. On top-pass-5's tree database this gives 834.4 ps with both corners loaded and with the slow corner alone, against 832.8 ps for the plain midway mean with the slow corner alone.
* The repair stage's one-corner sessions take the hold exceptions between clk and aclk off again (unset_path_exceptions), so the fast session repairs those crossings, and the slow session now repairs hold after setup, since sign-off times hold at SS too and the session with both corners leaves the divided clocks out.

top-pass-6: the divider balanced
--------------------------------

top-pass-6 reran the top from synthesis with both fixes in a build folder of its own (/var/cache/sado-rti/build6, with a copy of tile-pass-5), on cores 8 to 14 beside top-pass-5's detailed routing. The tree stage now delays the divider by 24 buffers (33 before): aclk's flops at 664.4 ps against 667.8 ps (estimate). Global route: no overflow. Repair stage: slow session +4.17 ps of setup and +6.31 ps of hold after repair (23 hold buffers), both corners +5.13 ps of hold (78), fast session +5.13 ps of hold (55), flow figures.

Own timing on the repaired global-route database, one corner a session, clocks propagated (estimate)::

   func  SS  setup +4.2 ps   hold +10.3 ps
   func  FF  hold  -0.0 ps   u_fill_buffer.g_slot[3].slot_address_q[6]/D
   shift SS  hold  +14.3 ps
   shift FF  hold  -11.8 ps  u_job_queue.skid_data_q[26]/D from job_data[26]; -7.0 ps at u_core_reset_sync's reset pins

The crossings between clk and aclk now have hold slack of +12.4 ps and more at FF. In the shift mode, the port budgets count from another register (``bus_data_q[136]``, clocked at 395.6 ps at FF, where the functional mode's reference lies later): OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so with scan_en held high the gated registers leave the mean arrival in this session. The flow repairs hold in the functional mode only.

top-pass-6's first route and the repair stage's constraints
-----------------------------------------------------------

top-pass-6's first detailed routing kept 4 violations from its 11th iteration on, each a top wire on M6 (nets ``lane_data[333]`` and ``lane_data[95]``) 13 nm from a routing strip beside u_tile0's west edge (``srcs: obstruction ... net:lane_data\[333\]``, x = 55.083 to 55.096 um). The strip is a routing obstruction of the top's own (flow/top/route.tcl), not layout: the tile's own shapes lie 0.2 um further east. Its later iterations took up to 15 minutes each without clearing them, and it was ended in its 58th; the route stage now ends detailed routing after its 20th iteration (DETAILED_ROUTE_END_ITERATION in flow/top/route.mk), where the same 4 remained (20 minutes on eight threads).

A first hold repair on that routed database (the new stage flow/top/eco.tcl, fast corner, functional mode, committed constraints, extracted parasitics) found -41.1 ps of hold at the outputs ``res_data[*]`` (TNS -6,967 ps over all endpoints), where the repair at global route had left +5.0 ps. The path::

   res_data[10] flop, clocked through the east tap at 230.2 ps (FF)      data at the port 277.9 ps
   reference register u_fill_buffer.g_slot[2].slot_data_q[50], clocked through the hub's gated tree at 311.0 ps
   required 319.0 ps (uncertainty 8 ps, minimum output delay 0)          slack -41.1 ps

The tree is balanced at SS; at FF the east strip's branch (trunk of SLVT buffers) runs 81 ps ahead of the hub's gated branch (LVT delay chains, clock gate and three levels). The port budgets count from the register nearest the mean clock arrival, which the repair stage took from the flow's constraints, written by the tree stage with both corners loaded: there the chosen register lies nearest the mean at both corners at once, and with the fast corner alone it lies later. Sign-off reads one corner at a time. The repair's one-corner sessions therefore read the committed constraints of their mode now (with the clock gates' test enable held at 0 in the shift mode, so that the gated registers count in the mean), and a fourth session repairs hold at FF in the shift mode. With it, top-pass-6's repair stage at global route: slow session setup +4.17 ps and hold +6.31 ps, both corners hold +5.13 ps, fast functional session -38.43 ps before and +5.00 ps after (89 hold buffers), fast shift session +5.00 ps with nothing to repair.

That first repair on the routed database then stopped at its incremental global route with GRT-0116 (congestion) after inserting 662 buffers; the stage's global route now allows congestion and leaves it to the detailed router.

Flat timing in OpenSTA
----------------------

The own flat check (scripts/flat_design.tcl, both levels' netlists with the tiles linked as hierarchical instances) had never ended on the top: a session on top-pass-4's tree database ran for 75 minutes inside the constraints' ``at_mean_arrival`` and was ended. Timed in steps on top-pass-6's global-route database at SS: clk and aclk alone 53 s to the first slack, with the derates 88 s, with every constraint ahead of the port budgets but the forwarded clock 97 s; with the generated clock ``s_axi_aclk`` on its output port, the search did not end within 20 minutes, with ``-divide_by 1`` or with ``-combinational``. The check now reads the mode's constraints without that clock and its four AXI port budgets, which sign-off times on the top with the tiles as macros, and fails unless exactly those five lines were found. It also leaves every port path to sign-off: flat, the mean arrival counts the tiles' flops and picks another register than sign-off does. A session now takes about five minutes. Its first figures, on the global-route database with placement parasitics for the top (whose estimated SPEF names internal nodes that OpenSTA does not find, so these are no measurement): SS shift setup +9,024 ps, hold -44.1 ps from u_tile4's last secant flop to the top's ``lane_data_q[51]`` scan input.

top-pass-6 routed, repaired on the routed database, final
---------------------------------------------------------

With the repair stage's new sessions, top-pass-6 was routed again (20 iterations, 2 violations left against the strip beside u_tile0, net ``bus_valid[0]``). The hold repair stage on the routed database (``make top-eco``), one session each, with the committed constraints and extracted parasitics:

.. list-table::
   :header-rows: 1

   * - session
     - hold before
     - repair
     - routing after
   * - functional, FF
     - -41.08 ps (res_data outputs; 632 endpoints)
     - 661 new instances, every signal net routed again (18.5 minutes)
     - 4 violations against the strips
   * - shift, FF
     - (353 endpoints)
     - 71 new instances, routed again
     - 0 violations
   * - functional, SS
     - -21.47 ps (45 endpoints)
     - 3 new instances, routed again
     - 0 violations; setup -28.61 ps at SS after it
   * - shift, SS
     - -18.03 ps at ``u_lattice_store.g_lane[6].lane_data_q[48]/SI`` (42 endpoints)
     - none inserted: the stage stopped (FLW-9704)
     - 

The stage's own check stopped the fourth session, as written: hold missed by more than the margin and no instance changed. The session's log also shows that OpenSTA kept the propagated value 1 on the clock gates' SE pins against the case analysis 0 (STA-1521), so the gated registers were not released there. The final stage and the GDS were then run by hand (the flow's ``do-6_1_fill`` to ``do-gds``, the same commands as ``make top-final top-gds``) on the database that the third session wrote, since the stage had no stamp to pass on.

First whole sign-off run on the top (signoff-top-early)
-------------------------------------------------------

To see every check early, top-pass-6's routed database before the hold repair (its first route with the new repair stage) went through the final stage and the GDS in a copy of the build folder, and ``signoff run signoff/top.toml -j 6`` ran whole in a separate checkout of fc097fb, without --record (47 minutes, DRC 2,787 s of it)::

   SIGNOFF FAIL top (not signed off): 21 passed; failed: gatesim, structure, crossings, routing, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Passed among others: DRC (the deck on 314 of 1,568 windows, as it draws them), LVS, equivalence, rtl, bench, coverage, mutants, power, macros, levels. The failures and what followed:

* structure: the AXI responses are constant OKAY and 29 write data, strobe and address bits are unread, as the register map says; now listed under [[allow]] in signoff/top.toml.
* crossings: ``scan_in[0..6]`` into the tiles' scan inputs in the functional mode, where no tile takes its scan input; now listed (scheme other, functional mode).
* slack: setup -25.8 ps at SS (``res_credit`` to ``u_dispatcher.credit_in_q``); hold -16.0 ps at SS, -8.2 ps at FF on scan inputs of the lattice store; output hold -42.7 ps at SS, -6.3 ps at FF on ``res_data``. Both modes alike.
* clocks: port registers up to 150.5 ps from the mean arrival at SS (``res_valid`` at 547 ps, the mean 697.5 ps; limit 45.5 ps, 66 of 831 over); clock pin slew 191.7 ps at TT (limit 60, 43 pins over).
* ir: 2.71% on VDD and 5.21% on VSS at the queue register file ``u_job_queue.u_queue_high`` (limit 1.5%).
* electrical: slew 572.6 ps at SS at the inputs of two repair buffers 250 um apart (13 pins over 320 ps); ``scan_out[7]`` has no port buffer.
* gatesim: the tile's assertion ``single_request`` fires at time 0 in the top's gate simulation from random start states (seed2, seed3, ones). Its guard is the tile's reset input, which at the top comes from the core reset synchronizer and can start at 1; in the tile's own bench the reset is driven low from time 0. Not a layout fault; the tile RTL has not been changed.
* routing: the router's 2 violations against the strip, which is no layout.

The recorded sign-off run on top-pass-6 (signoff-top-1)
-------------------------------------------------------

In the main checkout (0b179f5, with signoff/pending's top rows written from signoff-top-early), the build folder pointed at top-pass-6's, ``signoff run signoff/top.toml --record -j 14`` ran whole in 36 minutes::

   SIGNOFF FAIL top (not signed off): 21 passed; failed: drc, lvs; open: gatesim, routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

* structure and crossings pass with the new [[allow]] and [[crossing]] entries; coverage 100% of 709 lines and 294 branches; mutants 30 of 30 and 20 of 20; power 251.5 mW (240.9 mW in the SRAM models).
* slack: setup -54.2 ps at SS (``fill_addr[2]`` to ``u_fill_buffer.query_waiting``, 23 endpoints, -498 ps in all), hold -7.8 ps at SS, -6.0 ps at TT, -5.5 ps at FF in both modes (``lane_data_q[13]`` to ``lane_data_q[16]/SI``). The outputs' hold, -42.7 ps at SS before the repair on the routed database, now passes; setup went from -25.8 ps to -54.2 ps with it.
* drc: corner-to-corner spacing on M2 (132) and M3 (985), spacing on M2, M3 and M4, two via rules, and 6 database shapes on M2 missing from the GDS, mostly in the hub by the queue macros; lvs fails on the same 6 shapes; routing finds 133 router violations (corner spacing and minimum area on M2 to M7). signoff-top-early, on the flow's own route, passed DRC and LVS. The difference is the repair stage's rerouting of every signal net from an incremental global route with congestion allowed; it has not been looked into further.
* ir, clocks, electrical and gatesim: as in signoff-top-early (figures in signoff/pending).

Own checks on top-pass-6's final databases (``make check-flat-timing check-clock-tree``, both levels' netlists with parasitics extracted by OpenRCX, one corner and mode a session):

* flat timing: SS func setup -31.5 ps (``u_lattice_store.read_phase_q[0]`` to ``lane_data_q[46]``), hold -35.7 ps at SS in both modes and -17.7 ps at FF, from u_tile4's ``u_secant_unit.offset[22]`` through the tile's scan output to the top's ``lane_data_q[51]`` scan input; FF setup +299.1 ps, shift setup passes.
* clock tree at SS: 68,191 sinks, none unclocked; clk insertion 846.6 ps at most (``u_lattice_store.g_lane[2].lane_data_q[6]``) against 600 ps; skew 356.9 ps (489.7 to 846.6 ps) against 100 ps; each tile 82.0 ps inside (188.9 to 270.9 ps after its pin at 300.8 to 369.1 ps) against 80 ps; through the divider 709.9 ps against 720 ps. At FF (reported, not judged) all within limits.
* scan shift: all eight top chains shift intact on the final netlist (SCAN SHIFT PASS).
* The flat check's new guard was seen to fail on a bad input: given the tile's constraints, it printed ``FAIL ... 0 lines of the forwarded AXI clock found, not 5`` and exited 1.

runs/pictures/top_route.png now shows top-pass-6 from its final database and runs/pictures/tile_route.png tile-pass-5 (``make pictures``); the README's picture is the top one.

Review of the changes since 50cf6e2
-----------------------------------

Read: flow/top/clock.tcl (the divider's latency), flow/top/grt_repair.tcl, flow/top/eco.tcl, flow/top/route.mk, scripts/flat_design.tcl, the Makefile's stages, signoff/top.toml. Not re-read: the records.

* Written again: the shift mode's release of the clock gates' test enable and the reading of a mode's committed constraints stood in both flow/top/grt_repair.tcl and flow/top/eco.tcl (``duplicates`` paired them); both now call one procedure in flow/top/mode_constraints.tcl, an input of both stages. scripts/flat_design.tcl keeps its own copy, since it links the tiles hierarchically and runs in sta. The eco session's log shows that the release did not take there (STA-1521: the propagated value 1 kept against the case analysis 0), so the shift sessions did not count the gated registers as written; that is left as it is and needs a test.
* Written again: the Makefile's two stages that rewrite their input database kept the flow's copy with the same five lines; both now call ``keep_flow_db``.
* Work done twice: flow/top/eco.tcl took the wires off the nets of new and changed instances and then off every signal net; the first loop is gone and the instance counts stay.
* Wrong depth: the hold repair on the routed database reroutes every signal net, which broke DRC and LVS that the flow's own route had passed; the repair belongs before detailed routing, with the one-corner sessions reading the same constraints, or as a true incremental route. The routing strips and the scan_en case analysis remain as recorded in the fourth pass.
* flow/top/eco.tcl stops a session that finds hold missed and changes nothing (FLW-9704); that is what stopped the fourth session, as intended, but it also means ``make top-gds`` cannot finish on top-pass-6 without a mend.
* Path in the keys: the stage stamps hash the names of their input files as well as their contents, and the top's synthesis lists the tile's views under the build folder's absolute path. ``make check-top`` in the main checkout, whose build/ now points at top-pass-6's folder under another name, therefore reran the top's synthesis, floorplan and placement in that folder (10:47 to 10:51) before its checks. The synthesized netlist came out byte for byte the same; the final database, GDS and the sign-off run's inputs were not touched. The keys should hash the files' contents under names relative to the build folder.

check-top on top-pass-6's placement: utilization 48.4% by the specification's definition (at most 54%), SLVT 5.2% of 13,217 cells, channels and pins as planned, all PASS.

Areas and outlines at RTL freeze
--------------------------------

From check-top on top-pass-6 and signoff-top-1: the top's own standard cells 2,017 um2 at placement (2,449.8 um2 in the final layout, hold and repair buffers included), each tile's cells 8,164 um2, the SRAMs 6,320 um2; die 154,079 um2, core 152,285 um2. By the specification's definition (all standard cells of both levels and the SRAMs over the top's core) that is 73,649 um2 and 48.4%; the 54% target would give a core of 136,387 um2. With the tiles' outlines counted as macros the core is 85.5% full, so a smaller top outline needs smaller tile outlines first: the tile's cells fill 55.5% of its core at placement (tile-pass-4), against 58%.

These mends leave every database as before, but they change inputs of the top's repair stages, so the next rebuild reruns the top from its repair at global route. Checked after them: each script parses, ``keep_flow_db`` expands to the former commands, and ``read_mode_constraints`` read the shift constraints on top-pass-6's global-route database in an openroad session; the flow was not rerun.
