==========
First pass
==========

These runs took both levels from the placed trial netlist towards GDS. The tile was stitched, clocked, routed, streamed out and given its sign-off views. The top was placed again on the new RTL, stitched and clocked, and its global route had not converged when the session's runs stopped. Figures at placement and after the clock tree use estimated parasitics. Figures of the routed tile come from OpenRCX extraction, with one corner loaded at a time.

Top after the RTL change (trial-top-3)
--------------------------------------

Run trial-top-2 missed 909 ps at placement on six endpoints, all reset gating of ports::

   u_core_reset_sync stage_q[1] -> AND -> res_valid        -199.6 ps
   s_axi_aresetn -> AND -> s_axi_awready (and four more)    in 909 ps, out 909 ps, of 1818 ps

Commit 93580f2 made ``res_valid`` a register cleared by the synchronizer itself, kept the gate on the AXI handshake outputs behind a false path from ``s_axi_aresetn`` whose reason the assertion ``handshake_clear_at_release`` checks in every bench run, and defined ``aclk`` on a named buffer after the divider flop. The top was synthesized, placed and stitched again on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Worst path
   * - trial-top-2 (before)
     - -199.6
     - -989
     - 6
     - ``u_core_reset_sync`` to ``res_valid``
   * - trial-top-3 (after)
     - -16.3
     - -16.3
     - 1
     - ``res_credit`` (east pin) to ``credit_in_q`` in the hub

The remaining path crosses the whole die from the east edge to the dispatcher. Which port path across the die fails depends on the placement. In a later placement (top-grt-5) ``res_valid`` to the result and hit counters in the hub read -270 ps before repair and -45.3 ps after the clock tree's repair. Both call for a register stage next to the east strip. That is an RTL change that was not made in this pass.

Tile scan, clock tree and routing (tile-pass-1)
-----------------------------------------------

The scan chains are stitched at the start of the clock tree stage, by location, in four serpentines of 1818 flops each, with both ends of each chain on the south edge next to the scan pins. The tree is built from BUFx12 with clock wires estimated on M5.

::

   [INFO RSZ-0046] Found 3881 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4777 hold buffers.
   Design area 7996 um^2 54% utilization.
   M2 43.95%  M3 41.31%  M4 28.73%  M5 10.32%  M6 9.26%   Total Overflow 0
   [INFO DRT-0199]   Number of violations = 21131.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.

Most hold buffers sit on scan links, where one flop's output feeds its neighbour's scan input directly. Detailed routing took about three hours on eight threads, most of it in the first three iterations. The routed tile has no routing violation.

.. list-table::
   :header-rows: 1

   * - Corner (own session, extracted)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - slow
     - -3.98
     - +28.58
   * - typical
     - +94.23
     - +19.15
   * - fast
     - +129.94
     - +11.43

The one setup miss is ``u_divider.out_quotient[10]`` to a partial product of the secant position multiply, 4 ps over the period. The stage report (``make check-stage-timing``) on the routed, extracted tile puts every march and secant stage between 60% and 100% of the period except that multiply stage, at 100.4%. The lowest stage is ``pick.samples`` at 60.9%. The scan shift simulation of the routed netlist (``scripts/scan_shift.py tile``) shifted all four chains intact.

The flow's own report counts the skew to the clock gates' enables, 149 ps, which is not the skew between flops. Skew and insertion of the flops are measured by ``make check-clock-tree`` in the flat design, which needs the routed top.

Register fanout and clones (tile-clone-1)
-----------------------------------------

The routed tile has registers that drive up to 1207 loads through their buffer trees (``u_divider.stage_valid[10]``), and 265 of 7272 register outputs are over the specification's 24. A buffer tree is no clone, so the check counts through buffers and inverters. ``flow/tile/clone.tcl``, run after detailed placement, removes each such tree, groups the loads by place into groups of at most 20, and gives every extra group a copy of the register at its centre. Later repair is kept from cloning gates, since a cloned gate adds a load to its register. The run was taken to global route in a build folder of its own::

   Register cloning: largest fanout before 1207 loads on u_secant_unit.u_divider.stage_valid[10]
   Register cloning: largest fanout after 23 loads on u_interpolate.difference_a[8], and scan stitching adds one
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Design area 8459 um^2 57% utilization.
   [INFO FLW-0009] Clock clk slack -12.067

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Registers over 24 loads
     - Utilization
   * - tile-pass-1
     - routed
     - -3.98
     - -3.98
     - +11.43 (fast)
     - 265 of 7272
     - 54%
   * - tile-clone-1
     - global route
     - -12.1
     - -687
     - +2.9 (flow, both corners)
     - 0 of 8232
     - 57%

The clones added 960 flops to the chains, and hold repair stopped short of its 15 ps margin on scan enable pins, because the scan enable tree now drives 8232 flops with 0.5 ps of setup slack. That tree should be built as a tree of its own before the clock tree. The cloned tile was not routed in this pass, and equivalence was not run on it.

Top clock tree and global route (top-grt-1 to top-grt-5)
--------------------------------------------------------

The top's tree starts from a trunk of buffers 100 um apart along the central channel, with taps for the hub and the east strip. The tile and SRAM clock pins are held off the tree builder and joined after it, and short delay chains then balance every branch, the tiles' own insertion included, to within about 10 ps of the latest. These runs used a timing model of the tile written from its clock tree stage, because the routed views came later.

* Insertion came to about 770 to 780 ps at the slow corner on every branch, against the specification's 600 ps (720 ps through the divider). The trunk is about 620 um long at about 0.6 ps/um, and the tile adds about 304 ps of its own. A trunk of wide wires on M6 and M7 and a shorter tree inside the tile are the next steps.
* Hold repair added 5,859 buffers, most on port paths that need 80 to 110 ps because of the 5% derate on the long clock path. The AXI paths read -400 to -511 ps of hold with both corners loaded in one session, which is the known mixing of corners on a divided clock. Only a run with one corner loaded can judge them, and none has run.
* Global route of top-grt-3 failed in pin access on ``job_in_data[101]`` of tiles 0 and 4. The tile's west M4 pins sat half a track off the top's M4 grid, and a mirrored tile cannot put both its M4 and M6 pins on the top's tracks. The top moves the tiles by up to 0.12 um as a workaround. The fix belongs in the tile's pin script.
* Global route of top-grt-5 was still removing overflow where the hub's lane wires enter tiles 0 and 4 when the runs stopped, after more than 40 minutes. It did not reach detailed routing.

Sign-off of the routed tile (signoff-tile-1)
--------------------------------------------

``signoff run signoff/tile.toml -j 4`` ran whole on the database of tile-pass-1 in 31 minutes::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.003981 ns (at least 0), u_secant_unit.u_divider.out_quotient[10]$_DFFE_PP_/QN to ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for tile: run once with --record, and commit it
   SIGNOFF FAIL tile (not signed off): 24 passed; failed: structure, slack, electrical, record

Equivalence, RTL comparison, gate-level simulation, bench, coverage, mutants, crossings, DRC, LVS, grid, IR (0.18% on VDD, 0.15% on VSS against 0.5%), power (18.6 mW), clocks, corners, parasitics and the constraint checks passed. Hold at FF is +10.8 ps. The tile has no reset synchronizer or divider, so its ``test_mode`` port is unread. It is now listed under ``[[allow]]`` with that reason, and ``--only structure`` then passed. The scan output buffers and a setup margin of 20 ps were added to the flow after this run, and the next whole run, of the rebuilt tile with register clones, is to record its figures.

Not run in this pass
--------------------

The top's detailed route, GDS and whole sign-off run, the flat timing and clock tree checks across both levels, the scan shift simulation of the top, and IR drop at the top. The cloned tile was not routed. These stand in ``signoff/pending``.
