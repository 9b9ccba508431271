====
Runs
====

Each row is one run of the flow or of the sign-off command. Slack is setup slack at the slow corner unless the row says otherwise. Hold, overflow and DRC stay empty until a run reaches the clock tree and routing. Figures at placement use estimated parasitics and ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 10 12 8 8 6 16

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - trial-tile-1
     - 288de65 (before)
     - tile
     - detailed placement
     - -207
     - -51,400
     - 
     - 
     - 
     - 51,029 cells, 6,730 um2 synthesized
   * - trial-tile-2
     - 5148515
     - tile
     - detailed placement
     - -263.7
     - -88,400
     - 
     - 
     - 
     - 50,838 cells synthesized, 64,560 placed, 8,148 um2 (55%)
   * - trial-tile-3
     - 52aeeb6
     - tile
     - detailed placement
     - +42.1
     - 0
     - +12.4 (flow, estimate)
     - 
     - 
     - 50,748 cells synthesized, 57,377 placed, 7,680 um2 (52%)
   * - trial-top-1
     - 288de65
     - top
     - detailed placement
     - -449
     - -163,336
     - 
     - 
     - 
     - 11,437 cells of its own
   * - trial-top-2
     - 7d6a373 with the func SDC holding scan_en at 0
     - top
     - detailed placement
     - -199.6
     - -989
     - +11.3 (SS, estimate)
     - 
     - 
     - 11,437 cells of its own, 15,540 placed, 45.9% by the specification's definition
   * - bench-4d3ecc5
     - 4d3ecc5
     - tile, top
     - signoff lock, design, bench
     - 
     - 
     - 
     - 
     - 
     - PASS at both levels
   * - function-52aeeb6
     - 52aeeb6
     - tile, top
     - signoff lock, design, bench, mutants
     - 
     - 
     - 
     - 
     - 
     - PASS at both levels (mutants: tile 175 s, top 630 s at 4 threads)
   * - function-2
     - 42eceea (with the new tests)
     - tile, top
     - signoff bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - PASS at both levels, one tile survivor (mutants: tile 254 s, top 950 s at 2 threads)
   * - four-state-1
     - 42eceea (with the new tests)
     - top
     - four-state simulation (RTL)
     - 
     - 
     - 
     - 
     - 
     - PASS
   * - scan-shift-1
     - 42eceea (with the new tests)
     - tile
     - scan shift simulation (clock tree netlist)
     - 
     - 
     - 
     - 
     - 
     - PASS, 4 chains of 1818 flops
   * - early-1
     - 80bf8b4
     - tile, top
     - signoff --early
     - 
     - 
     - 
     - 
     - 
     - tile FAIL (sdc), top PARTIAL

Records
-------

* `Trial netlist <trial-netlist.rst>`_ covers trial-tile-1 to trial-tile-3, trial-top-1 and trial-top-2.
* `Early checks <early-checks.rst>`_ covers early-1.
* `Mutants and coverage <mutants.rst>`_ covers function-52aeeb6 and function-2.
* `Reset and scan simulations <reset-and-scan-simulations.rst>`_ covers four-state-1 and scan-shift-1.
