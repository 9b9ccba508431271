======================
Sado-RTI design review
======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below comes with the case that fails. Cases A to C were found later by reading the plan against the requirements, and each changed the architecture. Bench runs are ``+test=NAME`` runs of ``tb/sado_top_tb.sv`` unless the tile bench ``tb/sado_tile_tb.sv`` is named.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 31 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With secant steps of 16 cycles, step 2 of one job enters the resample unit in the same cycle as step 1 of the next job for some arrival gap.
     - high
     - The plan shortened each step to 15 cycles. Case C replaced this with 22-cycle steps and a dispatcher rule.
     - Tile bench ``full_rate`` and ``gaps``, top ``gaps``, and the assertion ``single_request`` in the secant unit.
   * - R2
     - With four context entries, job n leaves with the tag of job n + 4, which overwrites its entry before the result stage.
     - high
     - Every context field is sized by its last use, at ceil((last use + 1) / 16) entries, or carried down the pipeline.
     - Tile bench ``full_rate`` with distinct tags, each result checked against the model.
   * - R3
     - The top's utilization gave about 14% by one definition and about 77% by the sign-off command's, in a 440 x 220 um outline.
     - high
     - Utilization counts every standard cell of the block and the SRAMs over the top's core. The outline is 537.3 x 268.65 um (specification, section Sizes), and the placed top of top-pass-21 fills 52.5% of its core by that definition.
     - The floorplan check of ``make check-top`` on the placed top.
   * - R4
     - A fill row of a lattice is written into a bank while a lane loads that lattice, so the tile gets rows from two versions. A fill can also overtake a queued job.
     - high
     - A fill row waits while any running load reads its lattice. A job sees its lattice as of its dispatch, and the interface sets the fill and refill rules.
     - ``fill_races`` (its race, single-load and wait trials) and ``workload``.
   * - R5
     - Credit pulses sent while the core reset still holds the counter are lost, and a depth under 48 cannot sustain full rate.
     - high
     - Credits count from the first cycle after the core reset. The required depth is derived from the credit loop, and returns beyond ``CREDIT_DEPTH_MAX`` set a sticky error.
     - ``credits`` and ``workload``.
   * - R6
     - The core reset stops ``aclk`` before the AXI slave is reset, so a write accepted before the reset never gets its response. The AXI outputs are unknown after power-up until ``aclk`` runs.
     - high
     - The core reset leaves the AXI domain alone, which freezes and resumes. ``s_axi_aresetn`` forces the slave's ready and valid outputs low directly.
     - ``core_reset``, ``axi_reset`` and ``reset_minimum``, and the four-state simulation (``make four-state``).
   * - R7
     - In shift mode chain data on the core reset synchronizer clears the divider, so the ``aclk`` chains get fewer clocks than the tester counts.
     - high
     - The synchronizers are out of the chains and pass the reset pin in ``test_mode``. The divider runs in ``test_mode``.
     - The scan shift simulation (``make scan-shift``), with long runs of zeros. It shifts the tile's four chains on the routed tile netlist, and the top's eight chains, the ``aclk`` chain among them, on the routed top netlist, in which every tile stands in as a model of its chain lengths. Every chain of tile-pass-10 and top-pass-21 shifts intact.
   * - R8
     - Two evaluators need more read ports, collide in the resample unit and leave fills too few bank cycles.
     - medium
     - One evaluator is built. Two would also need a second resample unit with the 22-cycle steps.
     - The cell count of the first synthesis, in the trial netlist run record.
   * - R9
     - A bracket whose far end has f = 0 gives q = 1, which a fraction-only quotient wraps to 0.
     - medium
     - The quotient keeps one integer bit.
     - ``r9``.
   * - R10
     - With 600 ps of insertion at the result registers, the output budget seemed not to cover insertion, clock-to-output and the path.
     - none
     - No change. The port budgets count from the mean clock arrival at the top's registers, so insertion cancels.
     - The early sdc check at the top passes, and the routed top passes the sign-off command's clocks and timing checks.
   * - A
     - An asynchronous clear of the divider cut an ``aclk`` pulse short when ``rst_n`` fell.
     - high
     - The divider stops synchronously. It runs while ``rst_n``, sampled by two ``clk`` flops, is high, and it stops low after a full high phase.
     - The top bench fails any high phase of ``s_axi_aclk`` shorter than a ``clk`` period, in every run. ``core_reset`` and ``reset_minimum`` drop ``rst_n`` inside a high phase. With an asynchronous clear of the divider in a scratch copy, ``core_reset``, ``reset_minimum`` and ``registers`` failed with a 0.455 ns high phase.
   * - B
     - An AXI reset released in mid-traffic could leave an enable flop metastable as it enters the dispatcher.
     - high
     - The AXI register reset is synchronous in both directions on ``aclk``.
     - ``axi_reset`` and ``registers``.
   * - C
     - A secant step of 15 cycles did not fit the divide and the resample into the stage budgets at 909 ps.
     - high
     - The steps are 22 cycles apart, and the dispatcher never gives a tile a job exactly 22 cycles after its previous one.
     - Tile bench ``full_rate`` and ``gaps``, top ``gaps``, and the stage slack table in the trial netlist run record.

Top floorplan at RTL freeze
---------------------------

The top floorplan was drawn again to meet the outline goal of 144,400 um2 (537.3 x 268.65 um). A reviewer who had no part in it read only the requirements and the floorplan sections of the specification, with the floorplan settings, and reported the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 31 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The skew inside a tile is over its limit: 180.2 to 267.6 ps in tile-pass-5's slow view (87.4 ps) and 82.0 ps in the flat check, against 80 ps.
     - high
     - The tile's tree is built for its budget: each clock gate moves to its registers and takes an SLVT gate sized for its load, under an SLVT root buffer and a BUFx4 to BUFx12 tree with balanced levels. Routed, tile-pass-6's registers arrive from 175.0 to 253.2 ps (78.2 ps), and sign-off measures 76.6 ps of clock skew, within 80 ps with little margin; its leaf wires, not its gates, now set the spread. The flat check then read 82.1 ps, since some lattice rows' root nets detour when routed, and a stage on the routed tile now slows the clock gates whose registers come early by slower flavours, which keep the routing (runs/tenth-pass.rst). tile-pass-10, routed at 99.3 ps, reads 79.4 to 79.5 ps in the flat check on top-pass-21, within 80 ps by 0.5 ps.
     - signoff-tile-11 (clocks); the own clock check (``make check-clock-tree``): clock-check-14 on top-pass-21 with tile-pass-10.
   * - F2
     - The sign-off command counts each tile's outline as used area, which gives 91.5% at the top against the 54% limit.
     - none
     - No change. The command records its utilization figure at the top (85.9% in signoff-top-1) with no bar. The specification's definition counts every standard cell of both levels and the SRAMs over the top's core, and the floorplan check holds it to 54%.
     - The floorplan check of ``make check-top``.
   * - F3
     - The balance of the tile clock pins rests on an estimate: top-pass-6's trunk was estimated at 416 to 424 ps and extracted at 301 to 369 ps, so routing added 60 ps of spread.
     - medium
     - The trunk is drawn as a binary tree along the central channel with the same number of buffers and the same wire length to every tile pin (specification, Clock tree), so that an error in the estimate moves every pin alike.
     - The own clock check on the routed top.
   * - F4
     - The plain channels' cell rows repeat at 1.296 um modulo the 5.4 um pitch of the M5 straps, so at most one of the three channels in a tile row lies under straps of both rails.
     - none
     - No change. On the floorplan database of the top the rows of each of the three plain channels lie under M5 straps of both VDD and VSS.
     - A query of the rows and M5 straps of the floorplan database; LVS and the IR check of the sign-off run.
   * - F5
     - The moves that put the tiles' pins on the top's tracks cut the central channel's rows from 13 to 11 (2.97 um).
     - low
     - The specification now gives 11 rows. The clock trunk, its taps and the tiles' reset registers fit in them.
     - The floorplan database (11 rows between 132.84 and 135.81 um).
   * - F6
     - The result chain inputs of the tiles in column 0 (65 a tile) have no driver in the plan.
     - low
     - They are tied in the RTL, and the placement stage moves their tie cells beside the pins with those of the unused lane inputs (538 tie cells).
     - The placement stage's log and the floorplan check.
