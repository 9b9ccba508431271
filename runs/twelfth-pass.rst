=============
Twelfth pass
=============

This pass builds the final state once from a clean checkout with one ``make signoff`` at one commit, c1cb5be, with no change to the design, constraints or flow. The design, constraint and flow files at c1cb5be are those of 0669700 (tile-pass-10 and top-pass-21), and runs/signoff.csv at c1cb5be holds the figures of signoff-tile-11 and signoff-top-11, so the record check compares against the state that the build should reproduce. All flow runs use ``NUM_CORES=8``. The build folder is under /var/cache/sado-rti and is not kept.

Built from a clean checkout (release-build-3)
---------------------------------------------

A fresh clone of c1cb5be with an empty build folder ran ``make signoff NUM_CORES=8``, pinned to eight cores, from 01:28 to 05:16 (3 h 48 min). It built the tile from synthesis to its views and the top from synthesis to GDS with no step by hand, ran the sign-off command on each level, and then the own checks. The tile's detailed route took 65.5 minutes at a peak of 20.9 GB. ``make signoff`` ended with ``signoff: finished with status 0``.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS SS func setup WNS 19.7 ps, TNS 0.0 ps, limit 0 ps
   PASS FF func hold WNS 3.9 ps, TNS 0.0 ps, limit 0 ps
   PASS SS clk insertion 574.8 ps at most (u_tile6/u_lattice_file.gen_entry[1].gen_row[2].value[17]$_DFF_P_/CLK), limit 600 ps, 69596 sinks
   PASS SS block skew 91.0 ps (483.8 to 574.8 ps), limit 100 ps
   PASS SS u_tile2 skew 79.4 ps, limit 80 ps; latency 293.5 ps to the clk pin plus 201.9 to 281.3 ps inside
   FOUR STATE PASS
   SCAN SHIFT PASS
   signoff: finished with status 0

* The tile's sign-off run (signoff-tile-12): SIGNOFF PASS, 28 checks, the record compared and passed (16 items). Setup +19.7 ps at SS, hold +4.9 ps at FF, cells 8,468.4 um2 in a 14,713 um2 core, power 19.31 mW.
* The top's sign-off run (signoff-top-12): SIGNOFF PASS, 30 checks, the record compared and passed (16 items). Setup +26.2 ps, hold +3.9 ps at FF, 11,874 cells synthesized, die 144,346 um2, power 223.37 mW.
* The own checks: flat timing at SS (setup +19.7 ps, hold +18.3 ps) and FF (setup +304.4 ps, hold +3.9 ps) in both modes; insertion 574.8 ps, block skew 91.0 ps, 496.7 ps through the divider and 79.4 to 79.5 ps inside each tile at SS (tile clock pins at 281.9 to 293.5 ps); the 39 stages within 60% to 100% of the period (secant multiply the slowest at 97.8%); largest register fanout 24, 0 of 8,396 outputs over 24; the four-state simulation; scan shift through the tile's 4 chains and the top's 8. At FF the check reports 80.9 ps inside each tile as information, since the specification's skew limit is taken at SS.

Every figure is the eleventh pass's. The tile's 5_route.odb, 6_final.odb, 6_final.v and 6_final.def and the top's 3_place.odb, 4_cts.odb, 5_route.odb, 6_final.odb, 6_final.v and 6_final.def are byte for byte those of tile-pass-10 and top-pass-21 in build20. The GDS files of both levels differ from build20's only in the dates of the library and of its cells: a short script outside the repository compared the two streams record by record with those two date records set aside, and found no other difference. The committed pictures (runs/pictures/tile_route.png and runs/pictures/top_route.png) therefore show this build's layout, and no picture of its own was drawn. As in release-build-2, the tile's 5_1_grt.odb and its SPEF differ in bytes from build20's (the SPEF carries its writing date).

Runs in the same clone
----------------------

These ran from the same clone and build folder, beside or after ``make signoff``, on the other seven cores. Their stages were up to date, so each read release-build-3's databases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``make check-tile`` (check-tile-1)
     - all checks passed: utilization 56.5% (8,306 um2 over 14,713 um2) at placement, 960 pins on their planned edges and layers, clock pin 0.01 um from the south edge's middle, SLVT 8.3% of 59,903 cells, 8,396 scan flops; both modes' constraints match the design
   * - ``make check-top`` (check-top-19)
     - all checks passed: utilization 52.5%, 504 pins on their planned edges and layers, clock pin 2.99 um from the southwest corner, plain channels at most 3.456 um, central channel 5.640 um, 19 macros placed and fixed, SLVT 5.9% of 14,027 cells, 2,483 scan flops
   * - ``make gate-workload-tile`` (gate-workload-tile-10)
     - ``FIGURE tile_latency_cycles 70`` on every job of the routed tile netlist, BENCH PASS
   * - ``make gate-workload-top`` (gate-workload-top-13)
     - ``FIGURE jobs_per_16_cycles 8.00`` and ``FIGURE block_latency_cycles 81`` on the routed top with the routed tile inside, 1,033 results checked in 3,271 cycles, BENCH PASS
   * - ``make handoff handoff-reports HANDOFF_RUN=release-build-3`` (handoff-8)
     - every view of both levels written one corner a session and read back, with the read-back figures of handoff-7 line for line; stage timing report PASS, 39 of 39 stages within bounds; fanout report PASS, largest 24 loads, 276 registers cloned into 986
   * - ``signoff run signoff/tile.toml --release`` (tile-release-4)
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run signoff/top.toml --release`` (top-release-4)
     - SIGNOFF PASS, 30 checks passed

Continuous integration
----------------------

``bash .ci/run`` on a clean clone of 2f5f8bd (the commit that records release-build-3) with only the system PATH and an empty HOME folder (ci-2f5f8bd), pinned to eight cores: every step passed and the run exited with status 0 after about 14 minutes (05:22 to 05:35). ``signoff lock`` said N/A there, since such a clone has nothing to compare the locked files with, and the early sign-off runs ended PARTIAL as they are meant to, with their own checks passed.

The run table
-------------

On reading the run table for this pass, its rows from tile-pass-2 onward were found to stand after the list of records, outside the table, where a reStructuredText reader takes them for a nested list (23 rows parsed of 127). The list of records now follows the table, with a line for every pass record, and the table parses with all of its rows.

What this pass did not do
-------------------------

* The design, constraints and flow did not change, so the weaknesses of the eleventh pass stand as written there: the skew inside a tile meets its limit by 0.5 ps, the tile clock pins spread 11.6 ps against the 10 ps of the trunk's budget, hold at FF is +3.9 ps at the top and +4.9 ps in the tile, the top's setup is +26.2 ps, and the ECO stages' margins are not stage-key inputs.
* The clock check reports the skew inside each tile at FF as information: 80.9 ps, 0.9 ps over the 80 ps that the specification sets for the late arrival at SS (the block's skew at FF is 92.0 ps, within 100 ps). This was in clock-check-14 too and was not listed there. The specification takes skew at SS, so no target is missed, but a reader who applies the tile's limit at every corner would find it exceeded at FF.
* A probe on tile-pass-10's final database (an OpenDB listing of each lattice clock gate, its root buffer and the eight leaf buffers below it; the script is not part of the repository) looked once more at the tile's latest group. Each lattice row's registers are spread across the whole lattice area, so each row's eight leaf buffers lie in a box of about 13 to 26 um by 29 to 42 um around the gate. Row 2 has the largest box in every entry (7.3 to 32.7 um by 77.2 to 119.6 um in entry 1), which agrees with its root net being the longest routed. The three row-2 trees are placed alike, and only entry 1's arrives late, so the route of that one net adds to the spread. Keeping each row's registers together at placement, or driving a row from two root buffers, would shorten these nets. Neither was tried, since either needs a new tile and top and a new clean build, which did not fit in this pass.
* No layout picture was drawn from release-build-3's databases, for the reason given above.
* The specification and the integration notes were not reread line by line. Their figures are the eleventh pass's, which this run reproduced.
