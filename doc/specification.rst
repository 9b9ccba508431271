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

A job enters through registers on the port and is written into the job queue in the next cycle. Because the queue sees a transfer only then, it counts every cycle with ``job_ready`` high as a transfer when it sets ``job_ready``, which keeps one entry free for a transfer that it has not yet seen. The queue holds 64 jobs of 192 bits in three ``fakeregfile_64x64`` macros side by side, of which 176 bits are used. Jobs leave the queue in the order in which they were accepted, and only the head can be dispatched.

Lattice store and fill buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top holds 256 lattices in eight ``fakeram_256x64`` banks. Bank r holds row r of every lattice at the lattice's index. A fill beat carries two rows and passes through a port register into a fill buffer of eight rows, which keeps a slot free for an unseen transfer in the same way as the job queue. A row is written into its bank in a cycle in which no lane reads that bank and no running load reads the row's lattice. The second condition costs eight 8-bit compares and keeps a load from seeing part of an old and part of a new lattice. Loads therefore always have priority over fills.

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

Each tile t has its own 64-bit lane. In cycle n, lane t reads bank (n + t) mod 8, where n counts ``clk`` cycles from 0 in the cycle that begins at the third ``clk`` edge after ``rst_n`` rises. At any cycle each bank therefore serves at most one lane, and up to eight loads can run at once without conflict. A load reads the eight rows of the head's lattice in eight consecutive cycles, starting with the bank its lane faces. A barrel rotation of the eight bank outputs puts each row on its lane together with its row number. The first row reaches the tile in the same cycle as the job word. At full rate four loads run at once and leave half of the bank cycles free for fills.

Job bus, lanes and result chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The job bus, the lanes and the result chain pass through the four tiles of a row from west to east, one register in each tile. A tile takes the job whose target is zero and takes lane 0 as its own. It passes every other job on with its target decremented, shifts lanes 1 to 3 down to lanes 0 to 2, and merges its own result into the result chain. A job for column k crosses k tiles on its way in and 3 - k tiles on its way out. This gives every tile the same latency through the block.

Result merge
~~~~~~~~~~~~

The result chains of the two rows are merged and registered on ``res_valid`` and ``res_data`` without a buffer. Because every path from the dispatcher through a tile to the result port has the same number of register stages and at most one job is dispatched a cycle, two results never meet.

Credits
~~~~~~~

Because the result port has no back-pressure, a job is dispatched only against a credit for traversal's result buffer. The credit counter resets to zero. Traversal grants its buffer depth with ``res_credit`` pulses, one credit a cycle, from the first cycle in which the ports are open after the core reset. ``res_credit`` goes straight into a register beside its pin, because its input budget leaves no time for logic in front. The dispatcher keeps the open state of the ports one cycle longer and applies it behind that register, so a pulse counts only in a cycle in which the ports are open and is added at the next edge. A dispatch takes one credit. A return beyond ``CREDIT_DEPTH_MAX`` saturates the counter and sets the sticky ``CREDIT_OVERFLOW`` bit. The depth that traversal must grant is derived under Budgets.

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
     - The port registers hold the job, and the three queue macros are written at the end of the cycle.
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

``rst_n`` resets the core and ``s_axi_aresetn`` resets the AXI domain. Both are active low. The core reset synchronizer asserts asynchronously and releases on ``clk``. It is built from asynchronous-clear flops, and a ``test_mode`` multiplexer passes ``rst_n`` straight from its pin. Behind the synchronizers every reset is synchronous, because ASAP7 has no scan flop with an asynchronous reset. The top's own logic and each tile take the core reset through one more ``clk`` register of their own. ``job_ready`` and ``fill_ready`` are their ready registers gated with the synchronizer output, so they fall within 909 ps of ``rst_n`` through the synchronizer flops' clear arcs, and no transfer is taken while the logic behind the port is in reset. The sign-off command does not time through clear arcs, so ``make check-reset-assertion`` holds that bound from pin to pin at SS and FF on the routed top. The ``res_valid`` register is cleared by the synchronizer output itself and falls at the first ``clk`` edge after ``rst_n`` falls. It has no gate after it, because a gate there would carry the synchronizer's output from the southwest corner to the east edge within the output budget. Datapath registers have no reset.

The core reset stops ``aclk`` and leaves the AXI domain alone. The AXI port then freezes with its state intact and completes a transfer in progress after the core reset ends.

The AXI register reset is synchronous in both directions on ``aclk``. ``s_axi_aresetn`` passes two plain ``aclk`` flops before it reaches the enables and the handshake state, so an enable flop never changes near an ``aclk`` edge. An AXI reset that reached the enables asynchronously in mid-traffic could change an enable flop close to a clock edge and send a metastable value into the dispatcher. The ready and valid outputs of the slave are forced low directly by ``s_axi_aresetn``, which holds them low also before ``aclk`` has ever run. The constraints take no timing from ``s_axi_aresetn`` to these outputs. The pin lowers them without a clock, and ``make check-reset-assertion`` holds that falling edge to 909 ps from pin to pin at SS and FF, because a path delay bound from this port would count the ``s_axi_aclk`` port's clock arrival into the path. When the pin rises the handshake registers are clear and stay clear for two more ``aclk`` cycles, so its rising edge never reaches an output. The assertion ``handshake_clear_at_release`` in the AXI slave checks this in every bench run. Because the enables reset to all enabled, an AXI reset never stalls job traffic.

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

Both outlines were sized again at RTL freeze from the cell areas of the final layouts, and the specification's die-area goals hold them: 15,250 um2 for the tile and 144,400 um2 for the top. The top's height is two tile rows, the central channel and the margins, and its width is twice its height. The largest such die within the goal whose core is a whole number of 0.27 um rows has a height of 268.65 um, so the central channel gets what the rows leave.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Item
     - Size
     - Derivation
   * - Tile
     - 116.64 x 130.68 um
     - The tile's final cells (8,532.6 um2) at 58% need 14,711 um2 of core. A core of 114.48 x 128.52 um (14,713 um2) with 1.08 um margins gives a die of 15,242.5 um2.
   * - Top outline
     - 537.3 x 268.65 um
     - Every standard cell of both levels and the SRAMs (77,031 um2) at 54% need 142,650 um2 of core. The die of 144,345.6 um2 has a core of 535.14 x 267.03 um (142,898 um2), with margins of 1.08 um at the west and east edges and 0.81 um at the south and north edges. Margins of 1.08 um all round would leave 142,609 um2 of core, which is 54.02%.
   * - Central channel
     - 5.67 um
     - The height less two tile rows and the margins. Rows are kept 1.08 um clear of the tiles, and the moves that put the tiles' pins on the top's tracks leave 11 rows (2.97 um) for the clock trunk, its taps and the tiles' reset registers.
   * - Plain channels
     - 3.456 um
     - Each output pin of a tile sits at the height of the input pin that it drives on its east neighbour, so a plain channel holds straight M4 wires. Rows kept 1.08 um clear of the tiles leave 1.296 um, where the tie cells of the unused lane 3 inputs of columns 1 to 3 sit beside their pins. The limit is 12 um.
   * - East strip
     - 4.32 um
     - Row merge, output registers and ``res_`` pins, on 3.24 um of rows.
   * - Hub
     - 53.892 um, full height
     - Two bank columns of 16.72 um, the dispatch lane of 11.812 um between them and 8.64 um up to tile column 0 (see below).

The width adds up as 1.08 + 53.892 + 4 x 116.64 + 3 x 3.456 + 4.32 + 1.08 = 537.3 um, and the height as 0.81 + 2 x 130.68 + 5.67 + 0.81 = 268.65 um. Every cell row is kept 1.08 um clear of the macros. The macro placement moves the tile array 12 nm west and the south row 6 nm north, so that the tiles' pins lie on the top's M4 and M5 tracks. The hub is then 53.88 um wide, the east strip 4.332 um and the central channel 5.64 um. By the specification's definition of utilization, the placed top of run top-grt-13 measures 51.7%, and its global route has no overflow. The routed top of top-pass-21 measures 54.21%, over the budget, because the tree, the hold repair and the top's own tap cells (354 um2 in short rows) add to the placed cells.

Hub
~~~

The hub holds two columns of four lattice banks at its north end and the three queue macros side by side 12 um below them. Because the bank pins are all on one long edge, the west column is mirrored and both columns face the dispatch lane between them, which holds the fill buffer and the barrel rotation. The queue macros face east, toward the dispatcher. The ``job_`` and ``fill_`` pins enter on the west edge below the queue, where no macro stands in front of them, and the AXI slave and the divider sit at the south end next to the clock pin and the ``s_axi_`` pins.

The east bank column stands 8.64 um from tile column 0. The 6.48 um of rows between them carry the clock trunk up the hub's east side and the registers that drive the lanes and the job bus of tiles 0 and 4, whose west pins span the whole height of the die. The wires from the dispatch lane to tile 0 cross the east bank column on M6, which is the only free horizontal layer over a bank.

Soft placement blockages keep global placement out of the central channel and the plain channels. The central channel's rows are left to the clock trunk and the tiles' reset registers, and the plain channels' rows to the tie cells, which the placement stage moves beside their pins before legalization. Note that the legalizer and the repair stages ignore soft blockages, so a repair buffer can still land in a plain channel.

Tile array
~~~~~~~~~~

The tiles form two rows of four. The north row is placed in R0 and the south row in MX, so that both rows face the central channel. A tile's west edge carries its inputs and its east edge its outputs, and each output pin sits at the same height as the input pin it drives on the east neighbour. The plain channels then hold only straight wires, in both rows because MX keeps west and east. A tile routes on M1 to M6 and places its side pins on M4.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Edge
     - Pins
     - Contents, from the channel edge outward
   * - West (M4)
     - 508
     - Job bus (171) from 4.1 um, lanes (272) from 45.4 um, result chain (65) from 111.1 to 126.5 um
   * - East (M4)
     - 440
     - Job bus (171), lanes (204) and result chain (65), each at the height of the input that it drives
   * - Channel edge (M5)
     - 12
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and four scan chains, within 7 um of the edge's middle

The macro placement moves each tile by less than one track (48 nm), so that its M4 pins lie on the top's horizontal tracks and its M5 pins on the vertical ones. Off the tracks, the router finds no access to some of them.

Clock tree
~~~~~~~~~~

``clk`` enters at the southwest corner. A trunk of BUFx12f buffers (SLVT), one every 120 um, runs east along the south edge, north along the east side of the hub to the central channel and east along the channel to the middle of the tile array. There it splits into a binary tree. Two buffers at the middle drive the wires to the middles of the west and east halves of the array, and two buffers there drive the wires to the tile columns, where a tap buffer on the column's centre line drives the clock pins of the column's north and south tile. The wires double back along the channel, so that every tile clock pin is the same number of buffers and the same length of wire away from the clock pin.

The top's own registers take their clock from the same point in the middle of the array. One branch runs back west along the channel to a tap at the hub's east side, and one runs east to a tap in the east strip. Registers that are placed among the tiles hang on a tap on the branch of the column nearest to them. The tree builder makes a tree below each tap. Each clock gate is fed from the end of the hub's branch through a tap of its own and a buffer beside the gate, and drives a tree of its own, whose registers hang in groups of at most four within 10 um on leaf buffers of their own. Hung on the hub's tree instead, lane 1's gate shared a leaf buffer and 55.7 fF of wire with three other gates, and its registers arrived 71.4 ps after lane 0's on average once routed. The two flops of the core reset synchronizer are fed the same way, each from a buffer beside it, because they are port registers and must arrive with the other port registers. On the hub's tree they shared a leaf buffer that hung on a long wire, and arrived 50.0 ps after the port registers' mean at SS, against a limit of 45.5 ps. The SRAMs hang in three clusters (each column of lattice banks, and the job queue) at the end of the hub's branch. Because the tiles and the top's registers share the trunk up to the middle of the array, an error in the estimate of that trunk moves every sink alike.

Every branch is then delayed to one balance point with a chain of BUFx4f buffers (SLVT) at its tap. The balance point is the arrival at the tile clock pins plus the midpoint of the tile's own insertion, which the tree stage reads from the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the tile's slow Liberty view. That view must come from a session with the slow corner alone, because with several corners loaded a view takes the wrong corner's figures.

The tile's insertion counts at its share of the top's estimate. Routed, the top's branches arrive 1.2 times as late (late arrival over the tree stage's midway estimate) at the tile clock pins and at the top's registers alike, while the tile's insertion comes from its own view and does not grow. In top-pass-18 the tile clock pins went from 245.2 ps to 293.6 ps and the hub from 454.7 ps to 546.7 ps, and the tiles' flops lay 206.7 ps after their pins, against 209.5 ps in the view. Balanced to the full insertion, the top's registers came 46.4 ps after the tiles' flops. The tree stage therefore adds the tile's insertion divided by 1.2 (``CLOCK_ROUTED_GROWTH``). Each SRAM clock pin (25 fF) has a BUFx12f leaf of its own, because a BUFx4f there took 67 ps routed and put lattice bank 7's clock at 614.5 ps.

The divider stays beside its logic at the hub's southwest corner and is clocked from a tap on the output of the trunk buffer ``clock_trunk_2`` (``CLOCK_DIVIDER_TAP``), about 240 um along the trunk. From the tap the clock runs about 221 um back to the divider through a repeater halfway and a leaf buffer beside the divider, which keep its slew within the limit. A delay chain at the tap makes the mean arrival at the ``aclk`` flops meet the balance point. Because the path to the divider crosses trunk wire as the paths to the ``clk`` registers do, ``aclk`` keeps its place against ``clk`` from SS to FF, where a chain of delay cells alone would not. ``s_axi_aclk`` is driven from a buffer next to its port, delayed to the mean arrival at the ``aclk`` flops, because the AXI budgets count from that port.

Insertion
^^^^^^^^^

Insertion is the late arrival at SS with the 5% OCV derate, from the clock pin to every flop and SRAM clock pin, the tiles' flops included. It must stay at or below 600 ps, and at or below 720 ps at the ``aclk`` flops.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Part
     - Budget
     - Derivation
   * - Trunk, clock pin to the farthest tile clock pin
     - 280 ps
     - About 610 um of wire, 425 um to the middle of the array and 180 um on to a column tap, through seven buffers. The tree stage's estimate is 263.3 ps (clock-2).
   * - The tile's own tree
     - 280 ps
     - tile-pass-5's slow view gives 180.2 to 267.6 ps from the tile's clock pin, and the flat check on top-pass-6 measured 188.9 to 270.9 ps.
   * - Margin
     - 40 ps
     - Routing, and the difference between the tree stage's estimate and extraction, which was 10 to 17 ps at the tile clock pins of top-pass-6.
   * - Total
     - 600 ps
     -

With tile-pass-10 the balance point lies at 244.9 + 225.7 / 1.2 = 433.0 ps as the tree stage counts it (midway between early and late). Routed and timed flat at SS (top-pass-21, clock-check-14), the tile clock pins see 281.9 to 293.5 ps, the latest flop or SRAM 574.8 ps and the ``aclk`` flops at most 496.7 ps.

The tree stage estimates clock wires at 22 ohm and 0.09 fF per um, the values that extraction gave the routed trunk of top-pass-6 (21 to 24 ohm and 0.07 to 0.10 fF per um, pins included). Every net that the clock scripts create is marked as a clock net, because the estimate takes the signal wire's figures (32 ohm and 0.173 fF per um) for any other net. top-pass-6's trunk nets were estimated so, which put its tile clock pins at 416 to 424 ps after the tree stage, where extraction after routing gave 301 to 369 ps.

Skew
^^^^

Skew is the spread of the late arrival at SS. It must stay at or below 100 ps across the block and at or below 80 ps among the flops of one tile. The divider's own flop is not a sink of ``clk`` in this count, as in the sign-off command's, because its clock pin is the root of ``aclk`` and runs ahead of the ``clk`` registers by the divider's clock-to-output and the ``aclk`` tree (about 190 ps at SS).

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Part
     - Budget
     - Derivation
   * - Tile clock pins
     - 10 ps
     - Equal branches of the binary trunk. top-pass-21 has 11.6 ps routed (clock-check-14), over this budget; top-pass-20 had 7.8 ps. The block's skew stays within its limit (below).
   * - Inside a tile
     - 80 ps
     - The tile's own limit. tile-pass-6 as routed had 82.1 ps in the flat check on top-pass-19; with the routed clock ECO below, tile-pass-8 had 68.9 ps on top-pass-20 (clock-check-13), and tile-pass-10, routed at 99.3 ps, has 79.4 to 79.5 ps on top-pass-21 (clock-check-14).
   * - Top registers and SRAMs
     - 20 ps
     - Each group's mean within 20 ps of the balance point, which lies in the middle of the tiles' window.

The tiles' flops then span at most 90 ps, and the top's registers lie inside that window, so the block stays within 100 ps. top-pass-21 gives 91.0 ps routed (483.8 to 574.8 ps, clock-check-14).

The tile's tree is built by the tree builder on placement estimates: a BUFx16f root, BUFx4 to BUFx12 below it, leaf clusters of 20 registers within 40 um, and levels balanced across the clock gates. Routed, three of the lattice rows' gated trees come late. All 24 row trees of the lattice file overlap in one area about 25 um by 45 um, and the root nets of three of them (one BUFx16f to eight BUFx12 across the row) detour on M4 to 121 to 192 um of wire, against about 80 um for the others, so that their root stage takes 67 to 75 ps at SS in place of 32 to 35 ps. The tile's ECO stage on the routed database therefore measures every register's clock arrival on the routed extraction at SS and slows each clock gate whose registers come earlier than the latest register less 70 ps, by slower flavours of the gate and then of its root buffer (SLVT to LVT to RVT). A flavour has the cell's layout but for the implant, so the routing stands. The 10 ps left of the 80 ps cover the top's clock slew at the tile pin and the flat check's own reading. A later gate makes the paths into its registers shorter in hold: on tile-pass-8 the swaps took the tile's hold at FF from +11.2 to +7.0 ps. The same stage's fast sessions therefore slow down the hold paths that come within 8 ps at FF (the tree's hold margin) by slower flavours of their cells. Most of those paths are a scan input wired straight to the output of another register, so in the functional session the launching register may change flavour too (LVT to RVT), while every path through the cell and into the register keeps 200 ps of setup at FF. Sessions in both corners and modes then check setup and hold on the swapped database.

Port registers
^^^^^^^^^^^^^^

The port budgets count from the mean clock arrival at the top's own registers, and the sign-off command requires every register on a port path to lie within 5% of the period (45.5 ps) of that mean at SS, TT and FF. A balance made at SS alone is not enough. In top-pass-6 the east strip's branch (trunk buffers in SLVT) ran 81 ps ahead of the hub's gated branches (long chains of small LVT buffers) at FF, because the two kinds of delay scale differently between corners.

Every branch of the top is therefore built from the same SLVT cells: BUFx12f on the trunk and the branches, BUFx16f at the taps, the tree builder's buffers from BUFx4f, BUFx8 and BUFx12f, and the ICGx2 clock gate in place of the synthesized ICGx1 (RVT). The groups share everything up to the middle of the array. The tree stage prints each group's mean at SS and FF and warns when a group lies more than 20 ps from the mean of all of them. With clock-2 the registers on port paths lie within 11.0 ps of the mean at SS, 7.5 ps at TT and 9.4 ps at FF (estimates).

Clock slew
^^^^^^^^^^

The clock slew at every register and SRAM clock pin must stay at or below 60 ps at TT. The tree builder clusters sinks only on nets of more than 200, so a lane's 67 registers, spread over up to 70 x 110 um next to the banks, hung about ten to a leaf. That gave 186 ps of slew after routing in top-pass-6. Every register below a clock gate therefore hangs on a leaf buffer of at most four registers within 10 um. The tree builder's clusters on the free trees can also take in a stray register (``lane_valid[0]`` hung 69 um from its leaf), so a free register with more than 40 ps at SS gets a copy of its leaf buffer beside it, fed from the same net, which keeps its depth. The worst estimate at TT is then 36.8 ps (clock-2, at a job queue clock pin).

Power
~~~~~

The top routes signals on M1 to M7, and M8 and M9 carry its power grid. The static drop limit of 2% per rail is shared out between the levels, because their drops add. The tile gets 0.5%, since its straps are short and it is fed from directly above. The top gets 1.5%, since its grid carries the current of all eight tiles and of the SRAMs to the feed points.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Layers
     - Straps
     - Purpose
   * - M1, M2
     - Rails on every cell row
     - The top's own cells
   * - M5, M6
     - 0.12 um (M5) and 0.288 um (M6) every 5.4 um
     - From the rails up to M7
   * - M7
     - 0.544 um every 10.8 um
     - Joins the tiles' M6 straps, which are the tiles' supply pins
   * - M8, M9
     - 1.6 um every 5.4 um, 1.1 um apart
     - Spreads the current to the feed points. The supply pins are on M9.
   * - SRAM straps
     - M5 every 1.08 um, M6 every 2.16 um, M7 every 2.7 um
     - From each SRAM's M4 supply pins up to M8

An SRAM's supply pins run east-west across the whole macro, so every M5 strap over it crosses every pin of its rail. The core grid alone crossed an 8.36 um queue macro with one or two M5 straps and at most one M7 strap of each rail. M6 runs every 2.16 um over every SRAM, because the wires from the dispatch lane to tile 0 cross the east bank column on M6, the only free horizontal layer over a bank, and because a denser M6 over the queue macros leaves the detailed router too little room for the signals above them. The queue macros draw less than half a bank's power, which that pitch carries within the drop limit. The hub's SRAMs draw about three times the tiles' current per area, so M8 and M9 are as dense as the 1.0 um spacing of wide metal on those layers allows.

The top is fed from bumps 50 um apart on each rail, the VDD and VSS arrays offset by 25 um in both directions, each with a 16 um pad. The arrays start with VDD half a pad inside the southwest corner, so that each rail has a column of bumps over the hub. A pad feeds the grid at three points 6 um apart on each M9 strap of its rail that it covers. The script ``scripts/feed_points.tcl`` writes these points into the top's sign-off configuration from a floorplan database, and you must run it again whenever the outline or the M9 straps change:

.. code-block:: sh

   FEED_ODB=build/top/2_floorplan.odb FEED_CONFIG=signoff/top.toml openroad -exit scripts/feed_points.tcl

The sign-off command takes each SRAM's power from its Liberty view and adds the specification's figure to it, which gave 4.6 mW per bank and 6.7 mW per queue macro in signoff-top-1. Its drop is therefore higher than the specification's case of 1.5 mW per bank and 0.6 mW per queue macro.

On the placed database of run top-grt-13, with the feed points above and the instance powers of signoff-top-1, OpenROAD's static analysis gives the drops below. That database had M6 every 1.08 um over the queue macros and otherwise the grid in the table above. They are estimates, because the layout is not routed and the SRAMs' power is only what their Liberty views and the specification state.

.. list-table::
   :header-rows: 1
   :widths: 46 24 15 15

   * - Grid
     - SRAM power
     - VDD
     - VSS
   * - Previous grid: M8 and M9 every 10.8 um, only the core straps over the SRAMs
     - Sign-off's
     - 3.69%
     - 3.09%
   * - The grid in the table above
     - Sign-off's
     - 1.13%
     - 1.05%
   * - The grid in the table above
     - The specification's
     - 0.99%
     - 0.85%

The largest drop lies in the dispatch lane between the bank columns, and on VSS also at the queue macro ``u_queue_high``.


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
     - 58% in the tile, as cells over core. 54% at the top, as every standard cell of the block, tiles included, plus the SRAMs, over the top's core. Tap cells count as cells at both levels, as in the sign-off command's placement figures, and filler and decap cells do not. The sign-off command's figure at the top counts each tile's bounding box, so a project script measures both levels, at placement (``make check-tile``, ``make check-top``) and on the routed databases (``make check-utilization``).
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
     - 8 jobs per 16 cycles at full rate, and at least 7 per 16 on the workload, which fills a lattice every eight jobs. The workload figure is measured with a job offered in every cycle, each lattice's four beats offered ahead of its eight jobs, and at least the credit depth of section Credit loop.

Credit loop
~~~~~~~~~~~

A credit leaves the counter when a job is dispatched and comes back when traversal has taken the job's result and pulsed ``res_credit``. The loop is this round trip, from the dispatch through the tile, the result port and traversal's return path, to the cycle in which the returned credit can be used again. It takes the L + 7 cycles from the dispatch to ``res_valid`` (section Block latency), r cycles from ``res_valid`` to traversal's ``res_credit`` pulse and two more until the credit can be used, so it is 79 + r cycles. To keep the dispatcher from waiting, the credits in flight must cover the loop at the job rate, which needs a depth of at least ceil(loop x rate). For a loop of up to 96 cycles, which allows r up to 17, this is ceil(96 x 8 / 16) = 48 at full rate and ceil(96 x 7 / 16) = 42 at the workload floor. A longer return path needs the depth recomputed in the same way. The workload run grants 64 credits.


Relation to the parallel-prefix references
------------------------------------------

The first-crossing pick is a prefix computation over the sample signs. With x_s = neg_{s-1} XOR neg_s for s = 1 to 15, the prefix OR y_s = x_1 OR ... OR x_s marks every sample after the first sign change, and the first crossing is the one s with x_s = 1 and y_{s-1} = 0 (with y_0 = 0). The tile computes the prefix with a tree of depth four, as in *Parallel Prefix*, section 3.1, which fits the pick's budget of two cycles.

The wide adders are parallel-prefix carry trees. The carry of each bit position is the prefix of the kill, propagate and generate codes below it, as in *Parallel Prefix*, section 3.6, and as the carry-lookahead example in *A Segmented Parallel-Prefix VLSI Circuit with Small Delays for Small Segments*, section 1.

Values that bypass stages are delay-matched. *Parallel Prefix*, section 3.2, adds buffering to the channels that bypass the tree so that a pipelined tree can hold several computations at once. In the tile the tag, the start and step and the bracket bypass the evaluator and the resample unit in the same way. Their context entries or pipeline registers delay them by the stages they skip, and each value meets its own job's data. The top does the same with the job bus, the lanes and the result chain, where a job for column k crosses k tiles in and 3 - k tiles out.

The references' self-timed, data-dependent latency does not apply. Both reduce the average latency by finishing early when the inputs allow it (*Parallel Prefix*, sections 3.3 and 3.4, and *A Segmented Parallel-Prefix VLSI Circuit with Small Delays for Small Segments*, section 5). Traversal's scoreboard fixes the latency of every job, and the clocked design takes the worst case every time.
