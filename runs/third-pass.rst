===========
Third pass
===========

These runs recorded the tile's sign-off, found why the top's earlier global routes had run without their route settings, and took the top to detailed routing. The top was built against the routed views of tile-pass-1 (build/tile), while tile-pass-2 was routed again in a build folder of its own. Figures marked "own timing" come from a timing session with one corner loaded (slow Liberty for setup, fast for hold) and global-route or placement parasitics; they are estimates, not sign-off figures.

Tile sign-off recorded (signoff-tile-2)
---------------------------------------

``signoff run signoff/tile.toml --record`` on tile-pass-1 (routed at a814ceb) with the constraints of 1300bef, whole, 35 minutes on four cores::

   SIGNOFF FAIL tile (not signed off): 25 passed; failed: record; open: slack, electrical
   fail setup/func/SS: -0.003981 ns ... 1 of 14597 endpoints miss
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ..., scan_out[3]
   fail pending/*: nothing fails under the pending row tile:record: remove the row

The record failed only because signoff/pending still held the row for the missing record; the row is removed (commit 6e8680f). The figures went to runs/signoff.csv: hold +10.8 ps, setup -3.98 ps, 7,940.5 um2 of cells, 18.6 mW, wire length 315,023 um. LVS, DRC, grid, IR, routing, bench, coverage, gate simulation, clocks, constraints and exceptions passed.

The top's route settings were never read (top-grt-10)
-----------------------------------------------------

The top's configuration included its synthesis, floorplan, placement and clock settings but not flow/top/route.mk. Every earlier top run (top-grt-6 to top-grt-9 and the routing probe) therefore ran global route without flow/top/route.tcl (clock layers, clock nets' rule taken off), with the flow's own repair at global route although the settings skip it, and without the final-report hooks and the tile's GDS merge. What runs/second-pass.rst reports of the clock nets' rule being taken off did not happen in those runs. The file is included from commit 6e8680f on.

The routing probe's DRT-0255 at u_queue_high came with 624 warnings, all 208 pins of each job queue macro::

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_job_queue.u_queue_high.u_macro/rdata_out[0]

The queue row's height had been computed from the banks' stack without regard to the M4 tracks. The macro script now puts the queue row on the tracks with the same search as the tiles (65.232 um, 8 nm lower). In top-grt-11's detailed routing no queue pin was reported off track. The mirrored tiles' M6 pins are still off the tracks (the M4 pins come first): 474 warnings each for u_tile4 and u_tile5 before the message limit, as before.

Own timing on the tree of top-grt-9 showed u_tile7/rst_n at -245.3 ps (slow corner). The reset register stood beside the pin, but its output inverter (the scan flop has only QN) stayed in the hub, and the net ran back and forth across the die through nine buffers. The placement hook now moves the gates between the register and the tile pin with it.

The same session with the fast corner alone gave a hold slack of -12.8 ps at ``u_axi_reset_sync.stage_q[0]/D`` and no other miss, where the flow's repair after the tree, with both corners loaded, reported -470.4 ps there and inserted 4,279 hold buffers (top-grt-9). The divided clock takes the slow corner's latency in the fast corner of a two-corner session. A new stage, top-grt-repair (flow/top/grt_repair.tcl), repairs setup in a session with the slow corner alone and then hold in a session with the fast corner alone, on the global routes.

At global route of top-grt-10, the own timing showed the hub's event counters at up to -102.1 ps from ``tile_reset_n_q[7]``: synthesis had merged the hub's ``logic_reset_n_q`` into tile 7's reset register, which the placement hook then moved to the far tile column. A keep attribute holds the hub's register (rtl/top/sado_top.sv, 6e8680f); the top's bench passes on it (12 of 12). The first try of the repair stage, with the router's incremental mode started ahead of the repair, stopped with ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed ... usage=65535``; the stage now starts it after the repair, in the order of the flow's own repair.

Top to detailed routing (top-grt-11)
------------------------------------

Commit 6e8680f, from synthesis. Global route: no overflow, 375,983 um before repair.

.. list-table::
   :header-rows: 1

   * - Figure (own timing or repair session, one corner)
     - Before the repair stage
     - After it
   * - Setup WNS at SS, global-route parasitics
     - -384.9 ps (credit_overflow in the dispatcher)
     - -31.8 ps, TNS -229.4 ps (after the hold repair too)
   * - Hold WNS at FF
     - -35.9 ps, 351 endpoints
     - +2.0 ps (656 hold buffers)
   * - Hold at the AXI reset synchronizer (FF)
     - miss
     - +11.7 ps

The remaining setup misses are the dispatcher's credit counters behind ``credit_in_q``, which stands beside the res_credit pin on the east edge, and a few fill buffer registers.

Detailed routing of top-grt-11 stopped after the first iteration (22.8 minutes, 21,206 violations at its end)::

   Error: u_lattice_store.g_bank\[3\].read_data\[50\] 1 pin not visited #guides = 12
   [ERROR DRT-0206] checkConnectivity error.

The message limit of DRT-0419 (1,000) had been reached on the tiles' pins before the banks were listed. A count of every block pin's centre against the M4 and M6 track patterns on the global-route database showed all 141 pins of banks 1, 3, 5 and 7 (the second and fourth bank of each column) off the tracks, and two pins each of the other banks and queues (their pins on other layers). The banks' stack now goes through the same track search (commit 7e790cb); on the new floorplan only the mirrored tiles' 476 M6 pins each are off track. top-grt-12 reruns the top from the floorplan with it.

Top from the aligned floorplan (top-grt-12)
-------------------------------------------

Commit 7e790cb, from the floorplan. Global route: no overflow, 372,088 um. Repair stage (one corner a session):

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
   * - slow, setup
     - -292.7 ps, TNS -6,128.7 ps
     - -8.5 ps, TNS -20.8 ps
   * - fast, hold (291 buffers)
     - -97.7 ps, TNS -19,127.6 ps
     - +3.3 ps

The fast corner's hold repair cannot see setup, and own timing at SS on the repaired database then read -161.3 ps (TNS -2,319.3 ps; the fill buffer's head address registers and an event counter). Detailed routing ran on that database: its first iteration ended with 22,051 violations and without DRT-0206, so the bank alignment cleared the stop of top-grt-11. Its second iteration ended with 14,528, and the run was ended in its third iteration at the end of the session; it has no routed database.

A trial of a three-session repair (a copy of top-grt-12's global-route database, outside the build folder): setup at the slow corner alone as before, then hold with both corners loaded and the divided clocks' hold paths left out (413 buffers; setup as both corners see it -27.9 ps, TNS -485.5 ps), then the divided clocks' hold at the fast corner alone (32 buffers, +5.0 ps). The Makefile's repair stage runs these three sessions from this commit on. Own timing at SS on the trial's result: -21.5 ps, TNS -329.0 ps (fill buffer slot data), against -161.3 ps after the two-session repair. The stage in the Makefile has not run with three sessions yet.

Tile rebuilt with clones, routed and signed off (tile-pass-2, signoff-tile-3)
-----------------------------------------------------------------------------

tile-pass-2's detailed routing was run again from its global route (1300bef settings, with the antenna repair after routing skipped; in a build folder of its own, so that the top kept tile-pass-1's views): 0 violations after 3 h 22 min of routing. The router's own antenna check afterwards took another 33 minutes and found no violation. Fill, final report, GDS and the views per corner followed. The whole sign-off run, with --record, in a separate checkout of 6e8680f whose build folder was that one::

   SIGNOFF FAIL tile (not signed off): 24 passed; failed: slack, electrical
   fail slew/func/SS: 8441 pins over; worst u_secant_unit.first_write[164]$_DFFE_PP_/SE 235.7 ns (at most 0.32)
   fail pending/setup/func/SS: nothing fails under the pending row tile:slack:setup/func/SS: remove the row
   figures: cell_area_um2=8299.9 power_mw=21.46 setup_slack_ns=0.023386 hold_slack_ns=0.007561 timed_endpoints=33922

Setup is met (+23.4 ps) and hold (+7.6 ps), and the slack check failed only on the pending row, which belongs to tile-pass-1 in the main build folder. The slew failure is a defect of tile-pass-2: the functional constraints hold scan_en at 0 since 1300bef, and the flow then leaves the scan enable net unbuffered (8,286 pins at about 236 ns of slew). scan_en needs its own buffer tree, built with the case analysis off, before tile-pass-2 can replace tile-pass-1. Its figures are not in runs/signoff.csv of this checkout, which keeps signoff-tile-2's. Own checks on its final netlist: register fanout PASS (largest 24 loads, 0 of 8,232 outputs over 24); stage timing FAIL on one stage, secant span at 52.8% of the period (under 60%).

Pictures
--------

runs/pictures/top_cts.png shows top-grt-12 after the clock tree (`make pictures`, commit 7e790cb's floorplan), and runs/pictures/tile_pass2_route.png shows tile-pass-2 routed (the same two picture scripts on its final database in its own build folder). runs/pictures/tile_route.png still shows tile-pass-1.
