===============
Thirteenth pass
===============

This pass measures the top's utilization on the routed databases, bounds each reset's assertion at the outputs that it forces low, lets ``test_mode`` into the top's equivalence checks, sets the tile's hold margin once, and mends the documents. The build folder started empty (build21 under /var/cache/sado-rti), and every flow run used ``NUM_CORES=8``.

Tile rebuilt (tile-pass-10 again)
---------------------------------

``make tile-views`` on 3f62f39, whose tile flow differs from 0669700's only in that flow/tile/place.mk no longer sets ``HOLD_SLACK_MARGIN`` (flow/tile/clock.mk set it to 8 ps for every stage already), ran from 17:47 to 20:19. The tree stage inserted 2,719 hold buffers and the global route 547, and the design area at global route was 8,524 um2, as in tile-pass-10. The detailed route took 99 minutes this time (65.5 in release-build-3), at a peak of 21.1 GB, and ended with 0 violations.

``signoff run signoff/tile.toml`` on it (signoff-tile-13): **SIGNOFF PASS**, 28 checks, the record compared and passed (16 of 16 items). Every figure is tile-pass-10's: setup +19.693 ps, hold +4.911 ps, cell area 8,468.4 um2, 34,578 timed endpoints, power 19.31 mW. The picture drawn from it is byte for byte the committed runs/pictures/tile_route.png.

Top floorplan probe (scratch-top-floorplan-1)
---------------------------------------------

A top synthesized and floorplanned on the tile model from global placement, in a scratch folder, holds 354 um2 of tap cells (class CORE WELLTAP): 171.3 um2 in the plain channels, 121.4 um2 in the hub, 57.4 um2 in the east strip and 3.4 um2 in the central channel. The platform's tap script puts a tap at both ends of every row, and the rows of the plain channels (1.296 um), the east strip (3.24 um) and the hub between its SRAMs are short. The sign-off command's own utilization figure counts tap cells too.

``signoff run signoff/top.toml --early`` on that top's synthesized netlist, with the model's views (early-top-scratch): SIGNOFF PARTIAL, lock, constrained, exceptions and sdc passed with the constraints of 3f62f39.

First rebuild of the top (top-pass-22)
--------------------------------------

``make top-gds`` on 3f62f39's constraints, in which the false path from ``s_axi_aresetn`` to the AXI handshake outputs had become ``set_max_delay -ignore_clock_latency [expr {909 + 600 + 909}]`` on the falling edge, hold cut, and a false path on the rising edge alone (20:20 to 21:20).

The top's sign-off run (signoff-top-13, with ``--record``) was stopped after its timing checks, since they showed that this top could not be kept:

.. code-block:: text

   FAIL  slack        43 of 48 items passed
           fail output_setup/func/SS: -0.038817 ns (at least 0), s_axi_aresetn to s_axi_rvalid; 5 of 104 endpoints miss
           fail hold/func/FF: -0.001195 ns (at least 0), u_job_queue.port_data_q[2]$_DFF_P_/QN to u_fill_buffer.g_slot[3].slot_data_q[84]$_DFF_P_/SI
           fail hold/func/SS: -0.000153 ns (at least 0), scan_in[7] to u_axi_slave.write_strobe_q[0]$_DFFE_PP_/SI
   PASS  equiv        6 of 6 items passed
   FAIL  clocks       14 of 16 items passed
           fail port_skew/func/SS/clk: 0.049995 ns (at most 0.04545), u_core_reset_sync.stage_q[1]$_DFF_PN0_/CLK at 0.5283, mean 0.4783; 2 of 387 port registers over

* The bound's path took 128 ps from pin to pin, but the timer added the ``s_axi_aclk`` port's clock arrival (511 ps at SS) to the input budget as source latency, and no latency at the output, so the 600 ps inside the block shrank to 89 ps. Without ``-ignore_clock_latency`` the timer counts it the same way: the own check then read rst_n's bound with a slack of -598.3 ps at SS for a path of 659.2 ps. A path delay bound from a port whose budget counts from a propagated clock cannot state a delay from pin to pin.
* The equivalence checks passed with ``test_mode`` free (6 of 6), as did the bench, coverage, gate simulation, crossings, constrained, exceptions, sdc, grid, macros and power checks before the run was stopped.
* The core reset synchronizer's two flops shared the leaf buffer ``clkbuf_leaf_23_clock_hub``, which the tree builder had placed at the end of a long wire from its driver (144 ps of slew at its input, 41 ps of wire): they arrived 50.0 ps after the port registers' mean at SS. In top-pass-21 no port register was more than 29.2 ps from the mean.
* The two hold misses at FF and SS, of 1.2 ps and 0.15 ps, are scan inputs in the functional mode.
* The own checks on it: flat timing at SS passed in both modes, and at FF the functional mode read the same hold miss (-1.2 ps). ``make check-utilization``: the tile 57.94% (8,524 um2 over 14,713 um2, tap cells counted), and the top **54.22%** (top cells 2,965 um2 with its 354 um2 of tap cells, 8 tiles of 8,524 um2, SRAMs 6,320 um2, over a core of 142,898 um2), over 54%: the check failed on this layout.

runs/pictures/top_pass22_route.png shows top-pass-22, drawn by scripts/write_def.tcl and scripts/layout_picture.py (the steps of ``make pictures``) from build21's database.

A probe of a fix for the port skew, on top-pass-22's placement in a scratch folder: feeding the synchronizer's two flops from the end of the hub's branch through a tap and a buffer beside each, as the clock gates are fed, and balancing that group to the tree's target, the tree stage put them at 432.7 ps against a target of 433.0 ps with 10 delay buffers (296.2 ps before the buffers). It was not adopted, because returning to top-pass-21's constraints gives top-pass-21's tree, whose port skew passed.

What changed after it (e418d2a)
-------------------------------

* ``constraints/top_func.sdc`` has the full false path from ``s_axi_aresetn`` to the handshake outputs again, word for word, and its reason now covers both edges: the rising edge never reaches the outputs, and the falling edge is held by the own check.
* ``scripts/check_reset_assertion.tcl`` (``make check-reset-assertion``, part of ``check-own``) times through clear arcs (``sta_preset_clear_arcs_enabled``), reads the functional constraints without that one false path, and holds the delay from pin to pin of each reset's falling edge to each output that it forces low to 909 ps (``RESET_ASSERTION_MAX_PS``, the interface's bound) at SS and FF. On top-pass-22 it passed: ``rst_n`` 659.2 and 665.8 ps at SS, 346.1 and 349.5 ps at FF; ``s_axi_aresetn`` 125.3 to 127.8 ps at SS and 73.1 to 75.0 ps at FF. It failed with a 100 ps bound, and it failed at once on constraints without the false path (``0 false paths from s_axi_aresetn found, not 1``).
* ``scripts/check_floorplan.tcl`` with ``make check-utilization`` (part of ``check-own``) judges utilization by the specification's definition on the routed databases of both levels, tap cells counted at both, filler and decap cells not.
* ``signoff/top.toml`` holds ``scan_en`` alone for the inserted scan logic, as the tile's does.

The top rebuilt on those constraints (top-pass-23)
--------------------------------------------------

``make top-gds`` on e418d2a in build22, a copy of build21 with the tile and its sign-off run, from synthesis (21:41 to 22:34). Its constraint lines are top-pass-21's, and the RTL is byte for byte 0669700's, so the top came out as top-pass-21 did:

* Tree stage: the tile's insertion 183.5 to 267.9 ps, counted at 188.1 ps; tile clock pins at 244.9 ps; every branch balanced to 433.0 ps.
* Global route: 308,047 um. Repair at global route: 1,022 hold buffers with both corners (hold +14.14 ps against the 15 ps margin, FLW-9606), 75 in the fast session and 408 in the slow one. top-pass-22 had 308,010 um and 1,085 hold buffers.
* Detailed route: 7,589 violations after the first iteration and 0 at the end, in 25 minutes, peak 13.6 GB.
* ``make pictures`` drew both levels byte for byte as the committed pictures, which show top-pass-21 and tile-pass-10. ``make check-top`` (check-top-21): every check passed, utilization 52.54% at placement.

Sign-off, own checks and hand-off on tile-pass-10 and top-pass-23
-----------------------------------------------------------------

These ran side by side from 22:34 on build22, the top's sign-off on eight cores and the own checks and the hand-off on the others.

* ``signoff run signoff/top.toml`` (signoff-top-14): **SIGNOFF PASS**, 30 checks, the record compared and passed (16 of 16 items), with every figure top-pass-21's: setup +26.191 ps, hold +3.876 ps, cell area 2,604.7 um2, 18,932 timed endpoints, 7 exceptions, power 223.37 mW. Among the checks are slack (48 of 48), clocks (16 of 16, the port skew within its limit), equiv (6 of 6, with ``test_mode`` free), rtl, crossings, drc, lvs and ir.
* ``make check-own``, ``make four-state`` and ``make scan-shift`` (own checks in build22): flat timing passed at SS (setup +19.7 ps, hold +18.3 ps) and FF (setup +304.4 ps, hold +3.9 ps) in both modes; insertion 574.8 ps, block skew 91.0 ps, 496.7 ps through the divider, and 79.4 to 79.5 ps inside each tile at SS; the 39 stages within 60% to 100% of the period; largest register fanout 24; the four-state simulation; scan shift through the tile's 4 chains and the top's 8 (``SCAN SHIFT PASS`` for each). The sequence ended with status 1, from the utilization check alone.
* ``make check-reset-assertion`` on build22: ``rst_n`` to ``job_ready`` and ``fill_ready`` 630.4 and 638.7 ps at SS, 333.4 and 337.6 ps at FF; ``s_axi_aresetn`` to the five handshake outputs 608.0 to 699.4 ps at SS and 284.9 to 326.3 ps at FF, all within 909 ps. The AXI paths are longer than top-pass-22's (125 to 128 ps at SS), whose flow saw a bound on them, since the false path leaves them to the flow's design repair alone.
* ``make check-utilization`` on build22: the tile 57.94%, passed; the top **54.21%** (its own cells 2,958 um2 with 354 um2 of tap cells), failed. Without the tap cells of both levels the figure would be 53.65%. ``signoff/pending`` lists it as top_utilization.
* ``make handoff handoff-reports HANDOFF_RUN=build22`` (handoff-9): every view of both levels written one corner a session and read back, with no failure; stage timing report PASS, 39 of 39 stages within bounds; fanout report PASS, largest 24 loads, 276 registers cloned into 986.

What was not done
-----------------

* No new layout of the top for its utilization. With the die area goal at 144,400 um2 (144,346 um2 now) the core cannot grow, and about 305 um2 of cells must come off. Rows in the plain channels only beside the tied lane 3 pins of tiles 1 to 3 (about 16 um of each channel's height) would remove about 147 um2 of tap cells, and the rest must come from the tile's cells or the top's own. Each needs a new layout and sign-off of the top, and the tile's cells a new tile as well, which this pass's time did not allow after the rebuild.
* The tap count of the top is the platform's (a tap at both ends of every row): fewer taps in the short rows were not tried, since the sign-off command's tap rule judges every row.
* The core reset synchronizer's own tap (probed above) is not in the flow, because top-pass-21's tree meets the port skew limit; a top placed differently may need it.
* ``make signoff`` was not run as one command in this pass: the tile's flow and sign-off ran first, the top was then built twice, and the top's sign-off, the own checks and the hand-off ran side by side on the final databases. Their commands are the ones that ``make signoff`` runs, and every stage was up to date by its inputs' content when they ran.
* Reading the interface against the RTL found one more point, which was not changed: the section Register access timing places the sampling cycle in the ``aclk`` cycle whose edge takes the read address, while the RTL samples one ``aclk`` cycle later. The documented outcomes for STATUS, ERROR and the counters hold either way, since the registered delays line up, but the wording of the sampling cycle was not checked further.
