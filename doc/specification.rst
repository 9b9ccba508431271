=============================
Sado-RTI design specification
=============================

Sado-RTI is the displaced micro-triangle intersection unit of one ray-tracing core. Traversal sends it one job for each ray and base triangle. The block marches the ray through the triangle's height shell in 16 samples, finds the first pair of samples between which the ray crosses the displaced surface, refines the crossing with two secant steps and returns a 64-bit result. Eight identical tiles (``sado_tile``) do the arithmetic. The top (``sado_top``) holds the lattice store, the job queue and the dispatch, rotation and result logic. Both levels are hardened on ASAP7 for a core clock of 909 ps (1.1 GHz) at the slow corner.

The ports, word layouts and registers are given in the Sado-RTI interface document. This document gives the function, the arithmetic, the pipelines, the clocks and resets, the floorplan and the budgets.


Function
--------

A job describes a ray in the frame of one base triangle. Two coordinates (u, v) are barycentric, with the base triangle at u >= 0, v >= 0, u + v <= 1. The third coordinate h is the height normalized to the triangle's height shell. Traversal clips the ray to the shell and sends its start position and its step per sample, together with a tag and a lattice index.

A lattice describes the displaced surface of one base triangle. Each edge is divided into eight segments, which gives 45 vertices and 64 micro-triangles. Each vertex carries an 11-bit displacement code. The surface height at a point is interpolated linearly inside the micro-triangle that contains it.

For every job the tile evaluates the signed distance f = h - H between the ray and the surface at 16 samples. The first pair of samples whose signs differ brackets the crossing. Two secant steps narrow the bracket, and the point found by the second step is returned as the hit. A job without such a pair returns a miss.


Number formats
--------------

Coordinates, steps and heights are signed 24-bit two's-complement numbers with 20 fraction bits. The constant ONE stands for 2^20, the value 1.0. A displacement code d is an unsigned 11-bit integer that stands for the height d / 2048, which is d * 2^9 in the coordinate format.

Vertex (i, j), with i + j <= 8, lies at (u, v) = (i / 8, j / 8). Its vertex number is n(i, j) = 9j - j(j - 1)/2 + i. Vertices are thus counted along u first, row by row in j. The code of vertex n occupies bits [11n +: 11] of the 512-bit lattice word, and bits 495 to 511 are unused. Lattice row r (0 to 7) is bits [64r +: 64] of the lattice word.

The results use three further formats. The crossing parameter t is unsigned with 4 integer and 13 fraction bits and counts in samples. The refined height is unsigned with 16 fraction bits. The micro-triangle index is a 6-bit unsigned integer.


Arithmetic
----------

The arithmetic is fixed point and bit-exact. Products round to nearest even and quotients truncate. The Python reference model implements the steps below, and the RTL must match it bit for bit.

The following notation is used:

* wrap24(x) reduces x to a signed 24-bit two's-complement number.
* rne(x, k) is x / 2^k rounded to the nearest integer, with ties to the even integer. The argument x is an exact signed integer.
* Division is floor division of non-negative integers. Shifts of non-negative integers are floor divisions by powers of two.

Samples
~~~~~~~

1. For s = 0 to 15 and for each coordinate c in u, v, h, sample s lies at p_s = wrap24(start + s * step). Accumulation with p_{s+1} = wrap24(p_s + step) gives the same values. The parameter of sample s is t_s = s * ONE.

Surface at a point
~~~~~~~~~~~~~~~~~~

Steps 2 to 5 evaluate the surface at a position (u, v, h). They are used for every sample and for both secant steps.

2. Clamp the position into the base triangle with uc = min(max(u, 0), ONE - 1), then vc = min(max(v, 0), ONE - 1 - uc). The clamped point only selects the surface. The position itself, h included, is never clamped.
3. Locate the micro-triangle. Take i = uc >> 17 and a = uc & (2^17 - 1), and j = vc >> 17 and b = vc & (2^17 - 1). The point is in the upper micro-triangle of its cell when a + b >= 2^17.

   * In the lower micro-triangle, d0 = d(i, j), dA = d(i + 1, j), alpha = a, dB = d(i, j + 1), beta = b.
   * In the upper micro-triangle, d0 = d(i + 1, j + 1), dA = d(i, j + 1), alpha = 2^17 - a, dB = d(i + 1, j), beta = 2^17 - b.

   The micro-triangle index is m = j(16 - j) + 2i + upper, from 0 to 63. Because uc + vc <= ONE - 1, the cell always has i + j <= 7, and an upper micro-triangle occurs only with i + j <= 6. Every vertex that is read therefore exists.
4. Interpolate the surface height as S = alpha * (dA - d0) + beta * (dB - d0) (exact) and H = d0 * 2^9 + rne(S, 8). The result H lies in [0, 2^20).
5. Compare with f = h - H (exact), a 25-bit signed number. The sample is negative when f < 0. A value f = 0 is not negative.

First crossing
~~~~~~~~~~~~~~

6. The crossing is the smallest s from 1 to 15 for which neg_{s-1} differs from neg_s. When no such s exists, the job is a miss.
7. The bracket has end 0 at sample s - 1 and end 1 at sample s. Each end holds its unclamped position (u, v, h), its parameter t and its f.

Secant steps
~~~~~~~~~~~~

8. Each secant step computes the fraction q = floor(abs(f0) * 2^20 / (abs(f0) + abs(f1))). The divisor is at least 1 because the signs of f0 and f1 differ. The fraction has 21 bits and lies in [0, 2^20]. It equals 2^20 when f1 = 0, which is why the quotient keeps one integer bit.
9. The new point is, for each coordinate c in u, v, h, c_new = wrap24(c0 + rne(q * wrap24(c1 - c0), 20)), and t_new = t0 + rne(q * (t1 - t0), 20). The tile evaluates the surface at the new point by steps 2 to 5, which gives f_new and m_new.
10. After the first step the bracket is narrowed. If neg(f_new) equals neg(f0), end 0 takes the new point, otherwise end 1 takes it.
11. The second step repeats steps 8 and 9 on the narrowed bracket. Its new point is the result, and no narrowing follows it.

Result
~~~~~~

12. The result fields take the values below. Their bit positions are in the interface document, section Result word.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Field
     - Hit
     - Miss
   * - tag
     - the job's tag
     - the job's tag
   * - hit
     - 1
     - 0
   * - t
     - t_new of the second step, shifted right by 7
     - 0
   * - m
     - m_new of the second step's resample
     - 0
   * - height
     - min(max(h_new, 0), ONE - 1) of the second step, shifted right by 4
     - 0

The height field holds the ray's height at the refined point, clamped into the shell, and not the surface height H.


Tile pipeline
-------------

The tile is one pipeline with a fixed schedule. It takes a job at most every 16 cycles and holds up to five jobs at once. Cycle 0 of a job is the cycle in which the tile samples the job on its job bus. The eight rows of the job's lattice arrive on the tile's own lane in cycles 0 to 7. The cycles in the table are those in which a stage's logic works, and its result is registered at the end of its last cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Cycles
     - Contents
   * - Load
     - 1 to 8
     - Writes each row into the job's lattice entry in the cycle after it arrives.
   * - March
     - 6 + s for sample s
     - Computes the 16 positions by accumulating the step.
   * - Evaluator
     - 7 + s to 13 + s for sample s
     - Clamps and locates in 2 cycles, then reads three vertices on ports 0 to 2, interpolates and compares in 5.
   * - Crossing pick
     - 29 to 30
     - Finds the first sign change and selects the bracket.
   * - Secant step 1
     - 31 to 52
     - Adds the magnitudes (1 cycle), divides (10), computes four products and the new point (3), clamps and locates (2), reads on ports 3 to 5 in cycle 47, interpolates and compares (5) and narrows (1).
   * - Secant step 2
     - 53 to 68
     - Repeats step 1 on the narrowed bracket up to the locate. It reads no vertices, because the result needs the micro-triangle index but not the surface height.
   * - Result
     - 69
     - Formats the result and puts it on the result chain.

The tile latency is L = 70 cycles from cycle 0 to the cycle in which res_out_valid is high, the same for every job.

Secant spacing
~~~~~~~~~~~~~~

Both secant steps use one resample unit, which holds the divider, the products and read ports 3 to 5. The unit is fully pipelined and takes one request a cycle. Step 2 enters it ``SECANT_SPACING`` = 22 cycles after step 1. This is the smallest spacing in which the sum of magnitudes, a 21-bit divide, the products, the locate, the register-file read, the interpolation and the compare each fit their stages at 909 ps. A spacing of 15 cycles, as first planned, leaves the divider too few stages.

Step 2 of job j enters the unit in cycle a_j + 53, where a_j is the job's arrival. Step 1 of the next job enters in cycle a_{j+1} + 31. The two meet only when a_{j+1} - a_j = 22. Because jobs arrive at least 16 cycles apart, any later job arrives at least 32 cycles after job j and cannot meet it. The dispatcher therefore never gives a tile a job exactly 22 cycles after the tile's previous job, and the resample unit never sees two requests in one cycle. The tile asserts this in simulation.

Lattice and context entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lattice register file has six read ports. Ports 0 to 2 serve the march evaluator and ports 3 to 5 serve the resample unit. Job n of a tile uses lattice entry n mod N. Job n + N overwrites that entry from its own cycle 0, which comes at least 16N cycles after job n's cycle 0. The entry is therefore safe when job n's last read, in cycle Y, satisfies Y < 16N, which gives N = ceil((Y + 1) / 16). The last read is the vertex read of secant step 1 in cycle 47, so the file holds three entries.

Every field of the job context follows the same rule with its own last use, or is carried down the pipeline from its last entry read. A field that is written in cycle 1 rather than cycle 0 gains one cycle. The start and step are written in cycle 1 and last read in cycle 33. Job n + 2 writes them in cycle 33 at the earliest, and the write takes effect at the end of that cycle, so they take two entries. The tag, written in cycle 1 and last used by the result stage in cycle 69, takes five entries. Values that bypass stages in this way are delay-matched (see Relation to the parallel-prefix references).

Evaluators
~~~~~~~~~~

The parameter ``EVALUATORS`` gives the number of sample evaluators in a tile. One is built, and this document specifies only that case. A tile with two would take a job every 8 cycles. With 22-cycle secant steps, step 2 of a job could then meet step 1 of either of the next two jobs. Two evaluators would then also need a second resample unit or a wider dispatcher rule.


Top
---

Job queue
~~~~~~~~~

A job enters through a skid register and is written into the job queue. The queue holds 64 jobs of 192 bits in three ``fakeregfile_64x64`` macros side by side, of which 176 bits are used. Jobs leave the queue in the order in which they were accepted, and only the head can be dispatched.

Lattice store and fill buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top holds 256 lattices in eight ``fakeram_256x64`` banks. Bank r holds row r of every lattice at the lattice's index. A fill beat carries two rows and goes into a fill buffer of eight rows. A row is written into its bank in a cycle in which no lane reads that bank and no running load reads the row's lattice. The second condition costs eight 8-bit compares and keeps a load from seeing part of an old and part of a new lattice. Loads therefore always have priority over fills.

Dispatcher
~~~~~~~~~~

The dispatcher takes the queue head in a cycle in which all of the following hold:

* the block is enabled (``CONTROL.ENABLE``),
* a result credit is held,
* some enabled tile is free, which means that at least 16 cycles have passed since its last job and not exactly 22,
* no row of the head's lattice waits in the fill buffer.

It picks the next free enabled tile in round-robin order after the tile it chose last, takes one credit and sends the job down that tile's row of the array with the tile's column as the target. It dispatches at most one job a cycle.

Lattice rotation
~~~~~~~~~~~~~~~~

Each tile t has its own 64-bit lane. In cycle n, lane t reads bank (n + t) mod 8. At any cycle each bank therefore serves at most one lane, and up to eight loads can run at once without conflict. A load reads the eight rows of the head's lattice in eight consecutive cycles, starting with the bank its lane faces. A barrel rotation of the eight bank outputs puts each row on its lane together with its row number. The first row reaches the tile in the same cycle as the job word. At full rate four loads run at once and leave half of the bank cycles free for fills.

Job bus, lanes and result chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The job bus, the lanes and the result chain pass through the four tiles of a row from west to east, one register in each tile. A tile takes the job whose target is zero and takes lane 0 as its own. It passes every other job on with its target decremented, shifts lanes 1 to 3 down to lanes 0 to 2, and merges its own result into the result chain. A job for column k crosses k tiles on its way in and 3 - k tiles on its way out. This gives every tile the same latency through the block.

Result merge
~~~~~~~~~~~~

The result chains of the two rows are merged and registered on ``res_valid`` and ``res_data`` without a buffer. Because every path from the dispatcher through a tile to the result port has the same number of register stages and at most one job is dispatched a cycle, two results never meet.

Credits
~~~~~~~

Because the result port has no back-pressure, a job is dispatched only against a credit for traversal's result buffer. The credit counter resets to zero. Traversal grants its buffer depth with ``res_credit`` pulses, one credit a cycle, from the first cycle in which the ports are open after the core reset. A dispatch takes one credit. A return beyond ``CREDIT_DEPTH_MAX`` saturates the counter and sets the sticky ``CREDIT_OVERFLOW`` bit. The depth that traversal must grant is derived under Budgets.

Block latency
~~~~~~~~~~~~~

The block latency B runs from the job handshake to the cycle in which ``res_valid`` is high, for a job that meets no contention (empty queue, credit held, a free tile and no waiting fill). It is B = L + 11 = 81 cycles, one fixed number. The top's share of 11 cycles is 7 before the tile's cycle 0 and 4 after it. The table follows a job transferred in cycle 0 to the tile in column k.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Step
   * - 0
     - Job transfer.
   * - 1
     - The skid register holds the job, and the three queue macros are written at the end of the cycle.
   * - 2
     - The high queue macro, which holds the lattice index, is read.
   * - 3
     - The macro's output holds the entry.
   * - 4
     - The head register holds the job, and the dispatcher decides. This is the earliest dispatch.
   * - 5
     - The load enters its ring slot and presents the first bank address.
   * - 6
     - The bank delivers the first row, and the barrel rotation puts it on the lane. The low and middle queue macros deliver the rest of the job word.
   * - 7
     - Job bus and lane registers. This is cycle 0 of a tile in column 0.
   * - 7 + k
     - Cycle 0 of the tile in column k.
   * - 7 + k + L
     - The tile's result is on its ``res_out``.
   * - 10 + L
     - The result is on the east column's ``res_out``, after 3 - k further hops.
   * - 11 + L
     - The merge register puts the result on ``res_valid``.

A job dispatched in cycle d therefore has its result on ``res_valid`` in cycle d + L + 7. The top holds the tile latency as ``TILE_LATENCY``, which must equal the tile's L and sets only TILE_BUSY.


Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk`` is the core clock of 909 ps. ``aclk`` is a divide-by-two of ``clk`` made inside the top. The divider flop drives a buffer cell behind the wrapper ``sado_clock_buffer`` (instance ``u_aclk_buffer``), on whose output the constraints define ``aclk``, and ``s_axi_aclk`` is that buffer's output forwarded to an output port. The AXI4-Lite slave runs on ``aclk`` and every AXI port is timed against ``s_axi_aclk``. The paths between ``clk`` and ``aclk`` need no synchronizer, because ``aclk`` is a divided copy of ``clk``. The event counters count in the ``clk`` domain and are read through these synchronous paths. The ``clk`` register that samples a read value changes only at the ``clk`` edges at which ``aclk`` falls, so the transfer into the ``aclk`` domain is the same in RTL and in a netlist. It takes that phase from a second ``clk`` register that toggles exactly as the divider does, so the clock itself never drives logic.

The divider is a plain flop that toggles while the signal ``divider_run`` is high. ``divider_run`` is ``rst_n`` sampled by two plain ``clk`` flops and follows the reset synchronously in both directions. When the core reset starts, ``aclk`` finishes its high phase and stops low. An asynchronous clear of the divider would instead cut an ``aclk`` pulse short and could corrupt an AXI transfer in progress. In ``test_mode`` the divider always runs.

Resets
~~~~~~

``rst_n`` resets the core and ``s_axi_aresetn`` resets the AXI domain. Both are active low. The core reset synchronizer asserts asynchronously and releases on ``clk``. It is built from asynchronous-clear flops, and a ``test_mode`` multiplexer passes ``rst_n`` straight from its pin. Behind the synchronizers every reset is synchronous, because ASAP7 has no scan flop with an asynchronous reset. The top's own logic and each tile take the core reset through one more ``clk`` register of their own. The gates on ``job_ready`` and ``fill_ready`` take the synchronizer output itself, so these outputs fall as soon as ``rst_n`` falls. The ``res_valid`` register is cleared by the synchronizer output itself and falls at the first ``clk`` edge after ``rst_n`` falls. It has no gate after it, because a gate there would carry the synchronizer's output from the southwest corner to the east edge within the output budget. Datapath registers have no reset.

The core reset stops ``aclk`` and leaves the AXI domain alone. The AXI port then freezes with its state intact and completes a transfer in progress after the core reset ends.

The AXI register reset is synchronous in both directions on ``aclk``. ``s_axi_aresetn`` passes two plain ``aclk`` flops before it reaches the enables and the handshake state, so an enable flop never changes near an ``aclk`` edge. An AXI reset that reached the enables asynchronously in mid-traffic could change an enable flop close to a clock edge and send a metastable value into the dispatcher. The ready and valid outputs of the slave are forced low directly by ``s_axi_aresetn``, which holds them low also before ``aclk`` has ever run. The constraints take no timing from ``s_axi_aresetn`` to these outputs. The pin lowers them without a clock, and when it rises the handshake registers are clear and stay clear for two more ``aclk`` cycles, so its rising edge never reaches an output. The assertion ``handshake_clear_at_release`` in the AXI slave checks this in every bench run. Because the enables reset to all enabled, an AXI reset never stalls job traffic.

What each reset clears, and its minimum length, are in the interface document, section Resets.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is a scan flop except the divider, the two ``divider_run`` flops and the flops of the reset synchronizers. The synchronizers stay out of the chains so that chain data never acts as a reset during shift. Registers that load rarely are clocked through ``sado_clock_gate``, an ICG cell with its test enable on ``scan_en``. In the tile these are the lattice entries and the per-job banks (job contexts, tags, sample distances and brackets). In the top they are the four fill buffer slots and the eight lane data registers. Every other flop is a plain enable flop.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, ``clk`` runs at 10 ns and ``aclk`` at 20 ns, and the tester holds both resets deasserted. Each level has its own chains and its own scan ports, four chains in a tile and eight at the top.

The top's RTL joins the tiles' chains to its own scan ports. Chain k, for k from 0 to 6, runs from ``scan_in[k]`` through the four chains of tile k in series. Tile 7 adds one chain each to chains 2, 3, 5 and 6, which keeps the longest chain short. The flow then stitches the top's own ``clk`` registers in front of ``scan_out[k]`` on chains 0 to 6, balancing their lengths. Chain 7 holds the ``aclk`` registers alone, because they shift at half the rate of the ``clk`` registers.


Floorplan and clocking
----------------------

The outline is a 2:1 rectangle with its long side east-west. The clock pin sits at the southwest corner, jobs and fills enter on the west edge, results leave on the east edge and AXI4-Lite sits on the south edge next to the clock pin.

Sizes
~~~~~

The sizes follow from the first synthesis, the macros and the utilization limits. The first cut of the plan assumed 26,000 cells of 0.17 um2 in a tile. The first synthesis gave 50,748 cells and 6,732 um2, so the tile and the top were sized again from that figure. The run records hold the measured cell areas behind these sizes, and the outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Item
     - Size
     - Derivation
   * - Tile
     - 116.64 x 130.68 um
     - 6,732 um2 of synthesized cells and about 710 um2 of scan flops fill 50.6% of the 114.48 x 128.52 um core, which leaves room for placement repair and the clock tree below the 58% limit.
   * - Hub
     - 54.216 um, full height
     - Two bank columns of 16.72 um and a dispatch column between them, with halos of about 3 um.
   * - Plain channels
     - 6.048 um
     - Three channels between four tile columns. The limit is 12 um.
   * - Central channel
     - 14.04 um
     - The least width that gives each row its clock taps and carries the trunk and power straps.
   * - East strip
     - 14.04 um
     - Row merge, output registers and ``res_`` pins.
   * - Top outline
     - 555.12 x 277.56 um
     - 2:1, from the hub, four tile columns, three plain channels and the east strip, and two tile rows, the central channel and 1.08 um margins.

The width adds up as 54.216 + 4 x 116.64 + 3 x 6.048 + 14.04 = 553.0 um, and the height as 2 x 130.68 + 14.04 = 275.4 um, with 1.08 um margins on each side. By the specification's definition of utilization (every standard cell of the block, tiles included, plus the SRAMs, over the top's core) the top measured 45.9% at placement in run trial-top-2, below its limit of 54%, because the tiles' own cores are only about half full.

Hub
~~~

The hub holds the ``job_`` and ``fill_`` pins, two columns of four lattice banks at its north end and the three queue macros side by side below them. Because the bank pins are all on one long edge, the west column is mirrored and both columns face the dispatch column between them. The dispatch column holds the fill buffer, the dispatcher and the barrel rotation, and the AXI slave and the divider sit at its south end next to the clock pin. The top's own logic fills the free area of the hub at about two thirds.

Tile array
~~~~~~~~~~

The tiles form two rows of four. The north row is placed in R0 and the south row in MX, so that both rows face the central channel. A tile's west edge carries its inputs and its east edge its outputs, and each output pin sits at the same height as the input pin it drives on the east neighbour. The plain channels then hold only straight wires, in both rows because MX keeps west and east. A tile routes on M1 to M6 and places its side pins on the horizontal layers M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Edge
     - M4
     - M6
     - Total
   * - West
     - 272 (lanes)
     - 243 (job bus, result chain, scan, ``rst_n``, ``test_mode``, ``scan_en``)
     - 515
   * - East
     - 204 (lanes)
     - 240 (job bus, result chain, scan)
     - 444

The side pins alternate between M4 and M6 and are spread evenly along the 130.68 um edge, 4 um clear of each corner. The clock pin sits at the middle of the edge that faces the central channel.

Clock tree
~~~~~~~~~~

``clk`` enters at the southwest corner. The top's tree runs north to the central channel and east along it, and taps from the channel reach each tile's clock pin. The divider sits at the south end of the hub, close to the pin, so that ``aclk`` stays within its own insertion limit. Insertion must stay at or below 600 ps to any flop or SRAM and at or below 720 ps through the divider. Skew must stay at or below 100 ps across the block and 80 ps inside a tile. To meet both, the top balances the tile clock pins, with each tile's own insertion counted, to within 20 ps of one another. The port registers must also sit near the mean arrival, as the sign-off command requires, because the port budgets count from the mean clock arrival.

Power
~~~~~

The top routes signals on M1 to M7, and M8 and M9 carry its power grid. The grid connects down to the tiles' M6 straps, which are also the tiles' supply pins. The top is fed at M9 points on a bump pitch of about 50 um, not over every strap. The static drop limit of 2% per rail is shared out between the levels, because their drops add. The tile gets the smaller share, since its straps are short and it is fed from directly above. The top gets the larger share, since its grid carries the current of all eight tiles and of the macros (1.5 mW per bank and 0.6 mW per queue macro) over spans of up to 50 um to the feed points.


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Budget
   * - Cells
     - 26,000 per tile and 15,000 in the top's own logic, as estimates. The limits are twice these.
   * - Utilization
     - 58% in the tile, as cells over core. 54% at the top, as every standard cell of the block, tiles included, plus the SRAMs, over the top's core. The sign-off command's figure at the top counts each tile's bounding box, so a project script measures both.
   * - Timing
     - 909 ps at SS (0.63 V, 100 C) with 5% OCV, 27 ps setup and 8 ps hold uncertainty, and hold also at FF. ``aclk`` runs at 1818 ps.
   * - Ports
     - 364 ps input delay on ``job_``, ``fill_`` and the other core inputs, 409 ps output delay on ``res_`` and the other core outputs, and 909 ps each way on ``s_axi_`` against ``s_axi_aclk``. The tile's port budgets follow from the top's register-to-register paths through the hub and the neighbouring tiles.
   * - IR drop
     - 0.5% in the tile and 1.5% at the top.
   * - Vt
     - SLVT on at most 35% of the cells at each level.
   * - Latency
     - Tile latency L at most 88 cycles and block latency B at most 108 cycles, each one fixed number for every job.
   * - Throughput
     - 8 jobs per 16 cycles at full rate, and at least 7 per 16 on the workload, which fills a lattice every eight jobs.

Credit loop
~~~~~~~~~~~

A credit leaves the counter when a job is dispatched and comes back when traversal has taken the job's result and pulsed ``res_credit``. The loop is this round trip, from the dispatch through the tile, the result port and traversal's return path, to the cycle in which the returned credit can be used again. It takes the L + 7 cycles from the dispatch to ``res_valid`` (section Block latency), r cycles from ``res_valid`` to traversal's ``res_credit`` pulse and two more until the credit can be used, so it is 79 + r cycles. To keep the dispatcher from waiting, the credits in flight must cover the loop at the job rate, which needs a depth of at least ceil(loop x rate). For a loop of up to 96 cycles, which allows r up to 17, this is ceil(96 x 8 / 16) = 48 at full rate and ceil(96 x 7 / 16) = 42 at the workload floor. A longer return path needs the depth recomputed in the same way. The workload run grants 64 credits.


Relation to the parallel-prefix references
------------------------------------------

The first-crossing pick is a prefix computation over the sample signs. With x_s = neg_{s-1} XOR neg_s for s = 1 to 15, the prefix OR y_s = x_1 OR ... OR x_s marks every sample after the first sign change, and the first crossing is the one s with x_s = 1 and y_{s-1} = 0 (with y_0 = 0). The tile computes the prefix with a tree of depth four, as in *Parallel Prefix*, section 3.1, which fits the pick's budget of two cycles.

The wide adders are parallel-prefix carry trees. The carry of each bit position is the prefix of the kill, propagate and generate codes below it, as in *Parallel Prefix*, section 3.6, and as the carry-lookahead example in *A Segmented Parallel-Prefix VLSI Circuit with Small Delays for Small Segments*, section 1.

Values that bypass stages are delay-matched. *Parallel Prefix*, section 3.2, adds buffering to the channels that bypass the tree so that a pipelined tree can hold several computations at once. In the tile the tag, the start and step and the bracket bypass the evaluator and the resample unit in the same way. Their context entries or pipeline registers delay them by the stages they skip, and each value meets its own job's data. The top does the same with the job bus, the lanes and the result chain, where a job for column k crosses k tiles in and 3 - k tiles out.

The references' self-timed, data-dependent latency does not apply. Both reduce the average latency by finishing early when the inputs allow it (*Parallel Prefix*, sections 3.3 and 3.4, and *A Segmented Parallel-Prefix VLSI Circuit with Small Delays for Small Segments*, section 5). Traversal's scoreboard fixes the latency of every job, and the clocked design takes the worst case every time.
