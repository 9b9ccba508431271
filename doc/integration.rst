=============================
Sado-RTI integration notes
=============================

Sado-RTI is delivered as one hardened block, ``sado_top``, which contains eight hardened tiles. You connect it to traversal on the west edge, to hit processing on the east edge and to the register bus on the south edge. These notes cover what the chip needs beyond the port lists in the Sado-RTI interface document.


Clocks
------

``clk`` enters at the clock pin in the southwest corner, where the GPU's clock spine ends. The block's own tree starts at that pin, and its insertion counts from there. The block's insertion limits are in the specification, section Clock tree.

The block divides ``clk`` by two to make ``aclk`` for the AXI4-Lite slave and forwards it on ``s_axi_aclk``, next to the clock pin on the south edge. Run the AXI side of the register bus on ``s_axi_aclk`` itself and not on a divider of your own, because the AXI ports are timed against that output. In the delivered constraints ``s_axi_aclk`` is a generated clock on the port, and the AXI port budgets of the specification count against it. The divider stops ``s_axi_aclk`` low during the core reset and restarts it when the core reset ends. Your AXI bridge must tolerate a clock that stops and restarts without glitches.

The block needs no synchronizer on any port. The job, fill and result ports are synchronous to ``clk``, and the AXI ports to ``s_axi_aclk``.


Reset sequencing
----------------

The block has two resets, ``rst_n`` for the core and ``s_axi_aresetn`` for the AXI domain. Their minimum lengths and what each clears are in the interface, section Resets. Follow these rules in the chip:

* At power-up, assert both resets and release ``s_axi_aresetn`` no earlier than the interface requires after ``rst_n``. Neither reset clears the other domain, and CONTROL has no other reset.
* Reset traversal's job and result state together with ``rst_n``. The core reset discards every queued and in-flight job and every credit, so a traversal that keeps running would wait for results that never come.
* Reset the AXI master together with ``s_axi_aresetn``. A transfer in progress is dropped without a response.
* An AXI reset on its own is safe in mid-traffic. It returns the enables to all enabled and leaves job traffic, credits and counters alone.

After a core reset, traversal grants its result credits with ``res_credit`` pulses, starting in the first cycle in which ``job_ready`` is high. Pulses before that cycle are lost, and a traversal that granted them early would run short of credits for good. Grant at least the depth derived in the specification, section Credit loop, and never more than ``CREDIT_DEPTH_MAX``. If STATUS or ERROR shows ``CREDIT_OVERFLOW``, traversal has returned more credits than it granted.


Lattice fills
-------------

The lattice banks are not reset, so you must fill every lattice before its first job after power-up. A core reset can also leave a lattice partly written. Refill every lattice that was being filled when ``rst_n`` fell.

The fill rules are in the interface, section Fills. Traversal can keep them with a count of jobs in flight for each lattice index. It raises the count when a job is sent and lowers it when the job's result arrives, and it refills a lattice only while its count is zero. The block itself checks neither rule.


Test
----

The top has eight scan chains on ``scan_in`` and ``scan_out``, and each tile has four of its own. Chains 0 to 6 carry the tiles' chains and the top's ``clk`` registers, and chain 7 carries the ``aclk`` registers alone. The specification, section Scan and clock gating, gives the mapping, and the chain order of every chain comes with the hand-off netlist.

For shift, set ``test_mode`` and ``scan_en`` to 1, run ``clk`` at 10 ns and hold both resets deasserted. ``test_mode`` keeps the divider running, so the chains on ``aclk`` shift at 20 ns. The divider, its two run flops and the reset synchronizers are not scan flops. Every clock gate takes ``scan_en`` as its test enable and opens during shift. In functional use tie ``test_mode`` and ``scan_en`` low.


Hand-off views
--------------

The hand-off views below are delivered for both levels once routing is in place. The top's views already contain the tiles. At this stage of the design the Makefile builds the levels through placement only, and none of these views exists yet.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - Layout of the tile and of the top.
   * - LEF
     - Abstract with pins, obstructions and the M9 supply feed points of the top, and the M6 supply pins of the tile.
   * - Liberty
     - Timing model of each level at the sign-off corners.
   * - Netlist
     - Routed Verilog netlist with scan chains stitched.
   * - SPEF
     - Extracted parasitics of the routed design.
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes.
   * - Reports
     - The routed-timing report of every march and secant stage, and the fanout report of the routed tile.
