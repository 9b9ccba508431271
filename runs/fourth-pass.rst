============
Fourth pass
============

These runs started from an empty build folder on a new machine: every stage of both levels was rebuilt from the committed files with ``make``, at eight threads a run. The tile of this pass is tile-pass-3 and the top is top-pass-1, built on tile-pass-3's clock tree model (the top's ``tile_views`` from the tile's clock tree stage), since the routed tile views come only after the tile's detailed routing. Figures marked "estimate" come from placement or global-route parasitics; "own timing" is a timing session with one corner loaded (slow Liberty for setup, fast for hold) on the named database.

Scan enable tree (tile-pass-3)
------------------------------

signoff-tile-3 had failed slew on 8,441 pins: the functional constraints hold ``scan_en`` at 0 by case analysis (from 1300bef), and repair_design leaves a constant net alone, so the scan enable net reached every scan flop unbuffered (about 236 ns). The placement repair now takes the case analysis off the held ports for its session (flow/common/free_held_ports.tcl)::

   free_held_ports: case analysis taken off scan_en for repair_design
   [INFO RSZ-0038] Inserted 343 buffers in 1 nets.

The register clones that the placement hook adds after that repair take their SE pins onto the tree's leaves, and the first clock tree stage of tile-pass-3 reported them over the limit::

   u_secant_unit.u_divider.stage_valid[10]$_SDFF_PN0__clone58/SE  320.00  368.95  -48.95 (VIOLATED)

The tile's clock tree stage now repairs the held nets once more after the stitch (flow/common/repair_held_nets.tcl): ``Inserted 9 buffers in 4 nets``, and the stage's slew report lists no pin. The top frees ``scan_en`` and ``test_mode`` in its placement repair the same way (commit f7ebc67).

Tile clock tree (tile-pass-3)
-----------------------------

The tree is built from BUFx12 in SLVT rather than LVT. The tree stage reports a latency of 229.0 to 285.8 ps at the slow corner (skew 56.8 ps, estimate) and 4,549 hold buffers after it; the stage ended at +20.68 ps of setup (its 20 ps margin kept) and +14.85 ps of hold. Whether the SLVT buffer shortened the insertion shows only on the routed views: tile-pass-1's routed view gave 284.9 ps, and its sign-off clocks check a mean of 262 ps (signoff-tile-1); tile-pass-2's tree stage is not on record.

Top clock tree (top-pass-1)
---------------------------

The first clock tree stage of top-pass-1 (flow of f7ebc67) balanced every branch to 704.6 ps at the slow corner (estimate). The path to the far tile's clock pin, from report_checks with the clock expanded::

   0.0    5.8 ^ clk (in)
  19.8   25.5 ^ clock_trunk_0/Y (BUFx12f_ASAP7_75t_SL)
  39.1   64.7 ^ wire7884/Y (BUFx16f_ASAP7_75t_SL)
  34.4   ... ^ clock_trunk_1/Y ... (then 32 to 74 ps a trunk buffer)
  46.7 1303.7 ^ clock_tap_tile_481692/Y (BUFx16f_ASAP7_75t_SL)
   4.6 1308.3 ^ u_tile3/clk (sado_tile)

The far tile's pin was at 398.7 ps. ``wire7884`` was a long-wire buffer that the tree builder's repair put on the first trunk net, because the hub's tap hung on it and made it a root wire. After the three-session repair at global route, own timing at SS read -274.4 ps at ``u_fill_buffer.head_address_q[6]``: its capture clock passed a second long-wire buffer of the hub's tree (``wire7881``, 142.5 ps), since the hub's tree also clocked registers up to 230 um into the channel, and the hold repair at the fast corner had then strung 13 hold buffers on the path from ``fill_valid``.

Four clock tree trials on a copy of top-pass-1's placement led to commit 6c39d01:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result (slow corner, estimates)
   * - 2
     - hub tap on the port net; SRAM clusters and the divider through taps of their own
     - the tree builder moved the hub's tap to (118.2, 134.5) um, the root of its tree, and the port net took a long-wire buffer; balancing target 686.1 ps
   * - 3
     - taps moved back beside the trunk after the tree builder; one tap a tile column for the channel's registers
     - hub free tree 201.0 ps; balancing target 663.0 ps; but the lane 2 clock gate went onto a channel tap and its registers to 906.6 ps
   * - 4
     - clock gates stay on the hub's tap
     - hub free tree 221.8 ps; balancing target 663.0 ps; latest register 743.0 ps (against 799.4 ps in the first stage)

A trunk-only trial on the same placement (buffers and step varied, no tree) put BUFx12f at 80 um first: 359.5 ps to the east tap's input, against 361.9 at 120 um, 370.8 for BUFx16f at 100 um, 408.5 for BUFx24 at 120 um and 444.1 at 160 um. The trunk costs about 0.5 ps a micron at the slow corner, so the far tile's pin stays near 374 ps, and with the tile's own 272 ps (its clock tree model) the far tile's flops are at about 646 ps: the 600 ps insertion target is not met by the top's tree alone.

Top to global route (top-pass-1, 6c39d01)
-----------------------------------------

Global route: no overflow, 379,447 um. The repair stage's three sessions::

   slow: worst slack max -216.98 before, -14.80 after
   both: worst slack min -63.21 before, +4.47 after (107 hold buffers); worst slack max -15.64
   fast: worst slack min -13.13 before, +5.04 after (22 hold buffers)

Own timing at SS on the repaired database: -19.0 ps (TNS -86.0 ps), at ``u_lattice_store.g_lane[3].lane_data_q[0]``, ``u_fill_buffer.head_address_q[2]``, ``res_valid`` and a fill slot clock gate's enable. Detailed routing started from it.

Tile-pass-3 routed
------------------

Detailed routing of tile-pass-3 took 67 minutes on eight threads (20,590 violations after the first iteration, 4,076 after the second, 300 after the fourth, none after the eighth), and the router's antenna check found no violation. Its views per corner read +30.18 ps of setup at the slow corner and +9.89 ps of hold at the fast one (the views' own report, with extracted parasitics). The whole sign-off run on it is signoff-tile-4.

Tile sign-off on tile-pass-3 (signoff-tile-4)
---------------------------------------------

``signoff run signoff/tile.toml --record -j 6``, whole, on tile-pass-3 (flow of 6c39d01 for the tile), 12 minutes::

   SIGNOFF FAIL tile (not signed off): 26 passed; failed: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   slew/func/SS: 239 pins over; worst u_lattice_file.gen_entry[2].gen_row[4].value[40]$_DFF_P_/D 0.3867 ns (at most 0.32)
   slew/func/TT: 2 pins over; worst u_secant_unit.u_locate.out_side[0]$_DFFE_PP__clone4/SE 0.321 ns (at most 0.32)

Setup +34.7 ps and hold +9.0 ps (the worst of both modes and three corners), port skew 10.2 ps at most against 45.5, DRC, LVS, equivalence, gate simulation, the bench, coverage (lines 386 of 386, branches 173 of 173), mutants (29 of 30 and 20 of 20), grid and IR drop (0.19%) passed; runs/signoff.csv took its figures. The scan enable net now has its tree (signoff-tile-3 had 8,441 pins over), but the repairs, judged on estimated parasitics, left 239 pins over the slow corner's 320 ps limit after extraction: mostly the lattice file's row registers behind register clones and their inverters, and a few clone SE pins, two of which are also over at the typical and fast corners (321 to 323 ps). Placement, the held-net repair and the top's repair stage now keep 25% of slew and 10% of capacitance in hand (commit d8b8673). tile-pass-4 carries the change; signoff-tile-4 stands for tile-pass-3 only.

The top's first detailed route (top-pass-1, ended)
--------------------------------------------------

Detailed routing of top-pass-1 went from 23,698 violations after the first iteration to 16,010, 15,295 and 13,737 after the fourth, about six minutes an iteration. After the fourth::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Rect Only            0      0      0      0      0      0      0      0   6172      0      0
   Short               59     12    249      3     75      6    115      0   2043   1768    385
   eolKeepOut          78      0    209      0    208      0    132      0   1035      0    453

The router had warned of 474 tile pins each of u_tile4 and u_tile5 off the tracks (and 52 of u_tile6 before its message limit), all on M6: the south row of tiles is mirrored, and the track search puts a mirrored tile's M4 pins on the top's tracks, which leaves its M6 pins 8 nm off them. With the kit's offsets (M4 at 12 nm on a 48 nm pitch, M6 at 16 nm on 64 nm) no tile height aligns both layers in both orientations. The tile's edge pins now all lie on M4 (commit bf5a75e), one track in five, and both levels are built again: tile-pass-4 from the tile's floorplan, and top-pass-2 on tile-pass-4's clock tree model. The run was ended in its fifth iteration.

Netlist names and a scan shift trial (top-pass-1, global route)
---------------------------------------------------------------

A Verilog netlist written from top-pass-1's global-route database did not compile in Icarus: 287 nets share their names with the instances that drive them (the clock step names a buffer and its net alike: ``clock_delay_N``, ``clock_leaf_*``, ``clock_cluster_*``). With those renamed, the simulation shifted seven of the eight chains and ran on without end: the divided clock's net had kept the name ``s_axi_aclk`` after the forwarded clock port moved to the net of its own buffer, so the netlist drove the port from both buffers and the aclk chain's clock was unknown. The final report hook now renames any net that shares a name with an instance or with a port of another net (flow/top/final.tcl), and the scan shift bench fails once its slowest chain has had twice the cycles that it needs. On the renamed global-route netlist, with the tiles standing in as chain models of 2,058 flops each::

   chain 7: 713 shifts checked at 1431500
   chain 0: 9619 shifts checked at 9624000
   ...
   chain 2: 10930 shifts checked at 10935000
   SCAN SHIFT PASS

Tile-pass-4 and top-pass-2
--------------------------

tile-pass-4 (commits bf5a75e and d8b8673: edge pins on M4 alone, slew and capacitance margins) reran the tile from its floorplan. The placement repair inserted 336 buffers in 127 nets, and the tree stage's repair of the held nets 80 buffers in 40 nets (42 slew violations against the margin); the tree stage ended at +20.61 ps of setup and +14.76 ps of hold with 4,564 hold buffers.

top-pass-2 (d8b8673), built on tile-pass-4's clock tree model, balanced its tree to 657.8 ps (the model's own insertion 266.7 ps). Global route: no overflow, 385,416 um. Its repair stage: slow session -146.91 to -7.74 ps (121 slew violations found against the margin, 33 buffers in 59 nets), both corners -9.18 ps of setup and +3.25 ps of hold, fast session +5.12 ps of hold (26 hold buffers). Own timing at SS: -9.2 ps (TNS -25.0 ps) at ``u_dispatcher.credit_in_q``, then two fill slot gate enables.

The router reported no tile pin off the tracks, and the M6 violations were gone: 12,394 violations after the first iteration, 5,709, 5,283, 3,716, then 3,625, 3,569 and 3,507 twice. The iteration report after the sixth iteration put all but 5 of its 3,569 violations within 10 um of the west edge, between 35 and 60 um up: the pin placer had packed the 318 job and fill pins into 19 um of that edge (40.0 to 59.1 um), every second track, although the constraint allowed 4 to 59 um. The run was ended in its ninth iteration. The pins are now kept four tracks apart, in the floorplan's and in the placement step's pin placement (commits 1af447f and a532bcd; the first alone did not carry over, since the placement step places the pins again), and span 20.9 to 59.1 um in top-pass-3.

Tile sign-off on tile-pass-4 (signoff-tile-5)
---------------------------------------------

tile-pass-4 routed to no violation (the last 11 cleared in the router's ninth iteration), and ``signoff run signoff/tile.toml --record -j 6`` ran whole on it, 13 minutes::

   SIGNOFF FAIL tile (not signed off): 26 passed; failed: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   slew/func/SS: 50 pins over; worst u_locate.out_side[2]$_DFFE_PP__clone5/SE 0.4394 ns (at most 0.32)
   slew/func/FF: 48 pins over; worst u_locate.out_side[2]$_DFFE_PP__clone5/SE 0.4392 ns (at most 0.32)

Setup +20.8 ps, hold +8.3 ps, port skew 11.2 ps at most, IR drop 0.16% on each rail, coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20; DRC, LVS, equivalence and gate simulation passed. The margins cleared the lattice file's rows, and what is left are SE pins on the scan enable tree and the lattice file's clock gates, over the limit in every corner alike, so not a matter of corners or estimates. The path from ``scan_en`` to the worst pin, timed with the case analysis taken off::

   43   92.0   39.0   56.6 1221.1 v load_slew14338/Y (BUFx16f_ASAP7_75t_R)
              429.6  143.8 1364.9 v u_locate.out_side[2]$_DFFE_PP__clone5/SE (SDFHx1_ASAP7_75t_L)

The tree stage had built that tree on placement estimates, and the flow's repair after global routing, which sees the routes, left constant nets alone. The tile's global route hook now runs that repair with the held ports free and puts the case analysis back before the timing repair (flow/tile/route.tcl): in tile-pass-5 it found 102 slew violations against the margin and inserted 193 buffers in 97 nets. tile-pass-5 reruns the tile from its global route.

Top-pass-3 (a532bcd)
--------------------

top-pass-3 reran the top from its floorplan with the pins four tracks apart (20.9 to 59.1 um on the west edge), on tile-pass-4's clock tree model, in a build folder of its own. Global route: no overflow, 380,428 um. Its repair stage: slow session +6.11 ps after repair, both corners +6.46 ps of setup and +4.52 ps of hold, fast session +5.11 ps of hold. Own timing at SS on the repaired database: +6.5 ps, no endpoint failing (``u_fill_buffer.query_waiting``, then a lattice bank's write data pin).

Detailed routing: 9,661 violations after the first iteration, then 2,777, 1,868, 676, 586, 568, 444, 409, 408, ..., 129 after the twelfth and 97 after the thirteenth; from the twentieth on it stayed between 29 and 43. The iteration report after the twentieth iteration lists 31, every one of them at the west edge of u_tile0 or u_tile4 (x = 55.2 to 55.4 um): spacing and end-of-line rules between top wires and the tile's edge, and two shorts on M3 and M5, at lane, bus and bank read data nets and one gated clock net.

Own checks on tile-pass-4's final netlist (make check-stage-timing, check-register-fanout, scan-shift tile):

* stage timing: 38 of 39 stages within 60% to 100% of the period at SS; secant span at 52.7% (``u_secant_unit.request_valid`` to a ``span_slot`` clone), FAIL.
* register fanout: largest 24 loads (``u_interpolate.difference_a[8]``), 0 of 8,232 register outputs over 24, PASS.
* scan shift: four chains of 2,058 flops shifted intact on the routed netlist, SCAN SHIFT PASS.
* check-tile on its placement: utilization 55.5%, SLVT 10.2%, 960 pins on their planned edges and layers, PASS; check-top on top-pass-2's placement: utilization 48.4%, SLVT 5.2%, channels at most 6.048 um, PASS.

Where the pass stood at its sixth hour
--------------------------------------

* top-pass-3's detailed routing was in its 44th iteration with 27 violations, all at the west edge of the first tile column. From iteration 20 on, the count moved only between 43 and 27, while each of the router's stubborn-tile iterations took longer (ten minutes for the 44th). The remaining violations are spacing and end-of-line rules between top wires and the tile's obstruction at its edge pins, which points at the tile's abstract (written from its clock tree stage) rather than at congestion.
* tile-pass-5 (scan enable nets repaired at global route) was in detailed routing with 5 violations left, in a build folder of its own; its sign-off run (signoff-tile-6) follows it, in a separate checkout whose pending file leaves out the tile's slew row.
* runs/pictures/tile_route.png now shows tile-pass-4 routed.

top-pass-3's routing ended
--------------------------

The 44th iteration (stubborn tiles) had run for over 20 minutes at 27 violations when the run was ended at 03:28, since the rest of its 64 iterations, the final stage and a whole sign-off run could not end within the session. top-pass-3 therefore has no routed database. The 27 sit where the top's wires reach the M4 edge pins of u_tile0 and u_tile4: the tile's abstract (flow/top/tile_views.tcl, and flow/common/views.tcl for the routed views) is written with ``-bloat_occupied_layers``, so its obstructions fill M1 to M6 right up to the tile's edge beside every pin, and a wire or via of the top on M2, M3, M5 or M6 next to a pin breaks spacing or end-of-line rules against them. Not yet tried: routing blockages on the layers other than M4 in a strip along the tiles' pin edges at the top, or an abstract whose obstructions stop short of the pin edges.

Tile-pass-5 signed off (signoff-tile-6, signoff-tile-7)
-------------------------------------------------------

tile-pass-5 (67bd52a: the scan enable nets repaired with the others at global route) routed to no violation in a build folder of its own. Its whole sign-off run in a separate checkout of 455d384, whose pending file left out the tile's slew row (signoff-tile-6, 15 minutes)::

   SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The lock check was not applicable there, since that checkout has no locked limits beside it to compare. Setup +22.5 ps (``u_interpolate.read_d0[0]`` to ``difference_a[10]``), hold +8.1 ps, slew 264.6 ps at worst with no pin over, port skew 11.5 ps at most, IR drop 0.16% on VDD and 0.17% on VSS, 23.01 mW at TT on the workload, coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20, 46,983 cells. tile-pass-5 then replaced tile-pass-4 in the main build folder, the tile's slew row left signoff/pending, and the sign-off run was repeated whole in the main checkout with --record (signoff-tile-7).

The repeated run in the main checkout (working tree of 7eb535f with the tile's slew row removed from signoff/pending, ``signoff run signoff/tile.toml --record -j 8``, 12 minutes)::

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the lock check passing and the same figures as signoff-tile-6; runs/signoff.csv took them. Own checks on tile-pass-5's final netlist: register fanout PASS (largest 24 loads, 0 of 8,232 outputs over 24), stage timing FAIL on the secant span stage (52.7%, the other 38 within 60% to 100%), scan shift PASS (four chains, 2,698 shifts each checked). runs/pictures/tile_route.png shows tile-pass-4, whose placement tile-pass-5 shares up to its global route; runs/pictures/top_cts.png now shows top-pass-3 after the clock tree.

Routing strips beside the tiles' pin edges (trial, then top-pass-4)
-------------------------------------------------------------------

A trial in a scratch folder took top-pass-3's clock tree database, added routing obstructions 0.2 um wide on M2, M3, M5 and M6 beside the west and east edges of every tile (64 in all), and ran the flow's global and detailed routing on 14 threads without the repair stage and with at most 12 iterations. Detailed routing went from 4,738 violations after the first iteration to 697, 490, 20, 3, 3 and none after the seventh, in 12.5 minutes. The strips are now part of the top's global route hook (flow/top/route.tcl), and top-pass-4 reruns top-pass-3 from its global route with them and the repair stage, on eight threads, merging tile-pass-5's layout.

top-pass-4's repair stage (at global route, with the strips): slow session +5.27 ps of setup after repair, both corners +4.83 ps of hold, fast session +5.03 ps of hold. Its detailed routing on eight threads went 9,051, 2,256, 1,736, 600, 495, 360, 326, 319, 315, 315, 147 and 88 violations after its first twelve iterations (36 minutes), slower than the trial on fourteen threads without the repair stage; it was still running at the session's end, so the top has no routed database from this pass.

Review of the last changes (git diff 1af447f)
---------------------------------------------

Read: Makefile, flow/tile/route.tcl, flow/top/place.mk, flow/top/route.tcl, signoff/top.toml. Not re-read in this review: the record and README changes, and the files changed before 1af447f.

* Written again: the tile's global route wrapper (flow/tile/route.tcl) frees and re-holds the held ports with loops of its own, where flow/common/free_held_ports.tcl (freeing, with its checks) and flow/common/repair_held_nets.tcl (holding at 0 again) already do the same. Not mended here: both files are inputs of stages whose content-keyed stamps tile-pass-5 and top-pass-4 were built under, so a mend would rerun the tile from its global route. It is the first thing to mend at the next tile rebuild.
* Wrong depth: the wrapper repairs the scan enable nets around a case analysis that the flow's constraints need not carry; holding scan_en only in the sign-off modes and leaving it free in the flow's SDC would make the free/re-hold scripts unnecessary, but changes what the flow times. Likewise the top's routing strips work around the tile abstract's obstructions, which fill M1 to M6 up to the pin edges (``-bloat_occupied_layers``); an abstract with obstructions cut back at the pin edges would fix it where it arises. Neither was tried.
* Makefile: ``make pictures`` now draws the top from its routed database, which this pass did not produce, so the target fails until the top is routed; runs/pictures/top_cts.png was drawn by hand with the same scripts from top-pass-3's clock tree database.
* Nothing found more complicated than it needs to be, and no work done twice in a run.
