=============
Trial netlist
=============

These runs took the first complete RTL of both levels through synthesis, floorplan and placement at 909 ps. Synthesis used the slow corner, an empty adder map, no ABC on the adders, LVT, RVT and SLVT cells, and DFFHQx4 kept out so that every flop has a scan twin. The scan flops were swapped in after the floorplan. The chains are not stitched yet.

Cell count and the number of evaluators
---------------------------------------

The first synthesis of the tile with one evaluator gave 51,029 cells (trial-tile-1), the second 50,838 cells (trial-tile-2) and the re-pipelined RTL 50,748 cells in 6,785 um2 (trial-tile-3). The plan estimated 26,000 cells, and the specification's limit is 52,000. The secant unit holds most of the excess (about 19,000 cells of products and bracket arithmetic), followed by the divider (about 9,000), the lattice register file (about 5,300) and the two interpolators (about 4,200 each). A second evaluator would add a march evaluator, three more read ports and eight lattice entries, which would take the tile past the limit, so ``EVALUATORS`` stays at 1. The top's own logic came to 11,437 cells against a plan of 15,000.

Outline
-------

The tile was placed on a die of 116.64 x 130.68 um. Placement reported 8,148 um2 of cells at 55% utilization in trial-tile-2 and 7,680 um2 at 52% in trial-tile-3, under the 58% limit. The die grew from the plan's 82,000 um2 because the tile is twice the planned size. The top's core is 152,285 um2, in which all standard cells of the block, tiles included, and the SRAMs fill 46.7% by the plan's definition, under the 54% limit. The floorplan check reported 85.6% when each tile's outline counts as a macro.

Timing
------

The first two tile runs missed 909 ps at placement. Their worst paths started at the divider's last stage and ended in the secant products::

   Startpoint: u_secant_unit.u_divider.out_side[5]$_DFFE_PP_
   Endpoint: u_secant_unit.gen_multiply[0].gen_slice[2].partial[25]$_DFFE_PP_
   wns max -263.71
   tns max -88383.39

In trial-tile-1 the same start point ended at ``multiply_low`` after about 30 levels of logic (WNS -207 ps). Slicing the products in trial-tile-2 did not help, because the quotient bits still fanned out to every slice through a buffer tree in the same cycle as the slice adders. Most other stages failed too: the interpolation sum by 212 ps, span forming by 204 ps, the resample clamp by 168 ps and the divider stages by 133 ps.

For trial-tile-3 the RTL was re-pipelined inside the existing 22-cycle secant loop, so the latency stayed at 70 cycles. The product operand is selected a cycle early from the divider's next-to-last stage, every product slice is a single adder over radix-4 digits, and the slice and interpolation sums are kept in carry-save form until one final add that also rounds to even. Span forming takes two cycles, and narrowing needs one subtraction.

.. list-table::
   :header-rows: 1

   * - Stage (worst endpoint)
     - trial-tile-2 (ps)
     - trial-tile-3 (ps)
   * - Slice products (``partial``)
     - -263.7
     - +42.1
   * - Slice sum (``sum_quotient``)
     - -221.7
     - +59.2
   * - Interpolation sum (``sum_weighted``)
     - -212.0
     - +99.3
   * - Span forming (``u_spans``)
     - -203.6
     - +57.1
   * - Resample clamp (``clamp_v``)
     - -167.6
     - +78.1
   * - Narrowing (``u_narrowed``)
     - -151.5
     - +42.8
   * - Divider stages (``remainder_register``)
     - -133.3
     - +59.2

Setup slack at placement with estimated parasitics and ideal clocks is now +42.1 ps with no failing endpoint. The margin is thin for the clock tree and routing, which typically cost a few tens of picoseconds here.

The top's worst path at placement (trial-top-1) ran from the core reset synchronizer to ``res_valid``, because the port gating shares the reset net that fans out to the whole top. The AXI inputs also missed their 909 ps budget by up to 162 ps before the clock tree, since the forwarded clock's insertion is not yet balanced against ``aclk``.

Trial-top-2 placed the top on the re-pipelined tile with ``scan_en`` held at 0 by case analysis in the functional mode. Before that change the ``scan_en`` tree to every scan flop and tile failed 1,158 endpoints by up to 450 ps, although the pin only changes with the core clock stopped. Six endpoints still fail, all on reset gating of ports in the RTL::

   u_core_reset_sync.stage_q[1] -> res_valid                 -199.6 ps
   s_axi_aresetn -> s_axi_awready, s_axi_wready, s_axi_arready,
                    s_axi_bvalid, s_axi_rvalid               -155 to -160 ps
   wns max -199.58
   tns max -988.90

The ``res_valid`` path runs from the southwest reset synchronizer to the east edge through the port's AND gate. The AXI outputs are ANDed with ``s_axi_aresetn``, which makes an input-to-output path that has 909 ps of input and 909 ps of output budget on an 1,818 ps clock and cannot close. Both need a registered form of the gating in the RTL, and ``job_ready`` and ``fill_ready`` share the same structure.

What was not run
----------------

No clock tree, routing, parasitic extraction, hold analysis at the fast corner, power or IR analysis was run on these netlists, and no scan chain was stitched or shifted.
