============================
Reset and scan simulations
============================

Four-state-1
------------

``make four-state`` compiles the top's RTL with Icarus, which starts every register unknown, and runs ``tb/sado_top_four_state_tb.sv``. Both resets start unknown and fall between two ``clk`` edges, with every data input unknown and every valid low. ``rst_n`` rises after 16 ``clk`` cycles and ``s_axi_aresetn`` 12 cycles later, as the interface requires at power-up. The bench checks ``job_ready``, ``fill_ready`` and the AXI ready and valid outputs from the fall of the resets, ``res_valid`` from the first ``clk`` edge and ``s_axi_aclk`` from the third. It samples them twice in every phase of ``clk``, then reads STATUS and stays idle for 64 cycles. On the working tree of commit 42eceea it gave::

   0.284 ns: both resets fall
   14.560 ns: rst_n rises after 16 clk cycles
   25.480 ns: s_axi_aresetn rises 12 clk cycles later
   read 04: 00000000
   5806 output samples checked, 0 unknown
   FOUR STATE PASS

A first version held both resets low from time 0. ``res_valid`` was then unknown until the second ``clk`` edge, because the synchronizer's asynchronous clear saw no falling edge of ``rst_n`` at time 0. A reset pin that is low from power-up has no such edge in simulation only, so the bench now lets the resets fall from an unknown level.

A scratch copy of the RTL without the reset of the fill buffer's pending rows failed, and ``make four-state`` stopped with an error::

   FAIL fill_ready is x in core reset release at 17.859 ns
   5806 output samples checked, 570 unknown
   FOUR STATE FAIL

Scan-shift-1
------------

``scripts/scan_shift.py`` shifts every chain of a level at once in Icarus, with ``test_mode`` and ``scan_en`` at 1, ``clk`` at 10 ns and both resets deasserted, after four cycles of reset in functional mode clear the divider. It takes the kit's cell models with a clock-to-output delay of 50 ps on every flop, so that the zero-delay clock tree cannot race the chain. Each chain gets 640 checked bits, led by a run of 300 zeros, a single one, 120 zeros, 40 ones and an alternating run, and then enough bits to flush them out. The script checks every bit at ``scan_out``, inverted when the chain has an odd number of flops, so the check also holds each chain to its length in the chain order that the flow writes.

The tile's final netlist does not exist yet, so the run used the clock-tree database ``build/tile/4_cts.odb``, written out with ``write_verilog``, and the flow's ``sado_tile_scan_chains.json``::

   chain 0: scan_in[0] to scan_out[0], 1818 flops
   chain 3: 2458 shifts checked at 2463000
   SCAN SHIFT PASS

It took 5 min 43 s. A copy of that netlist with the scan input of flop 900 of chain 1 tied low failed::

   FAIL chain 1: bit 300 out as 0 after 2118 shifts
   SCAN SHIFT FAIL 140 bits wrong

The top has no netlist or chain order yet, and its chains have not been shifted. Because a flat gate-level top would take hours in Icarus, the top run replaces each tile by its chains, each as long as the tile's chain order gives it, and leaves the tiles' own chains to the tile run (``--tile-netlist`` takes a gate-level tile instead). That path was tried on the top's RTL, whose chains 0 to 6 pass through the tiles only. Chains 0 to 6 passed, and chain 7, which holds no flop in the RTL, failed as it should, shifted on ``s_axi_aclk`` at half the rate.
