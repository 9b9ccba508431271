===========
Tenth pass
===========

This pass works the two open items of the specification that the ninth pass left, the clock skew inside a tile and the tile's utilization, and runs ``make signoff`` once from a clean checkout for release 1.0. All flow runs use ``NUM_CORES=8``. The build folders are under /var/cache/sado-rti and are not kept.

Cause of the skew inside a tile
-------------------------------

tile-pass-6's routed netlist and the parasitics that ``make check-clock-tree`` extracts from it were timed alone in OpenSTA at SS with the tile's functional constraints, register by register (the late arrival of the rising edge, as the own check takes it). The spread is 82.1 ps (214.8 to 296.9 ps), the figure of the flat check on top-pass-19 (clock-check-12). Grouped by the clock gate that each register hangs on:

.. list-table::
   :header-rows: 1
   :widths: 50 10 20

   * - Group (clock gate)
     - Registers
     - Arrival at SS, clock input edge at 35 ps slew, no derate (ps)
   * - Lattice file, entry 1 row 2
     - 64
     - 245.4 to 258.5
   * - Lattice file, entry 2 row 2
     - 64
     - 215.9 to 243.8
   * - Lattice file, entry 2 row 6
     - 64
     - 201.0 to 229.9
   * - The ungated tree
     - 5,349
     - 197.8 to 222.6
   * - Secant spans entry 0, first crossing entry 0, narrowed entry 0, ends entries 0 and 1, job context entries 0 and 1, tags entry 1
     - 868
     - 180.3 to 193.1
   * - The other 43 gates
     - 
     - inside 193 to 222

Three lattice rows come late, and eight gates of the secant unit, the job context and the tags come early. Each lattice row's gate drives one BUFx16f root buffer, which drives eight BUFx12 across the row. The root stage of entry 1 row 2 takes 67 to 75 ps at SS, against 32 to 35 ps for entry 0 row 2, whose registers cover the same area. In the routed DEF the late rows' root nets carry 192.2 um (entry 1 row 2, 133.6 um of it on M4), 143.3 um (entry 2 row 2), 131.7 um (entry 1 row 3) and 121.5 um (entry 2 row 6) of wire, against 76.6 to 92.0 um for the other full rows, with the same placement extent (about 25 um by 42 um). The 24 row trees of the lattice file overlap in one area about 25 um by 45 um, and some of their root nets detour there. The tree stage sees none of this, since it balances on placement estimates; tile-pass-7, which delayed the gated trees on that estimate, came out at 130.0 ps.

tile-pass-8: a clock ECO on the routed database
-----------------------------------------------

A new stage between the tile's detailed route and its final stage (``tile-eco``, flow/tile/clock_eco.tcl, 3486e27) takes the routed database, extracts it in the slow corner and functional mode alone, and measures every register's clock arrival. Each clock gate whose earliest register comes before the latest register less 70 ps is slowed one flavour a round (SLVT, then LVT, then RVT), first the gate and then its root buffer, and the arrivals are measured again. A flavour has the cell's layout but for the implant, so the routing stands, and the swaps are made on the routed database as read (flow/common/eco_swap.tcl). One session in each corner and mode then reads the swapped database and stops the stage if a swap is missing or if setup or hold is below zero. The 70 ps leave 10 ps of the specification's 80 ps to the top's clock slew at the tile pin and to the flat check's own reading.

tile-pass-8 is tile-pass-6's routed database (a copy of build12's tile folder in build18) with this stage; the stages before it were up to date.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Session (the tile's own extraction)
     - Registers (ps), skew
     - Setup, hold (ps)
   * - SS, functional, as routed
     - 214.8 to 296.9, 82.1
     - +27.45, +33.13
   * - after round 1 (8 gates to LVT)
     - 219.9 to 296.9, 77.0
     - +27.45, +28.05
   * - after round 2 (the same 8 gates to RVT)
     - 228.0 to 296.9, 68.9
     - +27.45, +19.03
   * - SS, functional and shift, swapped database
     - 228.0 to 296.9, 68.9
     - +25.16, +19.03
   * - FF, functional and shift, swapped database
     - 141.4 to 209.0, 67.5
     - +228.08, +6.98

The swapped gates are those of the secant spans entry 0, first crossing entry 0, narrowed entry 0, ends entries 0 and 1, job context entries 0 and 1 (ICGx4 and ICGx3) and tags entry 1 (ICGx2), all to RVT. None of their registers sits on a path from a tile input or to a tile output, so the tile's port timing is unchanged. Sign-off's hold at FF fell from +11.2 ps (signoff-tile-9, a scan input of secant spans entry 1) to +6.98 ps, on a scan input of the narrowed entries, whose gate is now later.

The check was seen to fail on a bad input: with a swap file that names the first gate as ICGx4 LVT, the checking session stopped with FLW-9804 ("The routed database does not have u_job_context.gen_entry\[0\].u_clock_gate.u_icg as ICGx4_ASAP7_75t_L").

The first run of the stage stopped in eco_swap.tcl with FLW-9708: the swap file was read as a Tcl list, which took the backslashes out of the escaped instance names. The file is now split on white space.

``signoff run signoff/tile.toml -j 4`` on tile-pass-8 (signoff-tile-10): **SIGNOFF PASS**, 28 checks passed. Setup +35.8 ps at SS, hold +6.98 ps at FF (+19.0 ps at SS, on the same scan input), port registers within 19.3 ps of the mean arrival, clock slew 35.1 ps at TT, power 19.48 mW.

top-pass-20: the top on tile-pass-8
-----------------------------------

``make top-gds NUM_CORES=8`` on 3486e27's files in /var/cache/sado-rti/build18 reran the top from synthesis, since the tile's routed views changed.

* Tree stage: the tile's insertion from its slow view is now 177.0 to 253.2 ps (165.8 to 253.2 ps for tile-pass-6), midpoint 215.1 ps, counted at 179.2 ps; tile clock pins at 245.2 ps; every branch balanced to 424.5 ps (419.8 ps on top-pass-19).
* Global route: no overflow, 305,770 um. Repair at global route: 1,324 hold buffers with both corners (hold +14.28 ps against the 15 ps margin, FLW-9606), 408 in the slow session, 118, 1 and 7 in the others.
* Detailed route: 8,641 violations after the first iteration and 1 left when the route stage ended it after its 20th (``DETAILED_ROUTE_END_ITERATION``), in 39 minutes (the machine was shared with other runs): an M6 wire of ``bus_data_q[135]`` 61 nm from the routing strip west of tile 4.
* The flow's sessions on the routed database: setup -9.74 ps at SS before the flavour swaps (51 cells) and +26.13 ps after; hold +13.86 ps at SS. At FF the sessions read hold -15.15 ps on scan inputs (the pessimistic reading noted in the ninth pass; 174 cells took a slower flavour in the shift session).

``signoff run signoff/top.toml --record -j 4`` on it (signoff-top-9): **SIGNOFF FAIL**, 28 checks passed and one failed: routing, with the one M6 spacing violation between ``bus_data_q[135]`` and the routing strip (an obstruction of the database). Setup +80.1 ps, hold +3.9 ps, everything else passed.

The strips (flow/top/route.tcl) are 0.2 um wide routing obstructions beside every tile's and SRAM's west and east edges, which keep the router's wires further from the macros than the macros' own abstracts ask; the wire lies 0.26 um from the tile's abstract. They are no layout, and the flow itself deletes every routing obstruction before it writes the final DEF, but after it has written 6_final.odb, which sign-off reads. The final stage now takes the 108 strips out of the database before 6_final.odb is written and stops unless it finds all 108 (flow/top/final.tcl). ``make top-gds`` reran the final and GDS stages only ("took out 108 routing strips beside the macros' edges"). The figures of signoff-top-9 were not kept in runs/signoff.csv; signoff-top-10 below is the recorded run.

``signoff run signoff/top.toml --record -j 6`` on the rebuilt final database (signoff-top-10): **SIGNOFF PASS**, 29 checks passed, figures recorded in runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-top-8 (top-pass-19)
     - signoff-top-10 (top-pass-20)
   * - Setup at SS
     - +6.5 ps
     - +80.1 ps
   * - Hold at FF, at SS
     - +5.2 ps, +29.0 ps
     - +3.9 ps, +20.0 ps
   * - Static drop, VDD and VSS
     - 1.25%, 1.22%
     - 1.25%, 1.22%
   * - Worst slew at SS
     - 269.6 ps
     - 271.0 ps
   * - Clock slew at TT
     - 36.2 ps
     - 37.3 ps
   * - Port registers from the mean arrival
     - 24.8 ps
     - 20.9 ps
   * - DRC (258 rules), LVS, routing
     - clean
     - clean
   * - Power at TT on the workload
     - 224.6 mW
     - 224.6 mW

The worst setup path is again a lattice bank's read data into a lane register (bank 6 to lane 4), now with 80.1 ps to spare. The worst hold at FF is the top's write data into the job queue's low register file, ``u_job_queue.port_data_q[1]``.

Own checks and hand-off on top-pass-20 with tile-pass-8
--------------------------------------------------------

* ``make check-clock-tree`` (clock-check-13): at SS, insertion 552.4 ps at most (limit 600 ps), block skew 87.3 ps (465.2 to 552.4 ps, limit 100 ps), 493.6 ps through the divider (limit 720 ps) and 68.9 ps inside each tile (limit 80 ps; tile clock pins at 278.7 to 286.5 ps): every check passed. At FF, for information, 67.5 ps inside each tile and 85.0 ps across the block. The run was repeated on the database with the strips taken out, with the same figures.
* ``make check-flat-timing`` (flat-timing-9): passed at SS (setup +35.8 ps, a divider path inside the tiles; hold +19.0 ps, a scan input inside a tile) and FF (setup +296.0 ps, hold +3.9 ps), in both modes.
* ``make check-stage-timing``: all 39 stages within 60% to 100% of the period at SS, secant span at 93.3%, the slowest stage (secant multiply) at 96.1%. ``make check-register-fanout``: largest 24 loads, 0 of 8,396 outputs over 24.
* ``make scan-shift`` (scan-shift-10): the tile's 4 chains of 2,099 flops and the top's 8 chains (73 to 10,495 flops) shifted intact on the routed netlists.
* ``make gate-workload`` (gate-workload-tile-8, gate-workload-top-11): tile latency 70 cycles on every job in both tile tests; on the top, block latency 81 cycles and 8.00 jobs per 16 cycles, 1,033 results checked in 3,271 cycles. The first run stopped in Verilator with MODMISSING on the RVT clock gates, because the bench copied the clock gate model for a fixed list of masters; it now takes every clock gate master of the netlists (8713152), and fails when it finds none (seen with two missing netlists: "gate-workload: FAIL no clock gate found in the netlists").
* ``make check-top`` (check-top-17): every check passed; utilization 52.5%, SLVT 5.9% of 13,956 cells, central channel 5.640 um.
* ``make handoff`` (handoff-6): every view of both levels written one corner a session and read back, 19 read-back checks passed.
* ``make pictures``: runs/pictures/top_route.png now shows top-pass-20; the tile's picture is unchanged, since the clock ECO changed no shape.

tile-pass-9: a lower hold margin on tile-pass-6's tree, not finished
--------------------------------------------------------------------

tile-pass-9 took tile-pass-7's hold settings without its tree balance, in a separate worktree and build folder (build19, a copy of tile-pass-8's tile folder): a hold margin of 8 ps in the tree stage (15 ps before), a setup margin of 10 ps at global route and a second repair of hold alone there when the flow's repair leaves hold short of its margin. The same worktree carried a change that moves the ECO sessions' common opening (one corner's libraries, the routed database, the mode's constraints) and the reading of the swap file into one file shared by flow/top/eco.tcl, flow/common/eco_swap.tcl and flow/tile/clock_eco.tcl.

* Tree stage: 2,719 hold buffers (tile-pass-6: 4,959; tile-pass-7: 2,647).
* Global route: the flow's repair inserted 547 hold buffers and left hold within its margin, so the second repair did not run; worst setup +6.37 ps on the global-route estimate. Design area 8,524 um2 with the tap cells, 57.9% of the core (tile-pass-6 routed: 8,678 um2, 59.0%).
* Layout picture of its global-route database (cells only; written by scripts/write_def.tcl and scripts/layout_picture.py, as ``make pictures`` does): runs/pictures/tile_pass9_grt.png.
* Detailed route: the kernel's out-of-memory killer ended it twice, after 27 minutes and after 85 minutes (20,090 violations after the first iteration, on its second when it ended), while the release build, the top's sign-off runs and the flat checks shared the machine. The run had been given the highest out-of-memory score so that the other runs would survive. It has no routed result, and its settings are not in the committed flow.

Release build from a clean checkout (release-build-1)
------------------------------------------------------

``make signoff NUM_CORES=8`` in a fresh clone of 95e3514 (the RTL, constraints and flow of 9b6efaa, release 1.0) with an empty build folder, from 14:25 to 18:26, pinned to eight cores while other runs used the rest:

* The tile rebuilt from synthesis to its views; its sign-off run ended in SIGNOFF PASS (28 checks, the record within 2% of runs/signoff.csv). The top rebuilt from synthesis to GDS; SIGNOFF PASS (30 checks).
* The own checks gave the release's figures: flat timing passed (SS setup +6.5 ps, hold +33.1 ps), the block's insertion 553.9 ps and skew 87.2 ps passed, each tile's skew 82.1 ps failed (the listed miss of release 1.0), the four-state simulation and scan shift passed. ``make signoff`` ended with status 1, from that check.
* Layout picture of the rebuilt top (the same layout as top-pass-19's, written as ``make pictures`` does from the clean build's 6_final.odb): runs/pictures/release1_top_route.png. runs/pictures/top_route.png now shows top-pass-20.
* Compared with the build folders of tile-pass-6 (build12) and top-pass-19 (build17): 3_place.odb, 4_cts.odb, 5_route.odb and 6_final.odb of both levels, 6_final.v and 6_final.def of both levels, are byte for byte the same. The synthesized netlist differs only in the source paths in its attributes; the GDS files differ in bytes and were not compared further.

Release runs and continuous integration
---------------------------------------

* ``signoff run signoff/tile.toml --release`` on tile-pass-8 (tile-release-2): SIGNOFF PASS, 28 checks passed. It followed ``signoff run signoff/tile.toml --only slack --record``, which renewed the tile's slack figures in runs/signoff.csv (hold +7.0 ps in place of +11.2 ps).
* ``signoff run signoff/top.toml --release`` on top-pass-20 (top-release-2): SIGNOFF PASS, 30 checks passed, with signoff-top-10's figures.
* ``signoff/pending`` lost its row for the skew inside a tile; the tile's utilization stays.
* ``bash .ci/run`` on a clean clone of 8713152 with only PATH in its environment and HOME empty (ci-8713152): every step passed, exit status 0, in about 10 minutes.

Weaknesses found on reading the change
--------------------------------------

These were found on reading this pass's flow changes (3486e27, 8713152) and the runs. None was mended in this pass, for the reasons given.

* The clock ECO slows the early clock gates; it does not touch the cause, the lattice rows' root nets that detour through the lattice file. The tile's latest register (296.9 ps on its own extraction) and so the block's insertion stay where they were, and the ECO costs hold: sign-off's hold at FF in the tile went from +11.2 ps to +7.0 ps, on scan inputs of registers whose gate is now later. A tree stage that splits those root nets, or a route with the rows' root nets on fixed tracks, is the fix at the cause.
* The ECO's target (70 ps) is a constant in flow/tile/clock_eco.tcl, so that it is part of the stage's key; it is chosen for the 80 ps limit with a 10 ps allowance for the top's pin slew and the flat reading, which on tile-pass-8 read alike (68.9 ps both).
* The ECO can only slow a group down by two flavour steps of its gate and two of its root buffer. A later tile whose early groups need more would keep part of its skew; the stage prints the skew it reaches but does not fail on it, and the own clock check judges it.
* ``duplicates`` finds the opening of a one-corner session (libraries, routed database, mode constraints) in both flow/top/eco.tcl and flow/tile/clock_eco.tcl, and the reading of a swap file in both flow/common/eco_swap.tcl and the ECO's check. The change that shares them (tried in tile-pass-9's worktree) changes the keys of the tile's ECO stage and the top's ECO stage and so every stage after them; it was left out so that the signed-off databases keep the keys of the committed flow.
* The error code FLW-9701 is used by flow/top/route.tcl and by flow/top/eco.tcl for two different stops.
* The tile's hand-off SPEF files carry the date of their writing, and they are inputs of the top's synthesis key, so rewriting the tile's views reruns the whole top even when nothing else changed.
* The top's flat hold at FF is +3.9 ps, on the top's write data into a job queue register file, which the flow's fast sessions on the routed database read at -15.15 ps (the pessimistic reading noted in the ninth pass). The margin is small.
* The top's detailed route still ends at its 20th iteration (``DETAILED_ROUTE_END_ITERATION``), with a violation against a routing strip now possible; the strips leave the database before sign-off, so such a violation is judged against the tile's abstract, which stands 0.2 um further off, and a violation against the abstract itself would still fail the routing check.

Review of the changes after 3486e27
-----------------------------------

Files read: flow/top/final.tcl and mk/gatesim.mk (the diff from 3486e27; the documents and records in it were not read again).

* mk/gatesim.mk read both routed netlists twice for their clock gate masters, through a make variable that ran ``cat`` at each use. Mended in 055847b: the recipe reads them once. The models it writes are byte for byte the same, the tile's gate-level tests passed again (70 cycles), and two missing netlists still fail. The top's gate-level test was not repeated: that rerun was stopped at 20 minutes while the top bench was being compiled.
* flow/top/final.tcl writes again what flow/top/route.tcl's ``edge_strips`` knows: the masters that get strips, the 0.2 um width and the count (64 and 44). Both should take them from one place; not mended, because route.tcl is an input of the top's global-route stage, and any edit of it rebuilds the signed-off top from that stage.
* Taking the strips out after routing mends the symptom at the last stage; the router still ends at its 20th iteration with any violation against a strip left in place (listed above).
