=================
Sado-RTI releases
=================

After release 1.2
=================

The state after release 1.2 is not a release. Its layout is release 1.2's: rebuilt from an empty build folder, the tile came out as tile-pass-10 and the top as top-pass-21, figure for figure, and the sign-off command passed on both levels with the recorded figures compared (signoff-tile-13, 28 checks; signoff-top-14, 30 checks). What changed is what is measured and bounded:

* The top's utilization is now judged on the routed databases by the specification's definition, with the tap cells of both levels counted and filler and decap cells left out (``make check-utilization``). It reads 54.21% against 54% (53.65% without tap cells), so release 1.2 and this state miss that target, and ``signoff/pending`` lists it. The tile reads 57.94%, within 58%.
* Each reset's assertion at the outputs that it forces low is held to 909 ps from pin to pin at SS and FF (``make check-reset-assertion``), through the reset synchronizer's clear arcs for ``rst_n``.
* The top's equivalence checks run with ``test_mode`` free.

The design is therefore not signed off at this state. The cause and the next steps are in the README, section Status, and in the thirteenth pass's record.

Release 1.2
===========

Release 1.2 is Sado-RTI as built from commit c1cb5be by one ``make signoff`` on a clean checkout (release-build-3). Its design, constraint and flow files are release 1.1's, and the build gave the same databases byte for byte: the tile of tile-pass-10 and the top of top-pass-21. What release 1.2 adds is the proof that one command at one commit rebuilds both levels to GDS and signs them off: the sign-off run of each level ends in SIGNOFF PASS with the recorded figures compared, the project's own checks pass in the same run, and ``make signoff`` ends with status 0. No target of the specification is open, and the pending list is empty.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Run
     - Level
     - Result
   * - release-build-3, signoff-tile-12, signoff-top-12
     - both
     - ``make signoff`` from a clean checkout of c1cb5be, 3 h 48 min on eight cores: tile SIGNOFF PASS (28 checks, setup +19.7 ps, hold +4.9 ps at FF), top SIGNOFF PASS (30 checks, setup +26.2 ps, hold +3.9 ps at FF, IR 1.30% and 1.38%); flat timing at SS and FF in both modes, clock insertion 574.8 ps, block skew 91.0 ps, 79.4 to 79.5 ps inside each tile, 39 stages within bounds, fanout 24 at most, four-state and scan shift all passed; status 0
   * - check-tile-1, check-top-19
     - both
     - floorplan and constraint checks on the placed levels: utilization 56.5% and 52.5%, SLVT 8.3% and 5.9%, channels at most 3.456 um
   * - gate-workload-tile-10, gate-workload-top-13
     - both
     - tile latency 70 cycles on every job, block latency 81 cycles, 8.00 jobs per 16 cycles on the routed netlists
   * - handoff-8
     - both
     - ``make handoff handoff-reports``: every view of both levels written and read back, stage timing report and fanout report passed
   * - tile-release-4, top-release-4
     - both
     - ``signoff run --release``: SIGNOFF PASS, 28 and 30 checks passed
   * - ci-2f5f8bd
     - both
     - ``bash .ci/run`` on a clean clone of 2f5f8bd (this release's records) with only the system PATH and an empty HOME folder: every step passed, exit status 0, about 14 minutes

The margins are thin in three places: the skew inside a tile (79.5 ps against 80 ps), hold at FF (+3.9 ps at the top, +4.9 ps in the tile) and the top's setup (+26.2 ps). At FF the skew inside a tile reads 80.9 ps, which the specification does not judge (it takes skew at SS) but which is 0.9 ps over the SS limit. The details are in the twelfth pass's record.

Release 1.1
===========

Release 1.1 is Sado-RTI as built from commit 0669700: the tile of tile-pass-10 and the top of top-pass-21, both routed to GDS with hand-off views. The RTL is release 1.0's; the flow changed for the tile's utilization and for the hold that its clock swaps cost (runs/eleventh-pass.rst). The commits after 0669700 up to 8104971 changed records, documents, the pending list and the CI script only. Both levels end their sign-off runs in SIGNOFF PASS, with the release bars too, and the project's own checks pass. No target of the specification is open.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Run
     - Level
     - Result
   * - tile-pass-10, signoff-tile-11
     - tile
     - routed, no violation; SIGNOFF PASS, setup +19.7 ps, hold +4.9 ps at FF, cells 57.56% of the core (57.94% with the tap cells)
   * - top-pass-21, signoff-top-11
     - top
     - routed, no violation; SIGNOFF PASS, 29 checks, setup +26.2 ps, hold +3.9 ps at FF, IR 1.30% and 1.38%
   * - tile-release-3, top-release-3
     - both
     - ``signoff run --release``: SIGNOFF PASS, 28 and 30 checks passed
   * - clock-check-14, flat-timing-10
     - both
     - clock insertion 574.8 ps, block skew 91.0 ps, 79.4 to 79.5 ps inside each tile, divided clock 496.7 ps; flat timing passed at SS and FF in both modes; 39 stages within bounds, fanout 24 at most
   * - scan-shift-11, gate-workload-tile-9, gate-workload-top-12
     - both
     - every chain shifted intact; tile latency 70 cycles, block latency 81 cycles, 8.00 jobs per 16 cycles on the routed netlists
   * - handoff-7
     - both
     - ``make handoff``: every view of both levels written one corner a session and read back, every read-back check passed
   * - ci-8104971
     - both
     - ``bash .ci/run`` on a clean clone with only the system PATH and an empty HOME folder: every step passed, exit status 0
   * - release-build-2
     - both
     - ``make signoff`` from a clean checkout of 0669700 (after ``make tile-grt`` in the same clone): the same databases byte for byte; tile SIGNOFF PASS; top SIGNOFF FAIL only on its record check, against top-pass-20's figures that runs/signoff.csv held at that commit; every own check passed. At 8104971, which changed records and documents only, the sign-off command on the same databases: tile and top SIGNOFF PASS (28 and 30 checks), records compared

The margins are thin in three places: the skew inside a tile (79.5 ps against 80 ps), hold at FF (+3.9 ps at the top, +4.9 ps in the tile) and the top's setup (+26.2 ps). The figures of each run are in the run table (runs/index.rst) and the eleventh pass's record.

Release 1.0
===========

Release 1.0 is Sado-RTI as built from commit 9b6efaa: the tile of tile-pass-6 and the top of top-pass-19, both routed to GDS with hand-off views. The RTL and the flow have not changed since that commit, and the tile's flow files are still those of tile-pass-6 (d5477a5). Both levels end their sign-off runs in SIGNOFF PASS, with the release bars too. Two targets of the specification are still missed by the project's own checks, and they are listed below with their best figures.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Run
     - Level
     - Result
   * - tile-pass-6
     - tile
     - routed, no violation, views written one corner a session
   * - signoff-tile-9
     - tile
     - SIGNOFF PASS, 27 checks passed, setup +35.8 ps, hold +11.2 ps
   * - tile-release-1
     - tile
     - ``signoff run --release``: SIGNOFF PASS, 28 checks passed
   * - top-pass-19
     - top
     - routed, no violation, GDS with the tile merged
   * - signoff-top-8
     - top
     - SIGNOFF PASS, 29 checks passed, setup +6.5 ps, hold +5.2 ps
   * - top-release-1
     - top
     - ``signoff run --release``: SIGNOFF PASS, 30 checks passed, with signoff-top-8's figures
   * - flat-timing-8, clock-check-12
     - both
     - flat timing passed at SS and FF in both modes; clock insertion 553.9 ps and block skew 87.2 ps passed, 82.1 ps inside each tile missed
   * - handoff-5
     - both
     - ``make handoff``: every view of both levels written one corner a session and read back, 19 read-back checks passed
   * - scan-shift-9, gate-workload-top-10
     - both
     - every chain shifted intact; block latency 81 cycles, 8.00 jobs per 16 cycles on the routed netlists
   * - ci-9b6efaa
     - both
     - ``bash .ci/run`` on a clean clone: every step passed, exit status 0
   * - release-build-1
     - both
     - ``make signoff`` from a clean checkout of 95e3514 (9b6efaa's RTL, constraints and flow): tile and top SIGNOFF PASS, own checks as above, status 1 from the listed skew miss

The figures of each run are in the run table (runs/index.rst) and its records, the ninth pass for the runs above and the tenth pass for release-build-1.

What is signed off
------------------

Each level passes every check of the sign-off command: the bench, coverage and mutants on the RTL, gate simulation, equivalence, clock-domain crossings, setup and hold in both modes at SS and FF with extracted parasitics and 5% OCV, port budgets and port skew, slew, capacitance and fanout, placement, routing, the power grid and static IR drop, DRC and LVS. The project's own checks pass for flat timing across the hierarchy, the block's clock insertion and skew, the divided clock's insertion, scan shift through every chain, the four-state simulation, the stage timing and register fanout of the tile, and latency and throughput on the routed netlists.

What is not
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Target
     - Best figure
     - Cause
   * - Skew inside a tile, 80 ps at most
     - 82.1 ps (tile-pass-6 in top-pass-19, flat at SS)
     - The tree builder balances the tile's clock gates against its free tree only coarsely. A balance on placement estimates (tile-pass-7) made it 130.0 ps routed, because the lattice rows' gated trees are far slower routed than estimated.
   * - Tile utilization, 58% at most
     - 58.6% (tile-pass-6, cells over core, 59.0% with the tap cells)
     - 5,800 hold buffers, mostly on scan inputs, at a hold margin of 15 ps. tile-pass-7 filled 57.93% at 8 ps but was rejected for its skew.

Both stood in the project's pending list at the release. The skew has since been closed (After release 1.0, below); the utilization is still open.

Built once from a clean checkout
--------------------------------

``make signoff NUM_CORES=8`` ran once in a fresh clone of commit 95e3514, whose RTL, constraints and flow files are those of 9b6efaa (the commits between them changed records only), with an empty build folder (release-build-1, runs/tenth-pass.rst). It took four hours (14:25 to 18:26) on eight cores while other runs used the rest of the machine. It rebuilt both levels from synthesis to GDS with no step by hand and ran the sign-off command on each: the tile ended in SIGNOFF PASS (28 checks) and the top in SIGNOFF PASS (30 checks). The own checks then gave the figures of the table above: flat timing passed, the block's insertion (553.9 ps) and skew (87.2 ps) passed, each tile's skew (82.1 ps) failed as listed, and the four-state simulation and scan shift passed. The command ended with status 1, from that listed miss. The rebuilt placement, clock tree, routed and final databases, final netlists and DEF files of both levels are byte for byte those of tile-pass-6 and top-pass-19; the synthesized netlists differ only in the source paths that Yosys writes into them, and the GDS files differ in bytes and were not compared further.

After release 1.0
-----------------

The skew inside a tile was closed after this release by a clock ECO on the routed tile (3486e27, runs/tenth-pass.rst): tile-pass-8 with top-pass-20 (8713152), both signed off (signoff-tile-10, signoff-top-10), with the release bars too (tile-release-2, top-release-2), and with every own check passing but the tile's utilization (58.6%, then still in the pending list). That state was never built from a clean checkout. Release 1.1 (above) closes the utilization as well.
