====
Runs
====

Each row is one run of the flow or of the sign-off command. Slack is setup slack at the slow corner unless the row says otherwise. Hold, overflow and DRC stay empty until a run reaches the clock tree and routing. Figures at placement use estimated parasitics and ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 10 12 8 8 6 16

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - trial-tile-1
     - 288de65 (before)
     - tile
     - detailed placement
     - -207
     - -51,400
     - 
     - 
     - 
     - 51,029 cells, 6,730 um2 synthesized
   * - trial-tile-2
     - 5148515
     - tile
     - detailed placement
     - -263.7
     - -88,400
     - 
     - 
     - 
     - 50,838 cells synthesized, 64,560 placed, 8,148 um2 (55%)
   * - trial-tile-3
     - 52aeeb6
     - tile
     - detailed placement
     - +42.1
     - 0
     - +12.4 (flow, estimate)
     - 
     - 
     - 50,748 cells synthesized, 57,377 placed, 7,680 um2 (52%)
   * - trial-top-1
     - 288de65
     - top
     - detailed placement
     - -449
     - -163,336
     - 
     - 
     - 
     - 11,437 cells of its own
   * - trial-top-2
     - 7d6a373 with the func SDC holding scan_en at 0
     - top
     - detailed placement
     - -199.6
     - -989
     - +11.3 (SS, estimate)
     - 
     - 
     - 11,437 cells of its own, 15,540 placed, 45.9% by the specification's definition
   * - trial-top-3
     - 93580f2
     - top
     - detailed placement
     - -16.3
     - -16.3
     - -7.7 (flow, both corners)
     - 
     - 
     - 13,132 placed cells, 6.3% SLVT
   * - tile-pass-1
     - a814ceb
     - tile
     - routed, GDS, views
     - -3.98 (extracted)
     - -3.98
     - +11.43 (fast, extracted)
     - 0
     - 0
     - 7,996 um2, 54.3%
   * - tile-clone-1
     - d39c2dd
     - tile
     - global route
     - -12.1
     - -687
     - +2.9 (flow, both corners)
     - 0
     - 
     - 8,459 um2, 57%, 960 clones
   * - top-grt-1
     - a814ceb (earlier state of the top flow)
     - top
     - clock tree failed
     - -13.2 (placement)
     - -13.2
     - -7.2 (flow, both corners)
     - 
     - 
     - legalization failed after 1,467 hold buffers
   * - top-grt-2
     - a814ceb (earlier state of the top flow)
     - top
     - clock tree failed
     - 
     - 
     - 
     - 
     - 
     - hold repair stopped at its buffer limit after 3,867 buffers
   * - top-grt-3
     - a814ceb (earlier state of the top flow)
     - top
     - clock tree; global route failed in pin access
     - -78.6
     - -1,560
     - -511 AXI (flow, both corners)
     - 
     - 
     - 19,457 cells, 130,804 um2, 4.7% SLVT, 45.8%
   * - top-grt-4
     - a814ceb (earlier state of the top flow)
     - top
     - floorplan failed
     - 
     - 
     - 
     - 
     - 
     - the macro placer put no mirrored tile with both M4 and M6 pins on tracks
   * - top-grt-5
     - a814ceb
     - top
     - global route, not converged
     - -45.3 (after the tree)
     - 
     - 5,859 hold buffers
     - not cleared
     - 
     - 13,089 cells before repair
   * - signoff-tile-1
     - tile-pass-1 at a814ceb
     - tile
     - signoff run, whole
     - -3.98
     - -3.98
     - +10.8 (FF)
     - 
     - 
     - see runs/first-pass.rst
   * - scan-shift-2
     - tile-pass-1
     - tile
     - scan shift simulation (routed netlist)
     - 
     - 
     - 
     - 
     - 
     - PASS, 4 chains of 1818 flops
   * - bench-4d3ecc5
     - 4d3ecc5
     - tile, top
     - signoff lock, design, bench
     - 
     - 
     - 
     - 
     - 
     - PASS at both levels
   * - function-52aeeb6
     - 52aeeb6
     - tile, top
     - signoff lock, design, bench, mutants
     - 
     - 
     - 
     - 
     - 
     - PASS at both levels (mutants: tile 175 s, top 630 s at 4 threads)
   * - function-2
     - 42eceea (with the new tests)
     - tile, top
     - signoff bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - PASS at both levels, one tile survivor (mutants: tile 254 s, top 950 s at 2 threads)
   * - four-state-1
     - 42eceea (with the new tests)
     - top
     - four-state simulation (RTL)
     - 
     - 
     - 
     - 
     - 
     - PASS
   * - scan-shift-1
     - 42eceea (with the new tests)
     - tile
     - scan shift simulation (clock tree netlist)
     - 
     - 
     - 
     - 
     - 
     - PASS, 4 chains of 1818 flops
   * - ci-b249cca
     - b249cca
     - tile, top
     - .ci/run on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - exit 0 in about 36 minutes: function checks with mutants, tile flow through global placement, early checks, model tests, four-state simulation
   * - early-1
     - 80bf8b4
     - tile, top
     - signoff --early
     - 
     - 
     - 
     - 
     - 
     - tile FAIL (sdc), top PARTIAL

   * - tile-pass-2
     - 1300bef
     - tile
     - detailed route (final stage running at this record)
     - +20.3 (flow, global route)
     - 0
     - +15.0 (flow margin)
     - 0
     - 0 routing violations
     - 265 registers cloned into 960; 8,355 um2 (57%) at global route
   * - top-grt-6
     - before 1300bef
     - top
     - global route, stopped
     - 
     - 
     - 
     - 1,026 after 20 iterations
     - 
     - 
   * - top-grt-7
     - before 1300bef
     - top
     - global route, GRT-0116
     - 
     - 
     - 
     - 139 after 30 iterations
     - 
     - 
   * - top-grt-8
     - 1300bef
     - top
     - global route
     - -117.1 (own timing session, estimate)
     - 
     - 
     - 0
     - 
     - tile rst_n from one merged register
   * - bench-8daa043
     - 8daa043
     - top
     - signoff lock, design, bench
     - 
     - 
     - 
     - 
     - 
     - PASS, 12 of 12
   * - top-route-probe
     - 1300bef (top-grt-8)
     - top
     - detailed route, DRT-0255 after 21.6 min
     - 
     - 
     - 
     - 0
     - 10,136 at 60% of the first iteration
     - four nets at u_queue_high unroutable
   * - top-grt-9
     - cf36cbf
     - top
     - global route
     - 
     - 
     - 
     - 0
     - 
     - tile reset registers beside their tiles; tree balanced to 714.5 ps (estimate)
   * - signoff-tile-2
     - a814ceb (layout), 1300bef (constraints)
     - tile
     - sign-off, whole, recorded
     - -3.98
     - 
     - +10.8
     - 
     - 0
     - SIGNOFF FAIL: record only failed; open: slack, electrical (tile-pass-1)
   * - top-grt-10
     - 6e8680f without the keep on logic_reset_n_q (uncommitted tree)
     - top
     - global route, repair stage stopped
     - -384.9 (own, SS)
     - 
     - 
     - 0
     - 
     - route settings read for the first time; GRT-0228 in the first repair try
   * - top-grt-11
     - 6e8680f
     - top
     - detailed route, first iteration
     - -31.8 (own, SS)
     - -229.4
     - +2.0 (FF)
     - 0
     - 21,206, then DRT-0206
     - banks 1, 3, 5, 7 off the M4 tracks
   * - top-grt-12
     - 7e790cb
     - top
     - detailed route, second iteration (ended)
     - -161.3 (own, SS, after hold repair)
     - -2,319.3
     - +3.3 (FF)
     - 0
     - 22,051 after the first iteration
     - no DRT-0206; three-session repair trial: -21.5 ps
   * - tile-pass-2 (route)
     - 1300bef (+ antenna skip of 6e8680f)
     - tile
     - views
     - +23.4 (sign-off)
     - 
     - +7.6
     - 0
     - 0
     - 8,299.9 um2 of cells; scan_en unbuffered
   * - signoff-tile-3
     - 1300bef layout, 6e8680f checkout
     - tile
     - sign-off, whole, recorded in its own checkout
     - +23.4
     - 
     - +7.6
     - 
     - 0
     - SIGNOFF FAIL: slew on scan_en (8,441 pins), pending row of tile-pass-1
   * - tile-pass-3
     - f7ebc67 (tile flow; comments as in 6c39d01)
     - tile
     - views
     - +30.2 (views, SS)
     - 
     - +9.9 (views, FF)
     - 0
     - 0
     - rebuilt from an empty build folder; detailed route 67 min
   * - signoff-tile-4
     - f7ebc67 layout, bf5a75e checkout
     - tile
     - sign-off, whole, recorded
     - +34.7
     - 
     - +9.0
     - 
     - 0
     - SIGNOFF FAIL: slew on 239 pins at SS (up to 386.7 ps)
   * - top-pass-1 (first tree)
     - f7ebc67
     - top
     - global route and repair stage
     - -274.4 (own, SS)
     - -3,591.4
     - -0.1 (flow, FF)
     - 0
     - 
     - hub tree branch of 142.5 ps; superseded from the tree stage
   * - top-pass-1
     - 6c39d01
     - top
     - detailed route, fifth iteration (ended)
     - -19.0 (own, SS, global route)
     - -86.0
     - +5.0 (flow, FF)
     - 0
     - 13,737 after the fourth iteration
     - mirrored tiles' M6 pins off the tracks
   * - tile-pass-4
     - d8b8673
     - tile
     - views
     - +20.8 (sign-off)
     - 
     - +8.3 (sign-off)
     - 0
     - 0
     - edge pins on M4; slew margins
   * - signoff-tile-5
     - d8b8673 layout, 67bd52a checkout
     - tile
     - sign-off, whole, recorded
     - +20.8
     - 
     - +8.3
     - 
     - 0
     - SIGNOFF FAIL: slew on 46 to 50 SE pins a corner (up to 439.4 ps)
   * - top-pass-2
     - d8b8673
     - top
     - detailed route, ninth iteration (ended)
     - -9.2 (own, SS, global route)
     - -25.0
     - +5.1 (flow, FF)
     - 0
     - 3,507 after the eighth iteration
     - job and fill pins packed into 19 um
   * - top-pass-3
     - a532bcd
     - top
     - detailed route, 44th iteration (ended)
     - +6.5 (own, SS, global route)
     - 0
     - +5.1 (flow, FF)
     - 0
     - 27 after the 43rd iteration
     - on tile-pass-4's clock tree model
   * - tile-pass-5
     - 67bd52a
     - tile
     - views
     - +22.5 (sign-off)
     - 
     - +8.1 (sign-off)
     - 0
     - 0
     - scan enable nets repaired at global route; now in the main build folder
   * - signoff-tile-6
     - 67bd52a layout, 455d384 checkout (tile slew row left out of pending)
     - tile
     - sign-off, whole
     - +22.5
     - 
     - +8.1
     - 
     - 0
     - SIGNOFF PASS; lock not applicable in that checkout
   * - signoff-tile-7
     - 67bd52a layout, 7eb535f checkout (tile slew row removed)
     - tile
     - sign-off, whole, recorded
     - +22.5
     - 
     - +8.1
     - 
     - 0
     - SIGNOFF PASS
   * - top-pass-4
     - a7202d8
     - top
     - detailed route (running at the session's end)
     - +5.3 (flow, SS, global route)
     - 
     - +5.0 (flow, FF)
     - 0
     - 88 after the twelfth iteration
     - routing strips beside the tiles' pin edges; tile-pass-5's layout
   * - top-strip-trial
     - a7202d8 (hook), scratch folder
     - top
     - detailed route, no repair stage, 14 threads
     - 
     - 
     - 
     - 0
     - 0 after the seventh iteration
     - top-pass-3's clock tree database with the strips
   * - top-pass-5
     - 50cf6e2
     - top
     - detailed route (ended in its 43rd iteration at 5 violations)
     - +5.0 (own, SS, global route)
     - 
     - -251.8 (own, SS, global route)
     - 0
     - 5
     - the divider balanced from a mixed-corner latency; the run was ended in favour of top-pass-6
   * - top-pass-6
     - 0b179f5 (routed with a7202d8 strips, fc097fb tree)
     - top
     - final and GDS (hold repair stage by hand after its fourth session stopped)
     - -28.6 (flow ECO session, SS)
     - 
     - -18.0 (shift, SS, ECO session)
     - 0
     - 0
     - hold repair on the routed database: 661, 71 and 3 new instances
   * - signoff-top-early
     - fc097fb checkout, top-pass-6 before its routed-database repair
     - top
     - sign-off, whole, not recorded
     - -25.8
     - 
     - -16.0 (SS); output -42.7
     - 
     - DRC PASS
     - SIGNOFF FAIL: gatesim, structure, crossings, routing, ir, slack, clocks, electrical, record
   * - signoff-top-1
     - 0b179f5 layout, checkout of 0b179f5 with the top rows of signoff/pending
     - top
     - sign-off, whole, recorded
     - -54.2
     - -498
     - -7.8 (SS), -5.5 (FF)
     - 
     - FAIL (corner spacing M2, M3)
     - SIGNOFF FAIL: drc, lvs failed; gatesim, routing, ir, slack, clocks, electrical open
   * - tile-pass-6
     - 0e90d3c RTL, f237e67 tree (built at d5477a5)
     - tile
     - sign-off views
     - +35.8 (sign-off)
     - 
     - +11.2 (FF)
     - 0
     - PASS
     - 47,618 cells, 8,622.6 um2 (58.6%)
   * - signoff-tile-8
     - d5477a5
     - tile
     - sign-off, whole, recorded
     - +35.8
     - 
     - +11.2
     - 
     - PASS
     - SIGNOFF PASS, 27 checks
   * - top-grt-13
     - old netlist, floorplan of 60b7807
     - top
     - global route (trial)
     - 
     - 
     - 
     - 0 after 17 extra iterations
     - 
     - 51.7% by the specification's definition
   * - clock-2
     - 70146ac scripts on top-grt-13's placement
     - top
     - clock tree (trial)
     - 
     - 
     - 
     - 
     - 
     - insertion 530.8 ps, skew 88.0 ps (estimate)
   * - repair-1
     - 6d9c72e scripts on top-pass-6
     - top
     - detailed route (trial)
     - -79.7 (flow extraction)
     - -3,734
     - -22.95 (SS), +1.5 (FF)
     - 
     - 25 router violations
     - 1,225 hold buffers at global route
   * - top-pass-7
     - d5477a5 RTL and flow, tile clock tree model
     - top
     - global route; repair stopped (DPL-0036)
     - -375.9 (before repair)
     - -690
     - -91.1 (SS, before repair)
     - 0
     - 
     - 52.5%, 13,895 cells at placement
   * - ci-d5477a5
     - d5477a5
     - both
     - .ci/run on a clean clone with an empty HOME
     - 
     - 
     - 
     - 
     - 
     - PASS in 16 min 34 s
   * - function-3
     - d5477a5
     - top
     - bench, coverage and mutants on the RTL (signoff --only)
     - 
     - 
     - 
     - 
     - 
     - bench 9 of 9 runs, lines 750/750, branches 312/312, mutants 30/30 and 20/20; latency 81, 8.00 jobs per 16 cycles
   * - formal-1
     - 0e90d3c tile RTL
     - tile
     - proofs of mutant 25 (SymbiYosys)
     - 
     - 
     - 
     - 
     - 
     - lattice_reuse proved, lattice_clock proved for one row and for all 24 (runs/mutants.rst)
   * - gate-workload-1
     - 14150bb, netlists of tile-pass-5 and top-pass-6
     - both
     - workload on routed netlists
     - 
     - 
     - 
     - 
     - 
     - tile latency 70 on every job, block latency 81, 8.00 jobs per 16 cycles
   * - gate-workload-tile-6
     - 61d2948, tile-pass-6's netlist
     - tile
     - workload on the routed netlist
     - 
     - 
     - 
     - 
     - 
     - tile latency 70 on every job of full_rate and gaps
   * - handoff-3
     - c5d8023 scripts on tile-pass-5 and top-pass-6
     - both
     - hand-off views, read back
     - 
     - 
     - 
     - 
     - 
     - every read-back check passed; tile views with early clock-to-output
   * - clock-check-6
     - check of c5d8023 with the divider lookup that d85301b mended, on top-pass-6, tile edge nets joined
     - top
     - own clock check
     - 
     - 
     - 
     - 
     - 
     - SS insertion 846.6 ps, skew 339.6 ps, 82.0 ps inside each tile (before the divider was left out of the skew)
   * - top-pass-8
     - 3d034fa
     - top
     - global route (own path session before repair)
     - -234.0
     - 
     - 
     - 0
     - 
     - scan tail through the port's corner; credits -126.6, res_valid -106.8, tile resets -78.9 (runs/seventh-pass.rst)
   * - top-pass-9
     - 8896667 without the placement buffer removal
     - top
     - repair at global route
     - -512.8 (before repair), -206.9 (after)
     - 
     - 
     - 0
     - 
     - moved credit register still driving the placement's old buffers
   * - top-pass-10
     - 8896667 with split buffers legalized before each repair
     - top
     - detailed route; own extraction sessions
     - -186.9 (routed, own extraction)
     - 
     - -6.0 (FF, res_data), +30.5 (SS)
     - 0
     - router 0
     - aclk crossings padded with up to 20 hold buffers a path; ECO routing stopped at 531,962 violations
   * - top-pass-11
     - 8896667 with hold repaired on placement parasitics (not committed)
     - top
     - GDS, sign-off whole (signoff-top-p11)
     - setup met at every corner (sign-off)
     - 
     - -21.8 (SS), -66.4 (FF)
     - 0
     - router 2 (M6)
     - port skew 64.7 ps, IR VDD 1.91%, electrical and gate simulation passed
   * - signoff-top-p11
     - 8896667 layout (top-pass-11), checkout of 7f3aa9b's parent with uncommitted repair changes
     - top
     - sign-off, whole, not recorded
     - met
     - 
     - -21.8 (SS), -49.6 (TT), -66.4 (FF)
     - 
     - routing 2, LVS 1 short
     - OPEN: slack, clocks, routing, lvs, ir; electrical and gatesim rows no longer needed
   * - clock-check-7
     - 3d034fa check on top-pass-11 with tile-pass-6, tile edge nets joined
     - top
     - own clock check
     - 
     - 
     - 
     - 
     - 
     - SS insertion 686.8 ps, skew 220.9 ps, 82.1 ps inside each tile; divided 483.0 ps; FF all passed
   * - top-pass-12
     - 7f3aa9b
     - top
     - GDS, sign-off whole (signoff-top-2)
     - met at every corner (sign-off); +14.8 (flow extraction)
     - 
     - -1.6 (FF, one endpoint), met at SS and TT
     - 0
     - router 2 (M2)
     - divider clocked from the trunk; port skew 46.0 ps, divider clock slew 206.8 ps at TT, IR VDD 1.89%
   * - top-pass-13
     - 3daa964
     - top
     - detailed route; flow extraction only
     - +18.8 (flow extraction)
     - 
     - -101.8 (SS), -131.9 (FF), flow extraction
     - 0
     - 
     - every short branch lagged 45 ps: 4,364 hold buffers at the tree stage; not signed off, lag withdrawn
   * - clock-check-8
     - 3d034fa check on top-pass-12 with tile-pass-6, tile edge nets joined
     - top
     - own clock check
     - 
     - 
     - 
     - 
     - 
     - SS insertion 599.1 ps (met), skew 152.5 ps, 82.1 ps inside each tile; divided 464.7 ps; FF all passed
   * - signoff-top-2
     - 7f3aa9b layout (top-pass-12)
     - top
     - sign-off, whole, recorded
     - +27.5
     - 
     - -1.6 (FF, one endpoint)
     - 
     - 14 V7.AUX.1 markers
     - SIGNOFF FAIL: lvs and levels failed on the run's set-up only; open: routing, ir, drc, slack, clocks
   * - top-pass-14
     - c6037f8
     - top
     - GDS, sign-off whole (signoff-top-3)
     - met at every corner (sign-off); +29.1 (flow extraction)
     - 
     - met at every corner (sign-off)
     - 0
     - router 4 (M6, one short)
     - divider clock repeated halfway, channel taps 15 ps later; port skew met; IR VDD 1.55%
   * - signoff-top-3
     - c6037f8 layout (top-pass-14)
     - top
     - sign-off, whole, recorded
     - met
     - 
     - met
     - 
     - 14 V7.AUX.1 markers
     - SIGNOFF FAIL: lvs (M6 short), electrical (one pin), slack (stale pending row only); open: routing, ir, drc, clocks
   * - clock-check-9
     - 3d034fa check on top-pass-14 with tile-pass-6, tile edge nets joined
     - top
     - own clock check
     - 
     - 
     - 
     - 
     - 
     - SS insertion 619.4 ps, skew 163.0 ps, 82.1 ps inside each tile; divided 530.9 ps; FF all passed
   * - top-trial-15
     - e68d48d, on tile-pass-6's tree-stage model
     - top
     - routed, partial sign-off (not recorded)
     - +40.9 (sign-off, estimate)
     - 
     - +0.9 (sign-off, estimate)
     - 0
     - router 0
     - new M5 offset, register-file M6 pitch, queue gap, divider leaf; routing, electrical, clocks, IR and LVS passed; DRC stopped unfinished
   * - tile-pass-6 (rebuilt)
     - e68d48d (tile files of d5477a5)
     - tile
     - GDS, sign-off whole (signoff-tile-9)
     - +35.8 (sign-off)
     - 
     - +11.2 (sign-off)
     - 
     - router 0
     - rebuilt on a new machine at eight threads; the same figures as before
   * - signoff-tile-9
     - e68d48d layout (tile-pass-6, rebuilt)
     - tile
     - sign-off, whole, recorded
     - +35.8
     - 
     - +11.2
     - 
     - 
     - SIGNOFF PASS, 27 checks passed
   * - top-pass-15
     - faf1c08
     - top
     - GDS, sign-off whole (signoff-top-4)
     - -4.3 (sign-off); +16.9 (flow extraction)
     - 
     - met at every corner (sign-off)
     - 0
     - router 4 (M2 spacing at bank 3)
     - grid, floorplan and divider fixes of this pass; check-top passed
   * - signoff-top-4
     - faf1c08 layout (top-pass-15)
     - top
     - sign-off, whole, recorded
     - -4.3
     - 
     - +2.1
     - 
     - 0 markers
     - SIGNOFF FAIL: slack (one setup endpoint); open: routing (4 M2 spacings); DRC, LVS, IR, electrical and clocks passed
   * - top-pass-16
     - c057b7e and db3cd21
     - top
     - GDS, ECO database broken
     - +37.7 (flow extraction, after 704 flavour swaps)
     - 
     - -0.52 at FF (flow extraction)
     - 0
     - router 0
     - SRAM edge strips; the ECO session wrote a database with a fifth of the wire segments (signoff-top-5 stopped, not recorded: routing and LVS failed)
   * - top-pass-17
     - db3cd21 with the swap session of 980cc3e, without hold swaps (working tree, not committed)
     - top
     - GDS, sign-off whole (signoff-top-6)
     - +54.7 (sign-off)
     - 
     - +3.8 at FF (sign-off)
     - 0
     - router 0
     - 704 cells swapped to a faster flavour on the routed database as read; 1,012,905 wire segments as routed
   * - signoff-top-6
     - top-pass-17 layout
     - top
     - sign-off, whole, recorded
     - +54.7
     - 
     - +3.8
     - 
     - 0 markers
     - SIGNOFF PASS, 29 checks passed
   * - flat-timing-6, clock-check-10
     - 980cc3e checks on top-pass-17 with tile-pass-6
     - both
     - own flat timing and clock checks
     - +35.8 (flat, SS)
     - 
     - +3.8 at FF (flat)
     - 
     - 
     - flat timing passed; SS insertion 614.5 ps, skew 141.1 ps, 82.1 ps inside each tile; divided 543.5 ps; FF all passed
   * - scan-shift-7, gate-workload-top-8
     - top-pass-17 and tile-pass-6 netlists
     - both
     - scan shift, workload on routed netlists
     - 
     - 
     - 
     - 
     - 
     - all chains intact; block latency 81, 8.00 jobs per 16 cycles
   * - top-pass-18
     - 980cc3e
     - top
     - GDS
     - +37.7 (flow extraction)
     - 
     - +1.53 at FF (flow extraction)
     - 0
     - router 0
     - top-pass-17 plus 34 hold swaps to a slower flavour (33 functional, 1 shift)
   * - gate-workload-tile-7
     - tile-pass-6 (rebuilt) netlist
     - tile
     - workload on the routed netlist
     - 
     - 
     - 
     - 
     - 
     - tile latency 70 on every job of full_rate and gaps
   * - check-top-15
     - faf1c08 check on top-pass-15's placement
     - top
     - floorplan, scan and constraint checks
     - 
     - 
     - 
     - 
     - 
     - all passed: utilization 52.5%, SLVT 5.9%, 0 supply vias outside their wires, 0 of 5,877 rails over 4.0 um from a feed
   * - signoff-top-7
     - 980cc3e layout (top-pass-18)
     - top
     - sign-off, whole, recorded
     - +54.7
     - 
     - +3.8
     - 
     - 0 markers
     - SIGNOFF PASS, 29 checks passed; the signed-off layout of the committed flow
   * - flat-timing-7
     - 980cc3e check on top-pass-18 with tile-pass-6
     - both
     - own flat timing
     - +35.8 (flat, SS)
     - 
     - +3.8 at FF (flat)
     - 
     - 
     - passed at SS and FF in both modes
   * - scan-shift-8, gate-workload-top-9
     - top-pass-18 and tile-pass-6 netlists
     - both
     - scan shift, workload on routed netlists
     - 
     - 
     - 
     - 
     - 
     - all chains intact; block latency 81, 8.00 jobs per 16 cycles
   * - handoff-4
     - 980cc3e scripts on tile-pass-6 and top-pass-18
     - both
     - hand-off views, read back
     - 
     - 
     - 
     - 
     - 
     - every read-back check passed
   * - tile-pass-7
     - 0ec55b1 and 329539e tile files
     - tile
     - GDS and views (no sign-off run)
     - +6.5 (global route)
     - 
     - +8.0 (global route)
     - 0
     - router 0
     - rejected: clock skew 130.0 ps at SS routed (lattice rows late after the tree stage's balance); cells 57.93% of the core
   * - top-trial-19
     - 0ec55b1 top files on tile-pass-6's views
     - top
     - routed, ECO, final
     - +41.2 (flow, after ECO)
     - 
     - +8.6 at FF (flow)
     - 0
     - router 0
     - trial of the top's new aim and SRAM leaves; no GDS merge, no sign-off run
   * - clock-check-11
     - 0ec55b1 check on top-trial-19 with tile-pass-6
     - both
     - own clock check
     - 
     - 
     - 
     - 
     - 
     - failed at SS: insertion 631.4 ps (lane 1), skew 131.9 ps, 82.1 ps inside each tile; top registers 10.1 ps after the tiles' flops on average
   * - ci-9b6efaa
     - 9b6efaa, clean clone
     - both
     - bash .ci/run with PATH alone in the environment and HOME empty
     - 
     - 
     - 
     - 
     - 
     - every step passed, exit status 0, about 13 minutes
   * - tile-release-1
     - 9b6efaa, tile-pass-6
     - tile
     - sign-off with --release
     - +35.8
     - 
     - +11.2
     - 
     - 0 markers
     - SIGNOFF PASS, 28 checks passed
   * - top-pass-19
     - 9b6efaa
     - top
     - GDS
     - +42.6 (flow extraction)
     - 
     - +6.1 at SS (flow extraction)
     - 0
     - router 0
     - gate clusters fed from the hub's branch, tile insertion counted at 1/1.2; 94 setup swaps
   * - signoff-top-8
     - 9b6efaa layout (top-pass-19)
     - top
     - sign-off, whole, recorded
     - +6.5
     - 
     - +5.2
     - 
     - 0 markers
     - SIGNOFF PASS, 29 checks passed; IR 1.25% and 1.22%, power 224.6 mW
   * - clock-check-12, flat-timing-8
     - 9b6efaa checks on top-pass-19 with tile-pass-6
     - both
     - own clock check and flat timing
     - +6.5 (flat, SS)
     - 
     - +5.2 at FF (flat)
     - 
     - 
     - insertion 553.9 ps and block skew 87.2 ps passed, 82.1 ps inside each tile missed; flat timing passed at SS and FF in both modes
   * - scan-shift-9, gate-workload-top-10
     - top-pass-19 and tile-pass-6 netlists
     - both
     - scan shift, workload on routed netlists
     - 
     - 
     - 
     - 
     - 
     - all chains intact; block latency 81, 8.00 jobs per 16 cycles
   * - handoff-5, check-top-16
     - 9b6efaa scripts on tile-pass-6 and top-pass-19
     - both
     - hand-off views read back; floorplan checks on the placed top
     - 
     - 
     - 
     - 
     - 
     - every read-back check passed; every floorplan check passed (utilization 52.5%, SLVT 5.9%)
   * - top-release-1
     - 9b6efaa, top-pass-19
     - top
     - sign-off with --release
     - +6.5
     - 
     - +5.2
     - 
     - 0 markers
     - SIGNOFF PASS, 30 checks passed
   * - tile-pass-8
     - 3486e27 (tile-pass-6's route and the new ECO stage)
     - tile
     - GDS and views
     - +25.2 (flow extraction)
     - 
     - +7.0 at FF (flow extraction)
     - 0
     - router 0
     - clock ECO on the routed tile: 8 clock gates to RVT, skew 82.1 to 68.9 ps at SS on its extraction; cells as tile-pass-6
   * - signoff-tile-10
     - 3486e27 layout (tile-pass-8)
     - tile
     - sign-off, whole; slack renewed with --only slack --record
     - +35.8
     - 
     - +7.0
     - 
     - 0 markers
     - SIGNOFF PASS, 28 checks passed
   * - top-pass-20
     - 3486e27, final stage 8713152
     - top
     - GDS
     - +26.1 (flow extraction)
     - 
     - +13.9 at SS (flow extraction)
     - 0
     - router 1 (strip), then strips taken out
     - top rebuilt on tile-pass-8's views; 51 setup and 174 hold flavour swaps
   * - signoff-top-9
     - 3486e27 layout (top-pass-20)
     - top
     - sign-off, whole
     - +80.1
     - 
     - +3.9
     - 
     - routing 1
     - SIGNOFF FAIL: one M6 wire 61 nm from a routing strip beside tile 4; figures not kept
   * - signoff-top-10
     - 8713152 layout (top-pass-20)
     - top
     - sign-off, whole, recorded
     - +80.1
     - 
     - +3.9
     - 
     - 0 markers
     - SIGNOFF PASS, 29 checks passed; IR 1.25% and 1.22%, power 224.6 mW
   * - clock-check-13, flat-timing-9
     - 8713152 checks on top-pass-20 with tile-pass-8
     - both
     - own clock and flat timing checks
     - +35.8 (flat, SS)
     - 
     - +3.9 (flat, FF)
     - 
     - 
     - every check passed: insertion 552.4 ps, block skew 87.3 ps, 68.9 ps inside each tile, 493.6 ps through the divider
   * - scan-shift-10, gate-workload-tile-8, gate-workload-top-11
     - top-pass-20 and tile-pass-8 netlists
     - both
     - scan shift, workload on routed netlists
     - 
     - 
     - 
     - 
     - 
     - all chains intact; tile latency 70, block latency 81, 8.00 jobs per 16 cycles
   * - handoff-6, check-top-17
     - 8713152 scripts on tile-pass-8 and top-pass-20
     - both
     - hand-off views read back; floorplan checks on the placed top
     - 
     - 
     - 
     - 
     - 
     - every read-back check passed; every floorplan check passed (utilization 52.5%, SLVT 5.9%)
   * - tile-pass-9
     - 3486e27 with a hold margin of 8 ps and a second hold repair at global route (not committed)
     - tile
     - global route; detailed route ended by the kernel for want of memory, twice
     - +6.4 (global route)
     - 
     - 
     - 0
     - 
     - not finished; design area 8,524 um2 with the tap cells (57.9%) at global route
   * - release-build-1
     - 95e3514 (release 1.0's files), clean checkout
     - both
     - make signoff
     - +6.5 (top sign-off)
     - 
     - +5.2 (top sign-off)
     - 0
     - 0 markers
     - tile and top SIGNOFF PASS; own checks as release 1.0 (tile skew 82.1 ps failed); databases byte for byte tile-pass-6 and top-pass-19
   * - ci-8713152
     - 8713152, clean clone
     - both
     - ``bash .ci/run`` with only PATH set and HOME empty
     - 
     - 
     - 
     - 
     - 
     - every step passed, exit status 0, about 10 minutes
   * - tile-release-2
     - 8713152, tile-pass-8
     - tile
     - sign-off with --release
     - +35.8
     - 
     - +7.0
     - 
     - 0 markers
     - SIGNOFF PASS, 28 checks passed
   * - top-release-2
     - 8713152, top-pass-20
     - top
     - sign-off with --release
     - +80.1
     - 
     - +3.9
     - 
     - 0 markers
     - SIGNOFF PASS, 30 checks passed
   * - tile-pass-10, signoff-tile-11
     - 0669700
     - tile
     - GDS, views and sign-off (recorded)
     - +19.7
     - 0
     - +4.9 at FF
     - 0
     - 0 markers
     - SIGNOFF PASS; cells 8,468.4 um2, 57.56% of the core (57.94% with the tap cells); skew 79.4 ps after the clock swaps (99.3 ps routed)
   * - top-pass-21, signoff-top-11
     - 0669700
     - top
     - GDS and sign-off (recorded)
     - +26.2
     - 0
     - +3.9 at FF
     - 0
     - 0 markers
     - SIGNOFF PASS, 29 checks; IR 1.30% / 1.38%
   * - clock-check-14, flat-timing-10
     - 0669700, top-pass-21 and tile-pass-10
     - both
     - own checks (make check-own)
     - +19.7 (flat, SS)
     - 
     - +3.9 (flat, FF)
     - 
     - 
     - every check passed: insertion 574.8 ps, block skew 91.0 ps, 79.5 ps inside each tile, 39 stages, fanout 24
   * - gate-workload-tile-9, gate-workload-top-12, scan-shift-11, check-top-18, handoff-7
     - 0669700 scripts on tile-pass-10 and top-pass-21
     - both
     - workload and scan shift on the routed netlists, floorplan checks, hand-off views
     - 
     - 
     - 
     - 
     - 
     - tile latency 70, block latency 81, 8.00 jobs per 16 cycles; every chain intact; every check passed
   * - tile-release-3, top-release-3
     - 9e4f62f, tile-pass-10 and top-pass-21
     - both
     - sign-off with --release
     - +19.7 / +26.2
     - 
     - +4.9 / +3.9
     - 
     - 0 markers
     - SIGNOFF PASS, 28 checks passed (tile) and 30 (top)
   * - ci-8104971
     - 8104971, clean clone
     - both
     - ``bash .ci/run`` with only the system PATH set and an empty HOME folder
     - 
     - 
     - 
     - 
     - 
     - every step passed, exit status 0, about 22 minutes on two cores; an earlier try on 9e4f62f stopped when the system Python refused to install pytest (fixed in c46de7b)
   * - release-build-2
     - 0669700 (then 8104971 for sign-off), clean checkout
     - both
     - make tile-grt and make signoff; sign-off again at 8104971
     - +19.7 / +26.2
     - 
     - +4.9 / +3.9
     - 0
     - 0 markers
     - databases byte for byte tile-pass-10 and top-pass-21; tile PASS; top FAIL only on record (80.1 ps recorded at 0669700); own checks all passed; at 8104971 tile and top SIGNOFF PASS (28, 30 checks)
   * - release-build-3, signoff-tile-12, signoff-top-12
     - c1cb5be, clean checkout
     - both
     - make signoff (both levels to GDS, sign-off, own checks)
     - +19.7 / +26.2
     - 0
     - +4.9 / +3.9 at FF
     - 0
     - 0 markers
     - status 0; tile SIGNOFF PASS (28 checks), top SIGNOFF PASS (30 checks), records compared; own checks all passed; databases byte for byte tile-pass-10 and top-pass-21
   * - check-tile-1, check-top-19, gate-workload-tile-10, gate-workload-top-13, handoff-8
     - c1cb5be, release-build-3's clone
     - both
     - floorplan checks, workload on the routed netlists, hand-off views and both reports
     - 
     - 
     - 
     - 
     - 
     - every check passed; tile 56.5%, top 52.5%, SLVT 8.3% and 5.9%; tile latency 70, block latency 81, 8.00 jobs per 16 cycles; 39 stages, fanout 24
   * - tile-release-4, top-release-4
     - c1cb5be, release-build-3's databases
     - both
     - sign-off with --release
     - +19.7 / +26.2
     - 
     - +4.9 / +3.9
     - 
     - 0 markers
     - SIGNOFF PASS, 28 checks passed (tile) and 30 (top)
   * - ci-2f5f8bd
     - 2f5f8bd, clean clone
     - both
     - ``bash .ci/run`` with only the system PATH set and an empty HOME folder
     - 
     - 
     - 
     - 
     - 
     - every step passed, exit status 0, about 14 minutes on eight cores
   * - tile-pass-10, rebuilt in build21
     - 3f62f39
     - tile
     - views (routed, ECO, GDS)
     - +19.7
     - 0
     - +4.9
     - 0
     - 0
     - 2,719 and 547 hold buffers as before; design area 8,524 um2 at global route; detailed route 99 minutes
   * - signoff-tile-13
     - 3f62f39, build21
     - tile
     - sign-off
     - +19.7
     - 
     - +4.9
     - 
     - 0 markers
     - SIGNOFF PASS, 28 checks, the record compared (16 of 16)
   * - scratch-top-floorplan-1
     - 3f62f39, scratch
     - top
     - floorplan on the tile model from global placement
     - 
     - 
     - 
     - 
     - 
     - tap cells 354 um2 (plain channels 171, hub 121, east strip 57)
   * - early-top-scratch
     - 3f62f39, scratch
     - top
     - early sign-off on the synthesized netlist
     - 
     - 
     - 
     - 
     - 
     - SIGNOFF PARTIAL, lock, constrained, exceptions and sdc passed
   * - ci-3f62f39
     - 3f62f39, clean clone
     - both
     - ``bash .ci/run`` with only the system PATH set and an empty HOME folder
     - 
     - 
     - 
     - 
     - 
     - every step passed, exit status 0, about 20 minutes on seven cores
   * - top-pass-22
     - 3f62f39, build21
     - top
     - GDS, not kept
     - 
     - 
     - 
     - 0
     - 0
     - the AXI reset's bound in the constraints; 1,085 hold buffers at global route
   * - signoff-top-13
     - 3f62f39, build21
     - top
     - sign-off, stopped after the timing and clock checks
     - -38.8
     - 
     - -1.2 (FF)
     - 
     - 
     - slack and clocks FAIL: the bound counted the s_axi_aclk port's arrival; port skew 50.0 ps at the core reset synchronizer; equiv PASS with test_mode free
   * - check-utilization-1
     - 3f62f39, build21
     - both
     - utilization on the routed databases
     - 
     - 
     - 
     - 
     - 
     - tile 57.94% PASS; top 54.22% FAIL (top-pass-22)
   * - top-pass-23
     - e418d2a, build22
     - top
     - GDS
     - 
     - 
     - 
     - 0
     - 0
     - top-pass-21 again: 308,047 um, 1,022 hold buffers at global route, 7,589 to 0 violations; pictures byte for byte
   * - signoff-top-14
     - fa08ca7, build22 (top-pass-23)
     - top
     - sign-off
     - +26.2
     - 
     - +3.9
     - 
     - 0 markers
     - SIGNOFF PASS, 30 checks, the record compared (16 of 16)
   * - own checks in build22
     - fa08ca7, build22
     - both
     - flat timing, clock tree, stage timing, fanout, reset assertion, utilization, four-state, scan shift
     - +19.7 (flat)
     - 
     - +3.9 (flat, FF)
     - 
     - 
     - all passed but utilization: top 54.21% FAIL, tile 57.94%; reset assertion 699.4 ps at most against 909 ps
   * - check-top-20, check-top-21
     - 3f62f39 and e418d2a
     - top
     - floorplan and constraint checks at placement
     - 
     - 
     - 
     - 
     - 
     - all passed, 52.54% (top-pass-22 and top-pass-23)
   * - handoff-9
     - fa08ca7, build22
     - both
     - ``make handoff handoff-reports``
     - 
     - 
     - 
     - 
     - 
     - every view read back; 39 of 39 stages within bounds; fanout at most 24
   * - function-4
     - 5829879
     - top
     - lock, design, bench, coverage and mutants on the RTL (signoff --only)
     - 
     - 
     - 
     - 
     - 
     - bench 9 of 9 runs with the wait trials of ``fill_races``, lines 750/750, branches 312/312, mutants 30/30 and 20/20
   * - ci-c441f6a
     - c441f6a, clean clone
     - both
     - ``bash .ci/run`` with PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set and an empty HOME folder
     - 
     - 
     - 
     - 
     - 
     - every step passed, exit status 0, 15 minutes on seven cores
   * - make-signoff-1
     - 5829879, build23
     - both
     - ``make signoff`` from an empty build folder
     - 
     - 
     - 
     - 
     - 
     - status 1, from the top's utilization (54.21%) alone; every other step passed
   * - signoff-tile-14
     - 5829879, build23 (tile-pass-10 again)
     - tile
     - sign-off
     - +19.7
     - 
     - +4.9
     - 
     - 0 markers
     - SIGNOFF PASS, 28 checks, the record compared (16 of 16)
   * - top-pass-24
     - 5829879, build23
     - top
     - GDS
     - 
     - 
     - 
     - 0
     - 0
     - top-pass-21 again; pictures byte for byte
   * - signoff-top-15
     - 5829879, build23 (top-pass-24)
     - top
     - sign-off
     - +26.2
     - 
     - +3.9
     - 
     - 0 markers
     - SIGNOFF PASS, 30 checks, the record compared (16 of 16); gate simulation of the nine runs with the wait trials, 18 of 18
   * - own checks in build23
     - 5829879, build23
     - both
     - flat timing, clock tree, stage timing, fanout, reset assertion, utilization, four-state, scan shift
     - +19.7 (flat)
     - 
     - +3.9 (flat, FF)
     - 
     - 
     - all passed but utilization: top 54.21% FAIL, tile 57.94%; reset assertion 699.4 ps at most against 909 ps

Records
-------

* `Trial netlist <trial-netlist.rst>`_ covers trial-tile-1 to trial-tile-3, trial-top-1 and trial-top-2.
* `Early checks <early-checks.rst>`_ covers early-1.
* `Mutants and coverage <mutants.rst>`_ covers function-52aeeb6, function-2, function-3 and function-4.
* `Reset and scan simulations <reset-and-scan-simulations.rst>`_ covers four-state-1 and scan-shift-1.
* `First pass <first-pass.rst>`_ covers trial-top-3, tile-pass-1, tile-clone-1, top-grt-1 to top-grt-5, signoff-tile-1 and scan-shift-2.
* `Second pass <second-pass.rst>`_ covers the tile rebuilt with register clones and the top's global route.
* `Third pass <third-pass.rst>`_ covers the tile's recorded sign-off and the top's first detailed routes.
* `Fourth pass <fourth-pass.rst>`_ covers the rebuild from an empty build folder (tile-pass-3, top-pass-1).
* `Fifth pass <fifth-pass.rst>`_ covers the top rebuilt on tile-pass-5's routed views.
* `Sixth pass <sixth-pass.rst>`_ covers tile-pass-6, the RTL changes from reports and the new top floorplan.
* `Seventh pass <seventh-pass.rst>`_ covers the top on the new floorplan to GDS and its sign-off run.
* `Eighth pass <eighth-pass.rst>`_ covers the top's grid, queue, divider and slew repairs and the rebuild on a new machine.
* `Ninth pass <ninth-pass.rst>`_ covers tile-pass-7 and top-pass-19.
* `Tenth pass <tenth-pass.rst>`_ covers tile-pass-8, tile-pass-9, top-pass-20, release 1.0 and release-build-1.
* `Eleventh pass <eleventh-pass.rst>`_ covers tile-pass-10, top-pass-21, release 1.1 and release-build-2.
* `Twelfth pass <twelfth-pass.rst>`_ covers release-build-3 and release 1.2.
* `Thirteenth pass <thirteenth-pass.rst>`_ covers the rebuild in build21 and build22, top-pass-22 and top-pass-23, and the checks added for utilization and the reset assertion.
* `Fourteenth pass <fourteenth-pass.rst>`_ covers the wait trials of ``fill_races``, ci-c441f6a and make-signoff-1 (signoff-tile-14, top-pass-24, signoff-top-15).
