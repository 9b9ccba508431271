===========
Ninth pass
===========

This pass works the two open items of the specification that the eighth pass left, the clock insertion and skew of the own clock check and the tile's utilization, with a new tile (tile-pass-7, rejected) and a new top (top-pass-19). All flow runs use ``NUM_CORES=8``. The build folders are under /var/cache/sado-rti and are not kept.

Causes, from the eighth pass's final layouts
--------------------------------------------

The flat clock check on top-pass-18 with tile-pass-6 (clock-check-10) was dumped sink by sink at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Sinks (late arrival at SS)
     - min (ps)
     - mean (ps)
     - max (ps)
   * - Top registers and SRAMs (2,428)
     - 520.3
     - 546.7
     - 614.5
   * - Tile flops (8 x 8,396)
     - 473.4
     - 500.3
     - 563.0
   * - Lattice banks 4 to 7 (clock pins)
     - 595.5
     - 
     - 614.5

* The top's registers arrived 46.4 ps after the tiles' flops on average. The tree stage balances every branch to the tile clock pins plus the midpoint of the tile's own insertion from its view (245.2 + 209.5 = 454.7 ps, midway estimate). Routed, the top's branches grew alike to 1.2 times that estimate as late arrival (tile pins 293.6 ps, hub 546.7 ps), but the tiles' own 206.7 ps did not grow, since they come from the routed tile.
* Each lattice bank's clock pin (25 fF) hung on a BUFx4f leaf, which took 67 ps at SS routed (bank 7 at 614.5 ps).
* Inside the tile, the gated branches of the secant spans, job context and tags were early and two lattice rows late: the tree builder balances the clock gates against the free tree only coarsely (82.1 ps of skew flat, 76.6 ps in the tile's own sign-off).
* The tile's 5,800 hold buffers (BUFx2, 422 um2), mostly on scan inputs, were what took its cells over 58% of the core. Its hold margin of 15 ps left +11.2 ps at sign-off. On tile-pass-6's tree stage database, whose repair had put 4,959 BUFx2 (362 um2) on hold at 15 ps, a repair of hold alone with those buffers removed needed 271 um2 at 10 ps and 224 um2 at 8 ps. With the HB delay cells, which the platform keeps out of use, it needed 358 um2 at 15 ps (3,508 HB4xp67), no gain.

tile-pass-7: a balanced tile tree and a lower hold margin, rejected
--------------------------------------------------------------------

tile-pass-7 (0ec55b1 and 329539e, build16, a copy of tile-pass-6's folder from its placement on) changed the tile's tree stage and its repair at global route:

* After the tree builder, the tree stage delayed the free tree (at the root buffer of ``clk_regs``) and each clock gate's tree (at the gate's clock input) to the latest of their mean arrivals at SS on the placement estimate, with BUFx4f chains: 37 delay buffers on 54 branches. The estimated skew at SS fell from 65.4 ps to 55.0 ps for the rising edge (68.9 to 57.1 ps for the falling one).
* The hold margin went from 15 to 8 ps. The tree stage's repair took 2,647 hold buffers in place of 4,959, and the stage's cells filled 57.14% of the core, against 58.26% on tile-pass-6.
* At global route the flow's repair of setup and hold stopped with the scan inputs of lattice row 2 of entry 2 47.9 ps short of hold (RSZ-0064, from -86.3 ps), behind the root net of the row's clock gate. That net reaches eight branch buffers across 67 um, and the global route's estimate put 48.5 fF and 74 ps on it at FF. A repair of hold alone on the same routes met the 8 ps margin with 290 buffers, so the stage repeated the hold repair on its own (25 more insertions, hold +8.0 ps). With the setup margin there at 10 ps in place of 20 ps, the stage's cells filled 57.93% of the core (58.01% at 20 ps).
* Detailed route: 19,592 violations after the first iteration, then 3,826, 3,257, 194, 35, 20, 20 and none after the 7th, in 82.5 minutes. Layout picture: runs/pictures/tile_pass7_route.png.

The routed tile, timed with its own extraction at SS in OpenSTA, has 130.0 ps of clock skew (197.7 to 327.6 ps for the rising edge), against 76.6 ps in tile-pass-6's sign-off. The lattice rows' gated trees, which the placement estimate had put 20 ps early and the tree stage had delayed by one or two buffers each, arrive 25 to 90 ps after the free tree. Their root nets are slower routed than the placement estimate says, so a balance made on that estimate moves them the wrong way. tile-pass-7 was rejected without a sign-off run, tile-pass-6 stays the tile, and its flow files returned to tile-pass-6's (9b6efaa). Its utilization would have met the specification. A tile tree balanced on routed or global-route parasitics, and root nets that reach fewer buffers, are left to a later pass.

top-trial-19: the top's new aim on tile-pass-6
-----------------------------------------------

top-trial-19 (0ec55b1's top files, build16, later moved to build16-trial) was built on tile-pass-6's routed views, which lay in the copied tile folder. The tree stage counted the tile's insertion (165.8 to 253.2 ps, midpoint 209.5 ps) at 174.6 ps. The hub's gated branches, which the free tree is first delayed to, then set the target (435.9 ps), and the tile clock pins were delayed from 245.2 to 257.5 ps. The flow's sessions on the routed database, one corner each, read setup -60.9 ps at SS before the ECO's flavour swaps (405 cells) and +41.2 ps after, and hold +8.6 ps at FF and +33.2 ps at SS.

Layout picture: runs/pictures/top_trial19_route.png.

``make check-clock-tree`` on it with tile-pass-6 (clock-check-11):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure at SS (late arrival)
     - top-pass-18 (clock-check-10)
     - top-trial-19 (clock-check-11)
   * - Insertion, largest
     - 614.5 ps (bank 7)
     - 631.4 ps (lane 1)
   * - Block skew
     - 141.1 ps
     - 131.9 ps
   * - Top registers and SRAMs, mean
     - 546.7 ps
     - 539.6 ps
   * - Tile flops, mean
     - 500.3 ps
     - 529.5 ps
   * - Lattice bank clock pins
     - 547.2 to 614.5 ps
     - 535.3 to 579.1 ps
   * - Tile clock pins
     - 289.5 to 297.1 ps
     - 317.9 to 331.5 ps
   * - Inside each tile
     - 82.1 ps
     - 82.1 ps

The top's registers now sit 10.1 ps after the tiles' flops on average, against 46.4 ps, and the banks' strong leaves took 35 ps off the banks' latest clock. Lane 1's registers, however, arrived at 624.0 ps on average, 71.4 ps after lane 0's: its clock gate shared a BUFx8 leaf of the hub's tree with three other gates on 55.7 fF of wire, and the wire from that leaf and the gate took 113.7 ps. In top-pass-18 the same gate, on the same kind of leaf, had come out at 561.0 ps. So each clock gate is now fed from the end of the hub's branch through a tap and a BUFx12f beside the gate, in a cluster of its own, and balanced to the common target like the SRAM clusters, with the hub's free tree balanced after them (329539e). At the tree stage on top-trial-19's placement every group then lies within 2 ps of the groups' mean at SS and 8.1 ps at FF, and the target fell to 419.8 ps, the tile clock pins plus the tile's share, so the tile pins were no longer delayed.

top-pass-19: the final top on tile-pass-6
-----------------------------------------

``make top-gds NUM_CORES=8`` on 9b6efaa (the top's files of 329539e) in /var/cache/sado-rti/build17, whose tile folder is tile-pass-6's (build12), took 47 minutes.

* Tree stage: tile clock pins at 245.2 ps, every branch balanced to 419.8 ps (midway estimate); every group within 1.9 ps of the groups' mean at SS and 8.1 ps at FF; 3,720 hold buffers in the stage's own repair.
* Global route: no overflow, 305,388 um. Repair at global route: 1,706 hold buffers with both corners (hold +13.49 ps, 1.5 ps short of the session's margin, FLW-9606), 352 in the slow session (+38.82 ps against 40 ps), 96 and 3 in the fast ones.
* Detailed route: 8,098 violations after the first iteration, none at the end, 22 minutes.
* The flow's sessions on the routed database: setup -5.76 ps at SS before the flavour swaps (94 cells) and +42.55 ps after; hold +6.14 ps at SS. At FF the session read hold -11.28 ps on scan inputs of the job queue and fill buffer (86 endpoints), where OpenSTA with the flow's own extraction and clock reconvergence pessimism removal reads +14.0 ps on the worst of them; sign-off found hold met (below).

``signoff run signoff/top.toml --record -j 8`` (signoff-top-8): **SIGNOFF PASS**, 29 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-top-7 (top-pass-18)
     - signoff-top-8 (top-pass-19)
   * - Setup at SS
     - +54.7 ps
     - +6.5 ps
   * - Hold at FF, at SS
     - +3.8 ps, +24.3 ps
     - +5.2 ps, +29.0 ps
   * - Static drop, VDD and VSS
     - 1.17%, 1.16%
     - 1.25%, 1.22%
   * - Worst slew at SS
     - 274.8 ps
     - 269.6 ps
   * - Clock slew at TT
     - 33.8 ps
     - 36.2 ps
   * - Port registers from the mean arrival
     - 23.5 ps
     - 24.8 ps
   * - DRC (258 rules), LVS, routing
     - clean
     - clean
   * - Power at TT on the workload
     - 224.2 mW
     - 224.6 mW

The worst setup path now runs from lattice bank 6's read data to lane 6's registers. In top-pass-18 bank 6's clock pin arrived 52.0 ps after lane 6's registers on average (598.4 against 546.4 ps, clock-check-10), which gave that path time; the new tree balances the banks with the lanes.

Own checks on top-pass-19 with tile-pass-6
------------------------------------------

* ``make check-clock-tree`` (clock-check-12): at SS, insertion 553.9 ps at most (``u_tile5/u_lattice_file.gen_entry[1].gen_row[2].value[17]``, limit 600 ps), block skew 87.2 ps (466.7 to 553.9 ps, limit 100 ps) and 492.4 ps through the divider (limit 720 ps) all passed. Each tile's skew is 82.1 ps against 80 ps, tile-pass-6's own tree, with the tile clock pins at 282.8 to 288.0 ps.
* ``make check-flat-timing`` (flat-timing-8): passed at SS (setup +6.5 ps, hold +33.1 ps) and FF (setup +284.2 ps, hold +5.2 ps), in both modes.
* ``make check-stage-timing`` on tile-pass-6: all 39 stages within 60% to 100%, the secant span stage at 93.3%. The eighth pass's record gave 93.6% for this stage on the same tile; its log (build14) reads 93.3%.
* ``make scan-shift`` (scan-shift-9): the tile's 4 chains of 2,099 flops and the top's 8 chains (73 to 10,495 flops) shifted intact.
* ``make gate-workload-top`` (gate-workload-top-10) on the routed netlists: block latency 81 cycles, 8.00 jobs per 16 cycles, 1,033 results checked in 3,271 cycles.
* ``make pictures``: runs/pictures/top_route.png from top-pass-19 (the tile's picture is unchanged).
* ``make handoff`` (handoff-5) on tile-pass-6 and top-pass-19: every view written one corner a session and read back, 19 read-back checks passed. The top's early clock-to-output lies up to 228.1 ps before its late one at SS (``job_ready``), and OpenSTA's read-back of the shift mode found +29.5 ps of hold at SS on the top's ungated registers.
* ``make check-top`` on top-pass-19's placement: every check passed (utilization 52.5%, central channel 5.640 um, SLVT 5.9% of 13,956 cells).

Release runs and CI
-------------------

* ``signoff run signoff/tile.toml --release`` on tile-pass-6 (tile-release-1), with the eighth pass's pending list: SIGNOFF PASS, 28 checks passed, with signoff-tile-9's figures.
* ``signoff run signoff/top.toml --release`` on top-pass-19 (top-release-1), with the pending list of this record: SIGNOFF PASS, 30 checks passed, with signoff-top-8's figures (its record check compared them with runs/signoff.csv).
* ``bash .ci/run`` on a clean clone of 9b6efaa, started with only PATH in its environment and HOME empty (ci-9b6efaa): lock, the function checks of both levels with mutants and coverage, the tile through global placement with its floorplan and constraint checks, the early checks, the model's 40 tests and the four-state simulation passed, and it exited with status 0 after about 13 minutes.

Not run: ``make signoff`` from a clean checkout at one commit, which takes about four and a half hours serially.

Weaknesses found on reading the change
--------------------------------------

These were found by reading the top's clock scripts after top-pass-19 and are left as they are, because any edit of those files changes the tree stage's key and rebuilds the signed-off top from its tree stage.

* The growth of 1.2 from the tree stage's estimate to routed late arrival is a calibration from top-pass-18 alone. It corrects the estimate's result, not the estimate, and a change of floorplan or tree can move it. Clock wire figures for the estimate taken from the routed tree would be the fix at the cause.
* A clock gate's cluster is built by the SRAM clusters' procedure, so each single gate gets a tap, a driver beside the gate and a leaf beside that, where a tap and one buffer beside the gate would do.
* The clock gates are held off the tree in a list of their own beside the held tile and SRAM clock pins, which could carry them too.
* The routed-database stage's fast session read hold -11.28 ps on 86 scan inputs of the hub where sign-off read +5.2 ps at worst (signoff-top-8), and OpenSTA with the flow's extraction read +14.0 ps on the worst of them. The session's hold figure is therefore not a sign-off figure, and its hold swaps act on a pessimistic view.

