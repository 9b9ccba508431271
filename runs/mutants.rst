=====================
Mutants and coverage
=====================

Function-4
----------

A one-line fault in the fill buffer passed every top run: in ``assign other_kept = |match_kept | new_kept;`` (``rtl/top/sado_fill_buffer.sv``, line 218) the second OR turned into an AND. ``other_kept`` keeps the head's waiting flag up in the cycles in which the queue keeps its head, while ``other_loaded`` sets it when a new head loads. ``new_kept`` cannot be true for the head under the fill rules of the interface, since it would need a beat of the head's lattice accepted after the job, so with the fault the flag stays up only while the oldest beat is of the head's lattice and is not written in that cycle. A job then goes to its tile in the cycle after the oldest beat of its lattice is written, or as soon as a beat of another lattice is the oldest, with later beats of its lattice still in the buffer, and it reads their old rows.

A scratch copy of the RTL with the fault, run with a monitor on the fill buffer that is not part of the bench, dispatched four probes of the race trials of ``fill_races`` with beats of their lattice waiting, and three jobs in ``core_reset`` and five in ``reset_minimum`` with the last beat of their lattice waiting. Every result matched. The race probe's result depends on rows 0 to 3 alone (with those rows new it equals the new lattice's result), and at each of its early dispatches the oldest beat was beat 1 or a later one.

The test that was missing
~~~~~~~~~~~~~~~~~~~~~~~~~

Eight wait trials now end the ``fill_races`` run, in phases 47 to 54. Each fills a lattice, queues two jobs on it and refills it while both load, so that the loads hold every beat of the refill, then sends a job in the cycle after the last beat. The refill of trial k starts with beat k mod 4 and its first beat waits k div 4 cycles (0 or 1). The job reaches the head while the refill waits, and the beats are then written one after another. Its ray descends through the new lattice inside the lower micro-triangles of one cell whose three vertices lie in the two rows of the refill's last beat, and in both rows, so it hits the new lattice and reads no other beat. The case generator checks that leaving either row of that beat old, or both, changes the result, for each of the 64 states of the other six rows, and it stops with an assertion error when given the ray of another beat. The bench also checks that ``STALL_FILL`` rises in each wait trial, so that the trials keep a job waiting at the head.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - ``fill_races`` with the wait trials
   * - the fault of line 218
     - fails at all eight probes, a miss where a hit is expected: ``tag 350ac7 result 0000000000350ac7, expected c000f1e001350ac7``
   * - ``stall_fill`` tied low in the dispatcher
     - fails the eight ``STALL_FILL`` checks: ``wait trial 0: STALL_FILL did not count, so the job after the refill never waited at the head``
   * - unchanged
     - passes, and so do the other eight runs; 222 results checked in 6,983 cycles (198 in 5,959 before)

These scratch runs used Verilator builds of the bench outside the sign-off command. Run function-4 then ran ``signoff run signoff/top.toml --only lock,design,bench,mutants,coverage -j 8`` on the RTL and bench of commit 5829879:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - All mutants
     - Control mutants
     - Lines
     - Branches
   * - 30 of 30 (one of them hung, which counts as caught)
     - 20 of 20, 1 other proved equivalent
     - 750 of 750, 100%
     - 312 of 312, 100%

The bench took 76 s, coverage 95 s and mutants 340 s. The sign-off command's draw does not hold the fault of line 218; that fault was run only on the scratch copy.

Left open: the probe reads only the last beat of the refill. When that beat is the oldest and is written at the edge of the cycle in which a faulty flag lets the job go, the job sees it anyway, and only the result's cycle moves. The bench checks result cycles only for the probe jobs of ``workload`` and ``r9``, and ``STALL_FILL`` only for rising, so a fault that lowers the flag in that one cycle alone would pass.

Function-3
----------

Run function-3 ran ``signoff run --only lock,design,bench,coverage`` and ``--only mutants`` at the top on the working tree of commit c5d8023, in which ``job_ready`` and ``fill_ready`` are gated with the core reset synchronizer output. It used two threads and the top bench with the tests below.

Every core reset in the bench now checks that ``job_ready`` and ``fill_ready`` are low a quarter period after ``rst_n`` falls, before the next ``clk`` edge. The ``core_reset`` run ends with 16 more resets in which traversal keeps ``job_valid``, ``fill_valid`` and ``res_credit`` high from the cycle in which ``rst_n`` falls until the ports open. Twelve of them fall in cycles 0 to 11 of a phase, which covers each cycle of its eight fill beats and the writes behind them, and four fall at random points of the traffic with up to 30 jobs in flight. After each one a job and a fill beat are accepted in the first open cycle, no result may carry the tag of a job offered during the reset, and JOBS_ACCEPTED, FILL_BEATS and CREDITS must count only what came from the first open cycle on.

The ``credits`` run now follows ``job_ready`` and ``fill_ready`` cycle by cycle at their limits. A stream of 64 jobs fills the queue against no credits, and single credits then dispatch from the full queue, which gives the rise after a dispatch, the pattern of every second cycle at 63 jobs and the fall after the 64th transfer. For the fill buffer, one job loads lattice 2 while the bench refills that lattice with its own contents, so that the first beat waits for exactly the eight cycles of the load. The expected ``fill_ready`` in each of the 11 cycles after the dispatch follows from the rule of the interface.

Each test was first seen to fail on a scratch copy of the RTL with the fault that it targets. The old bench passed the copy without the reset of ``credit_open_q`` in the ``credits``, ``core_reset`` and ``reset_minimum`` runs.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Fault in the scratch copy
     - First failure
     - Run
   * - ``job_ready`` not gated by the reset
     - ``job_ready 1 fill_ready 0 after rst_n falls, before the next clk edge``
     - ``core_reset``, ``credits``
   * - ``fill_ready`` not gated by the reset
     - ``job_ready 0 fill_ready 1 after rst_n falls, before the next clk edge``
     - ``core_reset``, ``credits``
   * - Queue level without the open cycle
     - ``job_ready high 1 cycles after the transfer that filled the queue``
     - ``credits``
   * - Queue full at 63 jobs
     - ``63 jobs accepted, waiting for 64``
     - ``credits``
   * - Held beats without the open cycle
     - ``fill_ready 1 in cycle 5 after the dispatch, expected 11110101011``
     - ``credits``
   * - ``credit_open_q`` without reset
     - ``STATUS when idle reads 00001400, expected 00001300``
     - ``core_reset``

Bench, coverage and mutants passed. The nine top runs took 3.1 s of simulation together, and mutants took 746 s.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - All mutants
     - Control mutants
     - Lines
     - Branches
   * - 30 of 30
     - 20 of 20, 1 other proved equivalent
     - 750 of 750, 100%
     - 312 of 312, 100%

Gate-level simulation was not run. The bench drops ``rst_n`` at the falling edge of ``clk`` and has no delays, so it shows the gating but not how close to a rising edge ``rst_n`` may fall and still close the ports for that edge. The refill in the ``credits`` run changes no row, but the second fill rule of the interface does not allow it while a job of that lattice is in flight.

Formal-1
--------

Run formal-1 proves that tile mutant 25 of function-2 changes no output under the tile's legal inputs. The bench cannot catch it for that reason, so it stays a survivor of the sign-off command, whose own proof runs without input rules. The proofs ran on the tile RTL of commit 0e90d3c, with the retimed secant span stage, using SymbiYosys with ABC's PDR engine.

The mutant inverts the clock pin of the clock gate of lattice entry 2, row 1. The gated register then loads at the falling edge in the middle of its write cycle instead of at the next rising edge. It loads the same value, because the write data come from registers. The difference can only be seen by a register that samples a read of that entry at the end of the write cycle. The proof covers this in three parts, and each part is a file in ``tests/formal``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Part
     - Statement
     - Result
   * - ``lattice_ports.ys``
     - In the tile, every input of the lattice file comes from a register on ``clk`` with no port or latch between. The read data reach only the six vertex registers of the two read stages, and these load only when the stage's ``in_valid`` is high.
     - holds
   * - ``lattice_reuse.sby``, task ``proof``
     - In the whole tile, no vertex read that a read stage captures meets a write of the same entry in the same cycle. Jobs are assumed at least 16 cycles apart and never 22 apart, counted only between jobs with no reset between them, with ``scan_en`` low. Every entry and row is covered.
     - proved, 89 s
   * - ``lattice_clock.sby``, task ``proof``
     - The lattice file with the mutant's inverted row clock against the original, both driven by the same registers and under the rule of the second part, captures the same vertices in every cycle. Both start from zeros.
     - proved, 25 s
   * - ``lattice_clock.sby``, task ``every_row``
     - As above with the clocks of all 24 rows inverted, which covers the same mutation on any row that a later draw picks.
     - proved, 399 s

Together the parts show that both designs hold the same state at every rising edge, so their outputs are equal in every cycle. The lines below are from the tool's logs::

   lattice_reuse_proof] engine_0: Property proved.  Time =    89.08 sec
   lattice_reuse_proof] DONE (PASS, rc=0)
   lattice_clock_proof] engine_0: Property proved.  Time =    24.63 sec
   lattice_clock_every_row] engine_0: Property proved.  Time =   398.69 sec

Each check was also seen to fail on a bad input. The tasks with ``expect fail`` keep two of these cases in the proofs. Task ``spacing_15`` lets jobs come 15 cycles apart, and the vertex read of secant step 1 in cycle 47 then meets the load of the job three places later into the same entry. Task ``free_reads`` drops the read rule, and the miter then captures the mutant's new row in the cycle that writes it. Without the inverted clock, the same miter passes. A scratch copy of the read stage that loads ``read_d0`` in every cycle failed the port check::

   lattice_reuse_spacing_15] Assert failed in lattice_reuse_check: lattice_reuse_check.v:83.7-83.89
   lattice_clock_free_reads] Assert failed in lattice_clock_miter: lattice_clock_miter.v:98.5-98.50
   ERROR: Assertion failed: selection contains 4 elements instead of the asserted 6: @readers t:$dffe %i

You can repeat the proofs from ``tests/formal`` with ``sby -f -d FOLDER lattice_reuse.sby proof`` and likewise for the other tasks, and the port check from the repository's root with ``yosys -s tests/formal/lattice_ports.ys``. The clock gate cell is modelled from its Liberty function in ``tests/formal/icg_cell.v``.

Not covered: the shift mode, in which ``scan_en`` opens every gate and the functional result is not defined, and a tile that receives jobs closer than the interface allows. The interface states that the tile asserts both job spacing rules in simulation. The RTL asserts only ``single_request`` in the secant unit, which catches a spacing of 22 cycles but not a spacing below 16.

Function-2
----------

Run function-2 ran ``signoff run --only bench,mutants`` and ``--only coverage`` on the working tree of commit 42eceea with the tests below, using two threads at each level. It answers the seven survivors of function-52aeeb6.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Level
     - All mutants
     - Control mutants
     - Lines
     - Branches
   * - tile
     - 29 of 30 (was 26 of 30, 2 others proved equivalent, 1 set aside)
     - 20 of 20 (was 19 of 20, 3 others proved equivalent)
     - 386 of 386, 100%
     - 173 of 173, 100%
   * - top
     - 30 of 30 (was 29 of 30)
     - 20 of 20 (was 19 of 20, 3 others proved equivalent)
     - 707 of 707, 100%
     - 294 of 294, 100%

The draw changes little between the runs, because it comes from each expression's own text. The seven survivors of function-52aeeb6 were drawn again and are answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Survivor
     - Test
     - Result
   * - tile 17, ``stage_divisor`` bit 2 stuck at 1 in the last divider stage
     - Four cases with abs(f0) + abs(f1) = 2^19 and abs(f0) odd, so that q ends in binary 10 with no remainder, and the first secant point just below the diagonal of a cell, so that the last bit of q decides the micro-triangle.
     - caught by ``full_rate`` and ``gaps``
   * - tile 22, a carry bit of the t product sum
     - Six rays on ramp lattices whose second t product lies within 2^16 of the rounding tie, with the rounded t on a step of the result field.
     - caught
   * - tile 23, bit 4 of the v product sum
     - Thirty-six cases, one for u and v at each tie bit, whose first product rounds up from 2^19 + 2^bit onto the diagonal of a cell. The earlier tie cases used a flat lattice off any cell edge, so a wrong rounding of u or v changed no result.
     - caught
   * - tile 100, ``res_out_data`` loaded while ``res_in_valid`` is low
     - The tile bench checks in every cycle that ``res_out_data`` holds while ``res_out_valid`` is low.
     - caught
   * - tile 25, clock of one lattice-row clock gate inverted
     - None. See below.
     - survives
   * - top 26, bit 2 of ``ring_left_q`` inverted in the fill blocking
     - Thirty-two trials in ``fill_races`` with a single load of the raced lattice next to a load of another lattice. The bench moves the bank phase of the raced load on by one from trial to trial, and each of the four first beats meets all eight phases.
     - caught by ``fill_races`` (drawn as mutant 27 this time)
   * - top 97, ``fill_advance`` stuck at 1
     - The same trials put a beat of an unread lattice behind every beat of the refill, so the following beat is never of the raced lattice.
     - caught by ``fill_races``

The earlier race trials load the raced lattice twice, one cycle apart, so a load that stops blocking one cycle early is hidden by the other. The new trials were first checked against scratch copies of the lattice store with the mutation in each of the eight ring slots, and every slot failed ``fill_races``. Of the two rays of the old trials, one misses when row 2 alone is new and the other when row 3 alone is new, so a diagonal ray from vertex (6, 1) to vertex (2, 2) serves the trials whose first beat holds those rows. Each trial's ray hits for either row of its first beat and for both.

Tile 25 is left as a survivor. The inverted clock makes the gated register of lattice entry 2, row 1, capture at the falling edge, half a cycle early. Its data and its enable come from registers, so it captures the same row. The entry is read first in cycle 9 of its job and written last at the end of cycle 8, and the next job that writes it starts in cycle 48 or later, after the last read in cycle 47. No register therefore samples the row in the cycle in which it is written, and no legal input tells the mutant from the design. A tile bench that drives and checks a quarter cycle after the falling edge was also tried on it, and passed.

Coverage
--------

Function-2 first gave 99.7% of lines (705 of 707) and 99.3% of branches (292 of 294) at the top. The report named two places::

   rtl/common/sado_reset_sync.sv:32  sado_reset_sync  cond_then  assign reset_out_n = test_mode ? reset_in_n : stage_q[1];
   rtl/top/sado_event_counter.sv:34  sado_event_counter  if  if (event_q && low_full_q) begin

Both are reachable. The ``registers`` run now lets the credit stall count run across 2^16, and checks that the count rose by exactly the cycles between two reads, and it ends with a core reset in test mode, in which ``s_axi_aclk`` must keep running. Scratch copies of the top with the upper half of the counter never counting, and with the divider stopping in test mode, failed these checks::

   BENCH FAIL cycle 67934: STALL_CREDIT rose by 136 in 65672 cycles across its upper half
   BENCH FAIL cycle 68534: s_axi_aclk changed 1 times in a core reset in test mode

The 65,600 extra cycles take about 3 s of the ``registers`` run, and the nine top runs take about 5 s together. With them the top reaches 100% of lines and branches, and no coverage exclusion is needed at either level. The tile bench took 38 s and the top bench 274 s in the sign-off command, almost all of it compiling, and mutants took 254 s at the tile and 950 s at the top.

Function-52aeeb6
----------------

Run function-52aeeb6 ran ``signoff run --only lock,design,bench,mutants`` on a clean clone of commit 52aeeb6, with four threads for the top and three for the tile. Lock, design, bench and mutants passed at both levels. Mutants took 175 s at the tile and 630 s at the top. Tile mutants 17, 22, 23, 25 and 100 and top mutants 26 and 97 survived.
