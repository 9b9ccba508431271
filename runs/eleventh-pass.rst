=============
Eleventh pass
=============

This pass works the one open item of the specification that the tenth pass left, the tile's utilization, with a new tile (tile-pass-10) and a new top on it (top-pass-21), and builds that state once from a clean checkout with ``make signoff`` (release-build-2, release 1.1). All flow runs use ``NUM_CORES=8``. The build folders are under /var/cache/sado-rti and are not kept.

The flow change (0669700)
-------------------------

* The tile's tree stage repairs hold to an 8 ps margin (15 ps before). At 15 ps the tile took about 5,800 hold buffers, mostly on scan inputs, which put its final cells at 58.6% of the core (tile-pass-6 and tile-pass-8).
* The tile's global route repairs setup to a 10 ps margin (20 ps before) and, when the flow's repair leaves hold short of its margin, repairs hold once more on its own (flow/tile/route.mk, flow/tile/route.tcl). tile-pass-6's routed sign-off read setup 15.6 ps better than its global route.
* These are tile-pass-9's settings (tenth pass), whose detailed route the kernel had ended twice for want of memory. tile-pass-10 ran its detailed route with no other detailed route beside it (peak 21.1 GB).
* The tile's routed-database stage (``tile-eco``) gains a hold step after the clock swaps. A later clock gate makes the paths into its registers shorter in hold, and with the tree's hold margin at 8 ps the clock swaps alone would leave hold at FF about nothing (on tile-pass-8, at 15 ps, they had cost 4.2 ps). The fast sessions of flow/common/eco.tcl (the top's routed-database ECO, moved from flow/top) now also run on the tile: they slow down the hold paths within 8 ps at FF by slower flavours of their cells, inserting nothing. Most of those paths are a scan input wired straight to another register's output, with no cell between, so in the functional session the launching register may change flavour too (``ECO_HOLD_REGISTERS``; LVT to RVT) while every path through the cell and into the register keeps 200 ps of setup at FF. The top keeps its own settings (registers excluded, 600 ps guard). A trial of the functional session on tile-pass-8's routed tile at a 10 ps margin changed 26 registers and took hold at FF from +6.98 to +10.12 ps; with the 600 ps guard it changed 4 and left hold as it was.
* flow/common/eco_session.tcl opens every one-corner ECO session (libraries, routed database, mode constraints) and reads every swap file, for flow/common/eco.tcl, flow/common/eco_swap.tcl and flow/tile/clock_eco.tcl: the two duplicates that the tenth pass listed. The error codes of the flow's scripts are now unique (FLW-9701 was used twice, and 9121, 9301, 9302 and 9501 too).

tile-pass-10
------------

``make tile-views`` on 0669700 in build20 (a copy of tile-pass-9's folder, whose stages up to global route had the same keys and were up to date):

* Tree stage: 2,719 hold buffers (tile-pass-6: 4,959). Global route: 547 hold buffers, setup +6.37 ps on the global-route estimate, design area 8,524 um2 with the tap cells (57.9% of the core).
* Detailed route: 0 violations, in 61 minutes, peak memory 21.1 GB.
* Clock swaps (the slow functional session, on the routed extraction): the registers arrived at 212.1 to 311.4 ps, a skew of 99.3 ps (tile-pass-6: 82.1 ps). Four rounds changed 54 cells (45 clock gates of the lattice rows, the sample pick, the secant unit, the job context and the tags, and 9 root buffers) to LVT or RVT and took the skew to 79.4 ps (231.9 to 311.3 ps). The rounds stop there because the earliest registers are then the ungated tree's (231.9 to 260.2 ps, 5,349 registers), which the stage does not slow. The latest group is again lattice entry 1 row 2 (295.9 to 311.3 ps, 64 registers), 33 ps after the next latest group (lattice entry 0 row 2, to 278.6 ps). Its clock gate and root buffer are SLVT already, so the stage cannot speed it. In tile-pass-10's routed DEF (written by scripts/write_def.tcl for the pictures) its root net, from the BUFx16f to the eight BUFx12 across the row, is the longest of the 24 rows' root nets: 103.2 um of wire, 70.0 um of it on M4, against a median of 44.4 um (the sum of the routed segments; the tenth pass's wire figures were counted another way and are not compared). Hold at SS fell from +23.14 to -3.17 ps over the rounds.
* Hold swaps (fast functional session): hold at FF -2.50 ps before; 384 registers and then 6 more changed from LVT to RVT, hold +4.91 ps after, setup at FF +241.6 ps. The fast shift session found nothing within its margin that it may change (registers are excluded there, since in shift mode their data inputs are held off by case analysis and their setup is not seen).
* Checks on the swapped database: setup +19.69 ps and hold +14.90 ps at SS, setup +241.6 ps and hold +4.91 ps at FF, both modes; every swap present.

``signoff run signoff/tile.toml -j 4 --record`` on tile-pass-10 (signoff-tile-11): **SIGNOFF PASS**, 27 checks passed (record not compared, since the run wrote it). Cell area 8,468.4 um2 on a core of 14,713 um2, 57.56% (8,524 um2 and 57.94% with the tap cells), against 58%: the tile's utilization is met. Setup +19.7 ps at SS, hold +4.9 ps at FF and +14.9 ps at SS (scan inputs of the job context), port registers within 17.8 ps of the mean arrival at SS, clock slew 36.2 ps at TT, static drop 0.138% on VDD and 0.168% on VSS, power 19.31 mW. ``signoff/pending`` is now empty.

top-pass-21: the top on tile-pass-10
------------------------------------

``make top-gds NUM_CORES=8`` on 0669700 in build20 reran the top from synthesis, since the tile's routed views changed.

* Tree stage: the tile's insertion from its slow view is now 183.5 to 267.9 ps (tile-pass-8: 177.0 to 253.2 ps), midpoint 225.7 ps, counted at 188.1 ps; tile clock pins at 244.9 ps; every branch balanced to 433.0 ps (424.5 ps on top-pass-20).
* Global route: no overflow, 308,047 um. Repair at global route: 1,022 hold buffers with both corners (hold +14.14 ps against the 15 ps margin, FLW-9606), 75 in the fast session and 408 in the slow one.
* Detailed route: 7,589 violations after the first iteration and 0 at the end, in 18 minutes, peak 13.5 GB.
* The flow's sessions on the routed database: setup -16.25 ps at SS before the flavour swaps (70 cells) and +25.28 ps after. Hold read -7.40 ps at SS and -25.67 ps at FF, on scan inputs of the hub's own registers (``u_dispatcher.credits[1]``, ``u_job_queue.ready_q``, ``status_q``), launched by lattice lane registers whose clock arrives about 86 ps earlier in that session. The fast sessions swapped 70 and 18 cells without moving the worst path, since its only cell is a hold buffer already at RVT. These sessions read hold more pessimistically than sign-off (ninth pass: -11.28 ps where sign-off read +5.2 ps); sign-off reads the same paths as met (below).

``signoff run signoff/top.toml -j 6 --record`` on top-pass-21 (signoff-top-11): **SIGNOFF PASS**, 29 checks passed (record not compared, since the run wrote it).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-top-10 (top-pass-20)
     - signoff-top-11 (top-pass-21)
   * - Setup at SS
     - +80.1 ps
     - +26.2 ps
   * - Hold at FF, at SS
     - +3.9 ps, +20.0 ps
     - +3.9 ps, +16.1 ps
   * - Static drop, VDD and VSS
     - 1.25%, 1.22%
     - 1.30%, 1.38%
   * - Worst slew at SS
     - 271.0 ps
     - 289.1 ps
   * - Clock slew at TT
     - 37.3 ps
     - 27.7 ps
   * - Port registers from the mean arrival
     - 20.9 ps
     - 29.2 ps
   * - DRC (258 rules), LVS, routing
     - clean
     - clean
   * - Power at TT on the workload
     - 224.6 mW
     - 223.4 mW

The worst setup path is a lattice bank's read data into a lane register (bank 4 to lane 7, ``lane_data_q[63]``), as before, now with 26.2 ps to spare. The worst hold at FF is a scan input of the lattice store (``u_lattice_store.read_phase_q[13]``, from lane 1's ``lane_data_q[5]``); at TT it is ``u_dispatcher.credits[1]``, the session's worst, at +14.6 ps.

Own checks and hand-off on top-pass-21 with tile-pass-10
---------------------------------------------------------

* ``make check-own`` (clock-check-14, flat-timing-10, stage timing, fanout): at SS, insertion 574.8 ps at most (limit 600 ps; a register of lattice entry 1 row 2 in tile 6), block skew 91.0 ps (483.8 to 574.8 ps, limit 100 ps), 496.7 ps through the divider (limit 720 ps), and 79.4 to 79.5 ps inside each tile (limit 80 ps; tile clock pins at 281.9 to 293.5 ps, 11.6 ps apart, over the 10 ps that the specification's skew budget gives the trunk). Flat timing passed at SS (setup +19.7 ps, a secant multiply path inside the tiles; hold +18.3 ps, a scan input inside a tile) and at FF (setup +304.4 ps, hold +3.9 ps), in both modes. All 39 stages within 60% to 100% of the period at SS, secant span at 95.2%, the slowest stage (secant multiply) at 97.8%. Largest register fanout 24 loads, 0 of 8,396 outputs over 24.
* ``make gate-workload`` (gate-workload-tile-9, gate-workload-top-12): tile latency 70 cycles on every job in both tile tests; on the top, block latency 81 cycles and 8.00 jobs per 16 cycles, 1,033 results checked in 3,271 cycles.
* ``make scan-shift`` (scan-shift-11): the tile's 4 chains of 2,099 flops and the top's 8 chains (73 to 10,495 flops) shifted intact on the routed netlists.
* ``make check-top`` (check-top-18): every check passed; utilization 52.5%, SLVT 5.9% of 14,027 cells, central channel 5.640 um.
* ``make handoff`` (handoff-7): every view of both levels written one corner a session and read back; every read-back check passed.
* ``make pictures``: runs/pictures/tile_route.png and runs/pictures/top_route.png now show tile-pass-10 and top-pass-21.

Release runs and continuous integration
---------------------------------------

* ``signoff run signoff/tile.toml --release`` on tile-pass-10 (tile-release-3, its own output folder): SIGNOFF PASS, 28 checks passed. ``signoff run signoff/top.toml --release`` on top-pass-21 (top-release-3): SIGNOFF PASS, 30 checks passed, with signoff-top-11's figures. With the pending list empty, the release bars have no open item to fail on.
* ``bash .ci/run`` on a clean clone of 9e4f62f with only the system's PATH (no /opt/eda/bin and no pyenv) and an empty HOME folder stopped at once: the system Python refused ``pip install pytest`` (``externally-managed-environment``). The CI run now installs pytest with pip only where the Python allows it and otherwise takes the distribution's python3-pytest (c46de7b). On a clean clone of 8104971 with the same environment (ci-8104971) it installed python3-pytest by apt, and every step passed with exit status 0 in about 22 minutes on two cores, while other runs used the rest of the machine. ``signoff lock`` said N/A there, since such a clone has nothing to compare the locked files with.

Built from a clean checkout (release-build-2)
---------------------------------------------

A fresh clone of 0669700 with an empty build folder, pinned to seven cores while other runs used the rest: ``make tile-grt NUM_CORES=8`` (20:25 to 21:16, while tile-pass-10's detailed route held the memory), then ``make signoff NUM_CORES=8`` in the same clone (21:16 to 00:53). It built the tile from synthesis to its views and the top from synthesis to GDS with no step by hand.

* The tile's sign-off run: SIGNOFF PASS, 28 checks passed, its record compared within the tolerance with the figures that runs/signoff.csv held at that commit (tile-pass-8's).
* The top's sign-off run: SIGNOFF FAIL on one check, ``record``: setup slack 26.2 ps against the 80.1 ps recorded at that commit (top-pass-20's figure; tile-pass-10's and top-pass-21's figures were recorded afterwards, in 9e4f62f). The other 29 checks passed.
* The own checks all passed with tile-pass-10's and top-pass-21's figures: flat timing at SS and FF in both modes, insertion 574.8 ps, block skew 91.0 ps, 79.4 to 79.5 ps inside each tile, the 39 stages, fanout 24, the four-state simulation and scan shift. ``make signoff`` ended with status 1, from the top's record check alone.
* The tile's 5_route.odb, 6_final.odb, 6_final.v and 6_final.def and the top's 3_place.odb, 4_cts.odb, 5_route.odb, 6_final.odb, 6_final.v and 6_final.def are byte for byte those of tile-pass-10 and top-pass-21 in build20, so runs/pictures/tile_route.png and runs/pictures/top_route.png show this build's layout too; no picture of its own was drawn.

The same clone was then checked out at 8104971, whose design, constraint and flow files are those of 0669700 (the commits between changed records, documents, the pending list and the CI script), and the sign-off command ran on both levels on the same databases, each into its own output folder: the tile SIGNOFF PASS with 28 checks and the top SIGNOFF PASS with 30 checks, both with the record compared and passed. The stages were not run again at 8104971, since their keys hash the same files.

Weaknesses found on reading the change and the runs
---------------------------------------------------

* The skew inside a tile meets its limit by 0.5 ps (79.5 ps against 80 ps). One lattice row (entry 1 row 2) sets the latest arrival, 33 ps after the next group; its gate and root buffer are SLVT already, and the routed-database stage can only slow cells down, so it cannot close that gap. A tile tree that gives that row's root net a shorter route, or a stage that may also speed a late gate, is left to later work.
* The tile clock pins spread 11.6 ps routed (281.9 to 293.5 ps), over the 10 ps that the specification's skew budget gives the trunk (top-pass-20: 7.8 ps). The block's skew is within its limit (91.0 ps against 100 ps).
* The hold swaps of the tile's fast shift session guard setup only in shift mode, where the registers' data inputs are held off; a cell that only functional paths use could take a slower flavour there unseen. The functional sessions that follow check setup and stop the stage if it falls below zero, but do not prevent it. In tile-pass-10 the shift session changed nothing.
* The margins and guards of the ECO stages (``TILE_ECO_HOLD_MARGIN``, ``TILE_ECO_HOLD_SETUP_GUARD``, ``ECO_SETUP_MARGIN`` and the others) are Makefile settings and not inputs of the stage keys, so changing one on make's command line does not rerun the stage. The Makefile itself is not hashed either.
* The top's routed-database sessions read hold at FF 29.6 ps worse than sign-off (-25.67 against +3.9 ps), as noted in the ninth pass; their hold swaps therefore act on a pessimistic view.
* The tile's global-route database from the clean checkout differs in bytes from build20's, while its instances, placement and connections are the same (compared by an OpenDB listing); the routed and final databases and the final netlist are byte for byte the same.
* Still open from the tenth pass: the tile's hand-off SPEF carries its writing date, so rewriting the tile's views reruns the whole top; flow/top/final.tcl repeats the routing strips' geometry of flow/top/route.tcl; the detailed route ends at 20 iterations.
