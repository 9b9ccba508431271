=============================
Sado-RTI integration notes
=============================

Sado-RTI is delivered as one hardened block, ``sado_top``, which contains eight hardened tiles (``sado_tile``). You connect it to traversal on the west edge, to hit processing on the east edge and to the register bus on the south edge. These notes cover what the chip needs beyond the port lists in the Sado-RTI interface document.

Unless a figure names another run, the figures below come from the routed databases of tile-pass-10 and top-pass-21 (built from the commit that the README names for them), from their sign-off runs signoff-tile-11 and signoff-top-11, and from handoff-7, the run of ``make handoff`` on those databases. release-build-3, one ``make signoff`` on a clean checkout of c1cb5be, rebuilt the same databases byte for byte and reproduced the sign-off, own-check and read-back figures, and handoff-8 wrote the views again from them. Both levels end their sign-off runs in SIGNOFF PASS. The items under Open items apply to every view. tile-pass-8 is tile-pass-6's routed tile with the clock ECO of the tile's routed-database stage, which changed the flavour of eight clock gates and no wiring.


Hand-off views
--------------

``make handoff`` writes the views of both levels from the routed databases (``BUILD/tile/6_final.odb`` and ``BUILD/top/6_final.odb``) into ``BUILD/handoff/tile`` and ``BUILD/handoff/top``, and then reads each view back. It builds both levels first with ``make tile-views`` and ``make top-gds``, which do nothing when the levels are up to date. With ``HANDOFF_BUILD=0`` it takes the databases as they stand in the build folder. The target fails when a view cannot be written or read back.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File (``sado_tile`` or ``sado_top``)
     - Contents
   * - ``NAME.gds``
     - Layout. The top's layout contains the tile's.
   * - ``NAME.lef``
     - Abstract with pins, supply pins and obstructions.
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - Timing view at SS, TT and FF, written in a session of its own for each corner, with each registered output at its early clock-to-output. The project's top flow and sign-off read the tile's. ``VDD`` and ``VSS`` appear as inputs without arcs, which a netlist without supply ports leaves open.
   * - ``NAME_slow_late.lib``, ``NAME_typical_late.lib``, ``NAME_fast_late.lib``
     - The same views with the late clock-to-output.
   * - ``NAME.v``
     - Routed netlist without physical cells (taps, fillers and decaps), for timing and simulation.
   * - ``NAME_physical.v``
     - Routed netlist with every cell, for LVS and power.
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - Extracted parasitics of the level's own nets. The kit has one set of extraction rules, so the three files have the same values. The top's file stops at the tiles' pins. Read the tile's file into each tile instance (``read_spef -path u_tileN``), and see Timing across the tile's edge for the nets between them.
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - Constraints of the functional and the scan shift mode. They stand alone and name the register whose clock arrival the port budgets count from.
   * - ``SHA256SUMS``
     - Checksums of the files above.

The read-back checks are these:

* Each GDS has one top cell, which spans its abstract's outline. The top's layout places eight tiles, and the tile cell has a layout.
* The routed top's DEF is read onto the tile's delivered abstract, and the placed tiles are linked to the tile's slow timing view. The abstract's pins must equal those of each tile timing view, plain and late. The top's abstract has the routed top's pins and outline.
* For each level, corner and mode, the netlist is linked to the cells and to the level's own timing view, whose pins must equal the netlist's ports. The parasitics must cover every net with a load, and the constraints are read and timed. The late views are linked in the same way. Any warning from these sessions fails the target.

In handoff-9 every read-back check passed.


Pins
----

The top's outline is 537.3 um by 268.65 um, and the tile's is 116.64 um by 130.68 um. The top routes signals on M1 to M7. M8 and M9 carry only its supply grid.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 40 12 18 30

   * - Pins
     - Edge
     - Layer
     - Position (um from the southwest corner)
   * - ``clk``
     - south
     - M5
     - x = 3.0
   * - ``job_valid``, ``job_ready``, ``job_data``
     - west
     - M4, M6
     - y = 11.3 to 49.4
   * - ``fill_valid``, ``fill_ready``, ``fill_data``, ``fill_addr``
     - west
     - M4
     - y = 22.8 to 49.5
   * - ``res_valid``, ``res_data``, ``res_credit``
     - east
     - M6
     - y = 125.9 to 142.6
   * - ``s_axi_*``, ``rst_n``
     - south
     - M5, M7
     - x = 6.1 to 49.9
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - M7
     - x = 34.8 to 39.1
   * - ``VDD``, ``VSS``
     - over the core
     - M9
     - straps, see Power

Inside the top, each tile takes its job and lattice row inputs on its west edge (M4) and passes them on at the same height on its east edge. Its clock, reset, scan and test pins are on the south edge (M5), with ``clk`` at x = 58.3 um.


Clocks
------

``clk`` enters at the clock pin in the southwest corner, where the GPU's clock spine ends. The block's own tree starts at that pin, and its insertion counts from there. The block's insertion limits are in the specification, section Clock tree.

.. list-table:: Clock arrival at the registers, from the clock pin
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk`` at the top's registers, mean
     - 481.4 ps
     - 396.0 ps
     - 352.1 ps
   * - ``aclk`` at the top's registers, mean
     - 463.0 ps
     - 360.0 ps
     - 304.5 ps
   * - ``clk`` at a tile's registers from the tile's pin, mean
     - 224.6 ps
     - 172.2 ps
     - 145.0 ps

The top's means are from signoff-top-11 and the tile's from signoff-tile-11. The tile's timing views give the spread of its tree as a clock tree path on ``clk``, from 183.5 ps to 267.9 ps for a rising edge at SS and from 118.9 ps to 202.5 ps at FF (the early arrival for the first figure, the late one for the second). Timed flat with the tiles' own trees at SS (clock-check-14), the latest arrival at any flop or SRAM is 574.8 ps, the block's skew 91.0 ps and each tile's own spread 79.4 to 79.5 ps, all within the specification's limits (the last by 0.5 ps).

The block divides ``clk`` by two to make ``aclk`` for the AXI4-Lite slave and forwards it on ``s_axi_aclk``, on the south edge at x = 44.7 um. Run the AXI side of the register bus on ``s_axi_aclk`` itself and not on a divider of your own, because the AXI ports are timed against that output. In the delivered constraints ``s_axi_aclk`` is a generated clock on the port, and the AXI port budgets of the specification count against it. The divider stops ``s_axi_aclk`` low during the core reset and restarts it when the core reset ends. Your AXI bridge must tolerate a clock that stops and restarts without glitches.

The block needs no synchronizer on any port. The job, fill and result ports are synchronous to ``clk``, and the AXI ports to ``s_axi_aclk``.


Timing across the tile's edge
-----------------------------

A timing view gives each registered output one clock-to-output table. The view writer fills it from the late arrival, and a tool that reads one view then takes the same table for hold. The early arrival is sooner, because the cells' early pin capacitances are smaller and because an output can be reached from several registers. Each level is therefore delivered with two views a corner. The plain view holds the early arrival and the ``_late`` view the late one, and every other table is the same in both. Read the late view for setup and the plain one for hold (``read_liberty -max`` and ``-min`` in OpenSTA). A tool that reads one view reads setup too early by the difference. In handoff-5 this is up to 18.3 ps at SS on the tile (``job_out_data[98]``) and 228.1 ps on the top (``job_ready``, 169.5 ps at TT).

The top's sign-off reads the tile's plain views, so its hold on paths out of the tiles agrees with flat timing of both levels. Its setup on those paths reads up to 18.3 ps early. Flat timing of both levels reads the tile's netlist and parasitics instead of its views, and it meets setup at SS by 19.7 ps, on a path inside the tiles (flat-timing-10).

When you time the levels flat, a net that crosses a tile's edge has its inner part in the tile's parasitics and its outer part in the top's. OpenSTA attaches neither part to the joined net, so such a net is timed with its pin loads alone. Read the joined nets as well, which ``make boundary-parasitics`` writes from the two files into ``BUILD/checks/boundary.spef``. The project's flat check reads them. In flat-timing-10 its worst hold is +18.3 ps at SS, on a scan input inside a tile, and +3.9 ps at FF, on a scan input of the top's lattice store (``u_lattice_store.read_phase_q[13]``), the figure that signoff-top-11 reads as its worst hold.


Constraints
-----------

The delivered constraints are the project's constraints for each mode, with the port budgets' reference written out. Every mode has 27 ps of setup and 8 ps of hold uncertainty and derates of 5% early and late on cells and nets. The SRAM macros get 10%, because their only Liberty view is the typical one.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``func``
     - ``shift``
   * - ``clk``
     - 909 ps
     - 10 ns
   * - ``aclk``, ``s_axi_aclk``
     - ``clk`` divided by 2, forwarded on ``s_axi_aclk``
     - the same
   * - Held pins
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - Job, fill and result ports, scan ports
     - inputs 364 ps, outputs 409 ps, against ``clk``
     - 4000 ps each way
   * - AXI4-Lite ports
     - 909 ps each way, against ``s_axi_aclk``
     - 4000 ps each way
   * - Exceptions
     - no setup on the scan ports, no timing from ``s_axi_aresetn`` to the handshake outputs (the project's reset assertion check holds the falling edge to 909 ps)
     - none

The core port budgets count from the clock arrival of one register of the top, the one nearest the mean arrival at both SS and FF. The delivered file names that register (``-reference_pin``), so at the chip level the budgets move with the block's tree. Every input is driven by ``BUFx4_ASAP7_75t_R``, and every output has a load of 4 fF.

The tile's constraints have the core clock with the same uncertainty and derates, hold ``scan_en`` as the top's do, and budget 364 ps each way on every port in the functional mode. Their reference register is a tile register, so within the top they serve only to time the tile on its own.

In the shift mode every clock gate has its test enable held at 1, and OpenSTA then passes no rising edge through the gate, which leaves the gated registers untimed. The read-back of handoff-7 therefore timed only the top's ungated registers in the shift mode and found +22.3 ps of hold at SS. Sign-off times every register and finds +16.1 ps (signoff-top-11). To time shift in OpenSTA, hold the gates' ``SE`` pins at 0 in your session, as the project's flat check does. The gate then passes the clock by the same arc.


Power
-----

The top's supply pins ``VDD`` and ``VSS`` are its M9 straps, which run north to south, 1.6 um wide, with each rail every 5.4 um. Feed them from bumps about 50 um apart on each rail, with the ``VDD`` and ``VSS`` bumps interleaved and each bump landing on the M9 straps of its rail below it. The top's sign-off analysis used such feed points, three along each strap under each 16 um pad. Each tile's supply pins are its M6 straps, which run east to west, 0.288 um wide, on a 2.7 um pitch per rail, and the top joins them from its M7 straps.

The static drop limit of 2% per rail is shared between the levels, since their drops add: 0.5% in the tile and 1.5% at the top. The tile drops 0.138% on ``VDD`` and 0.168% on ``VSS`` (signoff-tile-11). The top drops 1.30% on ``VDD``, at the clock buffer ``clock_leaf_queue_5``, and 1.38% on ``VSS``, at the clock buffer ``clock_leaf_queue_4`` in the hub (signoff-top-11). Both levels are within their shares. These figures rest on the SRAM models' typical currents and are estimates.


Reset sequencing
----------------

The block has two resets, ``rst_n`` for the core and ``s_axi_aresetn`` for the AXI domain. Their minimum lengths and what each clears are in the interface, section Resets. Each reset forces its ready outputs low within 909 ps of its falling edge, from pin to pin at SS and FF. The path from ``rst_n`` runs through the reset synchronizer's clear arcs, which a timer follows only when asked (in OpenSTA, set ``sta_preset_clear_arcs_enabled`` to 1 before linking), and the delivered constraints take no timing from ``s_axi_aresetn`` to the handshake outputs, so budget your reset tree with that figure. Follow these rules in the chip:

* At power-up, assert both resets and release ``s_axi_aresetn`` no earlier than the interface requires after ``rst_n``. Neither reset clears the other domain, and CONTROL has no other reset.
* Reset traversal's job and result state together with ``rst_n``. The core reset discards every queued and in-flight job and every credit, so a traversal that keeps running would wait for results that never come.
* Reset the AXI master together with ``s_axi_aresetn``. No transfer in progress gets a response, although a write whose address and data have both been transferred still takes effect.
* An AXI reset on its own is safe in mid-traffic. It returns the enables to all enabled and leaves job traffic, credits and counters alone.

After a core reset, traversal grants its result credits with ``res_credit`` pulses, starting in the first cycle in which ``job_ready`` is high. Pulses before that cycle are lost, and a traversal that granted them early would run short of credits for good. Grant at least the depth derived in the specification, section Credit loop, and never more than ``CREDIT_DEPTH_MAX``. If STATUS or ERROR shows ``CREDIT_OVERFLOW``, traversal has returned more credits than it granted.


Lattice fills
-------------

The lattice banks are not reset, so you must fill every lattice before its first job after power-up. A core reset can also leave a lattice partly written. Refill every lattice that had a beat accepted in the 36 cycles before ``rst_n`` fell. Under the fill rules the last row of a beat accepted in cycle f is written at the edge of cycle f + 35 at the latest (interface, section Fills).

The fill rules are in the interface, section Fills. Traversal can keep them with a count of jobs in flight for each lattice index. It raises the count when a job is sent and lowers it when the job's result arrives, and it refills a lattice only while its count is zero. The block itself checks neither rule.


Test
----

The top has eight scan chains on ``scan_in`` and ``scan_out``, and each tile has four of its own, of 2,099 flops each. Chain k, for k from 0 to 6, runs through the four chains of tile k, and tile 7's chains are added to chains 2, 3, 5 and 6. The top's own ``clk`` registers are stitched in front of ``scan_out`` on chains 0, 1 and 4, and chain 7 carries the 73 ``aclk`` registers alone. The chain order of every chain comes with the hand-off netlist (``scan_chains.tsv`` of the top's build).

.. list-table:: Chain lengths (top-pass-21)
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Tile chains
     - Flops
   * - 0
     - 4
     - 9,200
   * - 1, 4
     - 4
     - 9,199
   * - 2, 3, 5, 6
     - 5
     - 10,495
   * - 7
     - none
     - 73

For shift, set ``test_mode`` and ``scan_en`` to 1, run ``clk`` at 10 ns and hold both resets deasserted. ``test_mode`` keeps the divider running, so the chains on ``aclk`` shift at 20 ns. The divider, its two run flops and the reset synchronizers are not scan flops. Every clock gate takes ``scan_en`` as its test enable and opens during shift. ASAP7's scan flop has only an inverted output, so data inverts at every flop along a chain. In functional use tie ``test_mode`` and ``scan_en`` low.


Reports
-------

Two reports come with the views. Both are written into ``BUILD/handoff`` and both fail their target when a result misses its limit.

``make stage-timing-report`` writes ``stage_timing.rpt``. It lists every march, pick and secant stage of the tile with the start, end, arrival and slack of its worst path and the share of the 909 ps period that the path uses. A stage is found by the names of the registers that end it, with the stage lists of the project's stage timing check, and its worst path is the worst setup path from any register into one of them. The share is the period less the slack, so it includes setup time, uncertainty and clock skew, and each stage must use between 60% and 100%. Banks that hold a value for several cycles are judged against the upper bound only. The figures rest on the routed tile's netlist and its extracted parasitics, the slow corner's cells, the functional constraints and the built clock tree. They are not sign-off figures. In the project's stage timing check on tile-pass-10, all 39 stages are inside their bounds, and the slowest, the secant multiply stage, uses 97.8%.

``make fanout-report`` writes ``register_fanout.rpt``. It lists every register output of the routed tile with its load count, counted through buffers and inverters. No output may drive more than 24 loads. The cloning step at placement copied every register with more than 23 loads and gave each copy a compact group of the loads. The report names each cloned register with its copies, the load count before cloning and the setup slack through each copy at placement and after routing, and it quotes the step's own record from the placement log. The equivalence of the cloned netlist comes from two checks of the tile's sign-off run, which compare the final netlist with the RTL (``rtl``) and with the synthesized netlist (``equiv``). The report takes them only when that run read the same database, by its checksum. On tile-pass-10 (tile-pass-6's placement) the cloning step copied 276 registers into 986 copies, and the project's fanout check finds at most 24 loads, with no output of the 8,396 over the limit. In signoff-tile-11 the ``equiv`` check proved every register and output equal. The ``rtl`` check proved 8,461 of 8,465 registers, and the last four compare points (carry bits of the interpolation sums) rest on 64 random runs of 20,000 cycles. Both compare with ``scan_en`` at 0 and leave the scan outputs out.


Open items
----------

One item of the specification is open. On the routed databases, every cell of the block with the tap cells of both levels and the SRAMs fills 54.21% of the top's core, against 54% (53.65% without the tap cells), and the project's pending list names it. The tile's routed cells fill 57.94% of its core with the tap cells, within 58%. The margins are thin in three places: the skew inside a tile (79.5 ps against 80 ps, clock-check-14), hold at FF (+3.9 ps at the top, +4.9 ps in the tile) and the top's setup (+26.2 ps). At FF the same check reads 80.9 ps inside each tile and 92.0 ps across the block. The specification takes skew at SS, so the tile's figure at FF is not judged, but it is 0.9 ps over the SS limit.

The ECO on the routed top database only swaps cell flavours, and its repair that inserts cells stays off. The tile's routed-database stage swaps flavours only as well: clock gates and root buffers for its skew, and cells on hold paths (in tile-pass-10, 390 registers).
