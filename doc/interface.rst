==================
Sado-RTI interface
==================

Sado-RTI has two levels. The top, ``sado_top``, faces traversal, hit processing and the register bus. The tile, ``sado_tile``, is placed eight times inside it, as ``u_tile0`` to ``u_tile3`` in the north row from west to east and ``u_tile4`` to ``u_tile7`` in the south row. Tile t sits in row t / 4 and column t mod 4. This document gives everything that you see at the ports and registers of both levels. The function and the arithmetic are in the Sado-RTI design specification.

The job, fill, result and scan ports are synchronous to the rising edge of ``clk``, and the AXI4-Lite ports to the rising edge of ``s_axi_aclk``. Cycle n of a clock runs from one rising edge to the next, and the edge that ends it is the edge of cycle n. A valid/ready transfer takes place on a rising edge at which valid and ready are both high, and a transfer in cycle n is sampled by the edge of cycle n. Once you raise a valid you must hold it and its data unchanged until the transfer.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 20 8 7 13 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 909 ps.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low.
   * - ``job_valid``
     - in
     - 1
     - ``clk``
     - A job is offered.
   * - ``job_ready``
     - out
     - 1
     - ``clk``
     - The top can accept a job.
   * - ``job_data``
     - in
     - 176
     - ``clk``
     - Job word.
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - A fill beat is offered.
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - The top can accept a fill beat.
   * - ``fill_data``
     - in
     - 128
     - ``clk``
     - Two lattice rows.
   * - ``fill_addr``
     - in
     - 10
     - ``clk``
     - Lattice index and beat number.
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A result is on ``res_data``. Valid-only, one result a cycle at most.
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - Result word.
   * - ``res_credit``
     - in
     - 1
     - ``clk``
     - Returns one result credit in every cycle in which it is high.
   * - ``s_axi_aclk``
     - out
     - 1
     -
     - AXI clock, ``clk`` divided by two and forwarded.
   * - ``s_axi_aresetn``
     - in
     - 1
     - asynchronous
     - AXI reset, active low.
   * - ``s_axi_awaddr``
     - in
     - 8
     - ``s_axi_aclk``
     - Write address.
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``s_axi_aclk``
     - Write address valid.
   * - ``s_axi_awready``
     - out
     - 1
     - ``s_axi_aclk``
     - Write address ready.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``s_axi_aclk``
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``s_axi_aclk``
     - Byte strobes, honoured per byte.
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``s_axi_aclk``
     - Write data valid.
   * - ``s_axi_wready``
     - out
     - 1
     - ``s_axi_aclk``
     - Write data ready.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``s_axi_aclk``
     - Write response, always OKAY.
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``s_axi_aclk``
     - Write response valid.
   * - ``s_axi_bready``
     - in
     - 1
     - ``s_axi_aclk``
     - Write response ready.
   * - ``s_axi_araddr``
     - in
     - 8
     - ``s_axi_aclk``
     - Read address.
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``s_axi_aclk``
     - Read address valid.
   * - ``s_axi_arready``
     - out
     - 1
     - ``s_axi_aclk``
     - Read address ready.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``s_axi_aclk``
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``s_axi_aclk``
     - Read response, always OKAY.
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``s_axi_aclk``
     - Read data valid.
   * - ``s_axi_rready``
     - in
     - 1
     - ``s_axi_aclk``
     - Read data ready.
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Tie to 0 in functional use.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable. Tie to 0 in functional use.
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - Scan chain inputs. In functional use any value is allowed.
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - Scan chain outputs. Until the flow stitches the chains, as in the RTL, ``scan_out[7]`` is ``scan_in[7]`` and the other bits are 0.

The AXI port has no AxPROT signals.


Tile ports
----------

Every tile port is synchronous to ``clk``. The tile's port budgets come from the top's paths through the hub and the neighbouring tiles and are written in the tile's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 63

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, driven by the top's synchronized core reset.
   * - ``job_in_valid``
     - in
     - 1
     - A job is on the job bus.
   * - ``job_in_target``
     - in
     - 2
     - Column offset of the tile that takes the job. The tile takes the job when it is 0.
   * - ``job_in_data``
     - in
     - 168
     - Tile job word.
   * - ``job_out_valid``
     - out
     - 1
     - A passed job is on the job bus to the east neighbour.
   * - ``job_out_target``
     - out
     - 2
     - Target of the passed job, one less than it arrived with.
   * - ``job_out_data``
     - out
     - 168
     - Tile job word of the passed job.
   * - ``row_in_valid``
     - in
     - 4
     - Lane valid, bit l for lane l.
   * - ``row_in_index``
     - in
     - 12
     - Row number, 3 bits a lane, lane l in bits [3l +: 3].
   * - ``row_in_data``
     - in
     - 256
     - Row data, 64 bits a lane, lane l in bits [64l +: 64].
   * - ``row_out_valid``
     - out
     - 3
     - Lanes 1 to 3 passed on as lanes 0 to 2.
   * - ``row_out_index``
     - out
     - 9
     - Row numbers of the passed lanes.
   * - ``row_out_data``
     - out
     - 192
     - Row data of the passed lanes.
   * - ``res_in_valid``
     - in
     - 1
     - A result arrives on the chain from the west neighbour.
   * - ``res_in_data``
     - in
     - 64
     - Result word from the west neighbour.
   * - ``res_out_valid``
     - out
     - 1
     - A result leaves on the chain to the east, registered.
   * - ``res_out_data``
     - out
     - 64
     - Result word to the east.
   * - ``test_mode``
     - in
     - 1
     - Test mode.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of the tile's clock gates.
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs, low until the chains are stitched.

The top drives the job bus and all four lanes of the west column and ties its ``res_in_valid`` low. In the other columns lane 3 has no source and is tied low. The east column's ``res_out`` goes to the result merge.


Word formats
------------

The number formats are given in the specification, section Number formats.

Job word
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - ``job_data`` bits
     - ``job_in_data`` bits
     - Field
   * - [23:0]
     - [23:0]
     - Tag, returned unchanged in the result.
   * - [31:24]
     - not carried
     - Lattice index.
   * - [55:32]
     - [47:24]
     - Start u.
   * - [79:56]
     - [71:48]
     - Start v.
   * - [103:80]
     - [95:72]
     - Start h.
   * - [127:104]
     - [119:96]
     - Step du.
   * - [151:128]
     - [143:120]
     - Step dv.
   * - [175:152]
     - [167:144]
     - Step dh.

Lattice and fill beat
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Contents
   * - Lattice word
     - 512 bits. Vertex n holds its code in bits [11n +: 11], and bits 495 to 511 are unused.
   * - Lattice row r
     - Bits [64r +: 64] of the lattice word, stored in bank r at the lattice index.
   * - ``fill_addr``
     - [9:2] lattice index, [1:0] beat number q.
   * - ``fill_data``
     - [63:0] row 2q, [127:64] row 2q + 1.

A lattice takes four beats, q = 0 to 3, in any order.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [23:0]
     - Tag of the job.
   * - [24]
     - Hit.
   * - [41:25]
     - Crossing parameter t, 4 integer and 13 fraction bits.
   * - [47:42]
     - Micro-triangle index m.
   * - [63:48]
     - Refined height, 16 fraction bits.

A miss has every field except the tag at zero. The values are defined in the specification, section Result.


Jobs
----

A job transfer puts the job into the queue. The queue level counts a job from the edge that samples its transfer to the edge of its dispatch cycle, so a transfer and a dispatch in one cycle leave it unchanged.

``job_valid`` and ``job_data`` go straight into registers and ``job_ready`` comes from a register, gated only by the core reset, so the top cannot yet see a transfer at the edge of cycle n when it sets ``job_ready`` for cycle n + 1. It counts cycle n as a transfer whenever ``job_ready`` was high. ``job_ready`` is therefore high in cycle n + 1 when the core is not in reset and the level after the edge of cycle n is below 64, where a cycle n with ``job_ready`` high and ``job_valid`` low adds one to the level. It falls in the cycle after the transfer that brings the level to 64, and it rises in the cycle after a dispatch from a full queue. While the level stays at 63 and you offer no job, ``job_ready`` is high in every second cycle. A steady stream of offers is accepted at one job a cycle until the queue is full.

Only the job at the head of the queue can be dispatched. A job reaches the head in the fourth cycle after its transfer or in the cycle after the dispatch of the job before it, whichever is later, and that is its earliest dispatch. Jobs are dispatched in the order in which they were accepted, and their results leave in the same order. A job without contention has its result on ``res_valid`` after the block latency B of the specification, section Block latency.


Fills
-----

A fill transfer writes two rows of one lattice into the fill buffer, and the buffer writes them into the banks later. The buffer holds four beats in transfer order. A beat is held from the edge that samples its transfer to the edge at which its last row is written. It waits in a port register for one cycle and enters one of the buffer's four slots at the edge after its transfer.

The fill port is registered in the same way as the job port, and ``fill_ready`` follows the same rule. It is high in cycle n + 1 when the core is not in reset and fewer than four beats are held after the edge of cycle n, where a cycle n with ``fill_ready`` high and ``fill_valid`` low counts as one more beat. It falls in the cycle after the transfer that brings the held beats to four, and it rises in the cycle after the edge that frees a slot.

Only the oldest beat is written. Its row 2q goes to bank 2q and its row 2q + 1 to bank 2q + 1, each at the edge of a cycle c in which all of the following hold:

* no lane reads that bank in cycle c,
* no load of the beat's lattice reads any bank in cycle c, including a load whose first read is in cycle c,
* the beat was transferred in cycle c - 3 or earlier.

Both rows of a beat can be written in one cycle. The next beat becomes the oldest in the cycle after the edge that writes the last row of the one before it, or in the second cycle after its own transfer if that is later. A beat transferred in cycle f into an empty buffer is therefore written at the edge of cycle f + 3 at the earliest.

A job dispatched in cycle d loads its lattice in cycles d + 1 to d + 8, one bank a cycle. A row waits in the buffer from the second cycle after its beat's transfer up to and including the cycle in which it is written. The head job is not dispatched in a cycle in which a row of its lattice waits. It can be dispatched in the cycle after that row's write edge, and it then reads the new row. A job sees exactly the rows written at or before the edge of its dispatch cycle.

You must follow two rules for every lattice:

* All four beats of a lattice are accepted in cycles before the cycle in which a job that uses it is accepted.
* A lattice is refilled only after every job that uses its old contents has left its result on ``res_data``.

Under the two rules, the last row of a beat transferred in cycle f is written at the edge of cycle f + 35 at the latest. The rules keep every load of a beat's lattice out of the cycles in which the beat is held, so from cycle f on only the lanes hold back the rows of the oldest beat. A lane faces each bank every eight cycles and starts its loads at least 16 cycles apart, so it never reads one bank in both cycle c and cycle c + 8. Every bank is therefore free in at least one of any nine consecutive cycles. At most three beats are ahead of the new one. From cycle f on, each of the four is written within nine cycles of becoming the oldest, or of cycle f for the one that is the oldest then, which gives at most 4 x 9 cycles, from cycle f to cycle f + 35.

The table gives the outcome wherever fills meet loads and queued jobs.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Beats accepted before the job, as the first rule requires.
     - The job sees the new lattice. While a row of it waits, the job waits at the head and ``STALL_FILL`` counts.
   * - A fill row and a load meet on one bank.
     - Loads always go first. The row waits, and the load reads the old content.
   * - A row of lattice X waits while a load of X runs.
     - The row is written at the earliest in the cycle after the load's last read.
   * - The oldest beat waits for a load of its lattice.
     - Every later beat waits with it, whatever its lattice.
   * - Two beats with the same ``fill_addr``.
     - The rows are written in the order in which the beats were accepted, so the later beat wins.
   * - A beat accepted in or after the cycle of a job that uses its lattice, or a refill that breaks the second rule.
     - Not allowed. The affected jobs may see old rows, new rows or a mix of both.
   * - Beats for other lattices than the head's.
     - No effect on the dispatch.

The lattice banks are not reset. After power-up, and after a core reset that caught beats in the fill buffer, you must fill a lattice before a job uses it.


Results and credits
-------------------

``res_valid`` is high for one cycle for each result, and ``res_data`` holds the result in that cycle. The port has no ready, and you must take every result. The top dispatches a job only against a credit for your result buffer, and it holds at most ``CREDIT_DEPTH_MAX`` = 64 credits.

The credit counter resets to zero. You grant your buffer depth with ``res_credit`` pulses, starting in the first cycle in which the ports are open after the core reset (section Core reset), and you return one credit for each result that you take. The depth you must grant for full rate and for the workload floor is derived in the specification, section Credit loop.

``res_credit`` goes straight into a register at the port, and whether the ports were open in the pulse's cycle is applied behind it. A pulse in cycle n is added to the count at the edge of cycle n + 1, together with any dispatch in cycle n + 1, and the credit can first be used by a dispatch in cycle n + 2. The cases below refer to the adding cycle n + 1.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A credit is added in a cycle without a dispatch.
     - The count rises by one.
   * - A credit is added in the cycle of a dispatch.
     - The count is unchanged.
   * - The count is zero.
     - No job is dispatched, and ``STALL_CREDIT`` counts.
   * - The count is 64 and a credit is added without a dispatch.
     - The count stays at 64, and ``CREDIT_OVERFLOW`` is set at the edge of the adding cycle.
   * - The count is 64 and a credit is added in the cycle of a dispatch.
     - The count stays at 64 and no error is set.
   * - ``res_credit`` is high in a cycle in which the ports are not open.
     - The credit is lost.


Tile transfers
--------------

Cycle 0 of a job is the cycle in which the tile samples ``job_in_valid`` high with ``job_in_target`` at zero. The tile takes that job and does not pass it, so ``job_out_valid`` is low in the next cycle. Every other job on the bus leaves on ``job_out`` one cycle later with its target decremented.

The eight rows of the job's lattice arrive on lane 0 in cycles 0 to 7, one a cycle, each with its row number. They may start at any row number and follow in rotated order. Lanes 1 to 3 leave unchanged on ``row_out`` lanes 0 to 2 one cycle later.

The tile's own result leaves on ``res_out`` L cycles after cycle 0, where L is the tile latency of the specification. In a cycle without its own result the tile puts ``res_in_valid`` of the previous cycle on ``res_out_valid``, and ``res_in_data`` with it when that valid is high. While ``res_out_valid`` is low, ``res_out_data`` holds the last word it carried. Its own result and a result on ``res_in`` never meet, because the top keeps every path equally long and dispatches at most one job a cycle. The tile asserts this in simulation, and the outcome of a meeting is not defined.

The top guarantees that a tile's next job arrives at least 16 cycles after its previous one and never exactly ``SECANT_SPACING`` = 22 cycles after it. The tile asserts both in simulation. The reason is given in the specification, section Secant spacing.


Registers
---------

The AXI4-Lite slave has 32-bit registers at byte addresses. Address bits [1:0] are ignored. The slave holds at most one write and one read at a time, and the two can be in progress together. Every response is OKAY. A read of an unmapped address returns 0. A write to a read-only or unmapped address is ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CONTROL
     - RW
     - 0x0000FF01
     - Block and tile enables.
   * - 0x04
     - STATUS
     - RO
     - live
     - Queue level, credits, busy tiles and a copy of the credit error.
   * - 0x08
     - ERROR
     - RW1C
     - 0x00000000
     - Sticky credit error.
   * - 0x10
     - JOBS_ACCEPTED
     - RO
     - 0
     - Job transfers.
   * - 0x14
     - RESULTS_SENT
     - RO
     - 0
     - Cycles with ``res_valid`` high.
   * - 0x18
     - HITS
     - RO
     - 0
     - Results with the hit bit set.
   * - 0x1C
     - FILL_BEATS
     - RO
     - 0
     - Fill transfers.
   * - 0x20
     - STALL_CREDIT
     - RO
     - 0
     - Cycles in which the head holds a job, ENABLE is 1 and no credit is held.
   * - 0x24
     - STALL_TILE
     - RO
     - 0
     - Cycles in which the head holds a job, ENABLE is 1 and a credit is held, but no enabled tile is free.
   * - 0x28
     - STALL_FILL
     - RO
     - 0
     - Cycles in which the head holds a job, ENABLE is 1, a credit is held and an enabled tile is free, but a row of the head's lattice waits in the fill buffer.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Field
   * - CONTROL
     - [0]
     - ENABLE. The dispatcher dispatches only while it is 1. Written when ``wstrb[0]`` is set.
   * - CONTROL
     - [15:8]
     - TILE_ENABLE. Bit t lets the dispatcher give jobs to tile t. Written when ``wstrb[1]`` is set.
   * - STATUS
     - [6:0]
     - QUEUE_LEVEL, jobs accepted and not yet dispatched, 0 to 64.
   * - STATUS
     - [14:8]
     - CREDITS, credits held, 0 to 64.
   * - STATUS
     - [23:16]
     - TILE_BUSY. Bit t is 1 from the cycle after the dispatch of a job to tile t through the cycle in which the result of its last job is on ``res_valid``.
   * - STATUS
     - [24]
     - CREDIT_OVERFLOW, a copy of ERROR bit 0.
   * - ERROR
     - [0]
     - CREDIT_OVERFLOW. Set by a credit return beyond ``CREDIT_DEPTH_MAX``, cleared by a write with ``wstrb[0]`` and ``wdata[0]`` set.

Bits not listed read as 0 and ignore writes. The seven counters are 32 bits wide, count in the ``clk`` domain, wrap from 0xFFFFFFFF to 0 and ignore writes. Each counts an event in the cycle in which it occurs. The three stall counters are exclusive, and they see ENABLE with the same timing as the dispatcher (section Register access timing). The counters and ERROR are cleared by the core reset only, and CONTROL by the AXI reset only.

Register access timing
~~~~~~~~~~~~~~~~~~~~~~

A read address transfer takes place in one ``aclk`` cycle, which spans two ``clk`` cycles. The first of them, in which ``aclk`` is high, is the sampling cycle of the read. All 32 bits of the value come from that one cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Timing
   * - Read of a counter
     - Includes every event of the sampling cycle and of earlier cycles, and none of later cycles.
   * - Read of STATUS or ERROR
     - Returns the register as it stands after the edge of the sampling cycle.
   * - Read of CONTROL
     - Returns the register as it stands after the edge of the read address transfer.
   * - Read data
     - ``s_axi_rvalid`` rises with the data one ``aclk`` cycle after the read address transfer. ``s_axi_arready`` is low from the read address transfer until the read data transfer, and high again from the edge of the read data transfer.
   * - Write
     - The write address and the write data can come in either order or together. ``s_axi_bvalid`` rises one ``aclk`` cycle after the later of the two transfers. ``s_axi_awready`` and ``s_axi_wready`` are each low from their own transfer until the write response transfer, and high again from its edge.
   * - Write of CONTROL
     - CONTROL changes at the ``aclk`` edge at which ``s_axi_bvalid`` rises. The dispatcher uses the new enables for every dispatch from the ``clk`` cycle that starts one ``clk`` edge after that ``aclk`` edge, which is the second ``clk`` cycle of the first ``aclk`` cycle with ``s_axi_bvalid`` high.
   * - Write of 1 to ERROR bit 0
     - The bit is cleared at the ``clk`` edge one ``clk`` cycle after the ``aclk`` edge at which ``s_axi_bvalid`` rises. A read whose read address transfer comes after the write response transfer sees the cleared bit, unless a new overflow has set it again.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A write data transfer and a read address transfer to one address in the same ``aclk`` cycle.
     - The read returns the value from before the write.
   * - A write of CONTROL while jobs run.
     - Jobs already dispatched finish, and queued jobs wait while the block or every tile is disabled. Job and fill transfers continue until the queue is full.
   * - A new credit overflow in the ``clk`` cycle that ends at the clearing edge of ERROR bit 0.
     - The bit stays set.
   * - A write of 1 to ERROR bit 0 while the count is still at 64.
     - The bit is cleared, and only a new overflow sets it again.


Resets
------

Each domain has its own reset. A port never accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - State
     - Core reset (``rst_n``)
     - AXI reset (``s_axi_aresetn``)
   * - Job queue, jobs in flight, fill buffer
     - Cleared. Beats still in the fill buffer are lost.
     - Kept.
   * - Dispatcher
     - Round robin restarts at tile 0, and every tile is free and not busy.
     - Kept.
   * - Credits, ERROR, counters
     - Cleared.
     - Kept.
   * - Lattice banks
     - Kept.
     - Kept.
   * - CONTROL
     - Kept.
     - Reset to all enabled.
   * - AXI handshake state
     - Frozen with ``aclk`` and resumed afterwards.
     - Cleared. A write whose address and data have both been transferred still takes effect, and no transfer in progress gets a response.
   * - ``job_ready``, ``fill_ready``
     - Low within 909 ps after ``rst_n`` falls.
     - Unchanged.
   * - ``res_valid``
     - Low from the first ``clk`` edge after ``rst_n`` falls.
     - Unchanged.
   * - AXI ready and valid outputs
     - Held, with ``s_axi_aclk`` stopped.
     - Low within 909 ps after the assertion, also before ``aclk`` has run.
   * - ``aclk``, ``s_axi_aclk``
     - Finish the high phase and stay low from the third ``clk`` edge after ``rst_n`` falls.
     - Keep running.

Core reset
~~~~~~~~~~

You must hold ``rst_n`` low for at least 16 ``clk`` cycles. The synchronizer asserts the core reset without waiting for a ``clk`` edge. ``job_ready`` and ``fill_ready`` are gated with the synchronizer output and are low within 909 ps after ``rst_n`` falls, at SS and at FF. A job or fill beat can still be transferred at a ``clk`` edge within those 909 ps, and it is then discarded by the reset like any queued one. No transfer is taken at a later edge of the core reset. ``res_valid`` is a register output that the synchronizer output clears, and it falls at the first ``clk`` edge after ``rst_n`` falls. The top's logic and the tiles, which take the reset through one more register, are cleared at the second ``clk`` edge after ``rst_n`` falls. A result that is on ``res_valid`` in the cycle in which ``rst_n`` falls is a complete result. Traversal is reset with the core and drops that transfer along with its own job state, and you may drop that result. The length covers the two synchronizer stages, the registers that carry the reset to the tiles and one clearing edge for every register behind them. The tiles' ``rst_n`` stays low for the whole core reset, and a tile on its own needs ``rst_n`` low for at least one rising edge of ``clk``.

After ``rst_n`` rises, the synchronizer releases at the second ``clk`` edge, and the top's logic and the tiles leave reset at the third. The ports open in the cycle that begins at the fourth ``clk`` edge after ``rst_n`` rises. From that cycle on ``job_ready`` and ``fill_ready`` can be high and ``res_credit`` counts, and a job, a fill beat or a credit in that cycle is accepted. ``aclk`` rises first at the third ``clk`` edge after ``rst_n`` rises, and an AXI transfer that was frozen completes after it. A read that the core reset froze returns the value that section Register access timing gives, except that a counter can read 0.

AXI reset
~~~~~~~~~

You must hold ``s_axi_aresetn`` low for at least 4 ``aclk`` cycles while ``aclk`` runs. The length covers the two ``aclk`` flops that the reset passes in each direction, one clearing edge and one cycle of margin. The ready and valid outputs are forced low directly by ``s_axi_aresetn``, within 909 ps after it falls at SS and at FF. The AXI registers are cleared at the third ``aclk`` edge with ``s_axi_aresetn`` low, and ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` rise at the third ``aclk`` edge after it rises. A request presented in the first cycle after ``s_axi_aresetn`` rises is therefore held by the master and accepted when the slave raises its ready. The dispatcher uses the reset enables from the ``clk`` cycle that starts one ``clk`` edge after the ``aclk`` edge that clears them, as for a write of CONTROL.

Both resets
~~~~~~~~~~~

You may assert the two resets in either order. ``aclk`` stops during the core reset, so the AXI registers are cleared only after ``aclk`` runs again. Hold ``s_axi_aresetn`` low until at least 12 ``clk`` cycles after ``rst_n`` rises, which gives the AXI reset its 4 ``aclk`` cycles after ``aclk`` restarts. At power-up you must apply both resets in this way, because neither reset clears the other domain. Until the AXI reset has been applied once with ``aclk`` running, CONTROL is undefined, and jobs may stall or go to any tile.

During scan shift both resets are held deasserted.
