=======
Mutants
=======

Run function-52aeeb6 ran ``signoff run --only lock,design,bench,mutants`` on a clean clone of commit 52aeeb6, with four threads for the top and three for the tile. Lock, design, bench and mutants passed at both levels. Mutants took 175 s at the tile and 630 s at the top.

The benches caught enough of each draw, but these mutants survived::

   tile survivor 17 (all): rtl/tile/sado_divider.sv:109: u_secant_unit.u_divider.stage_divisor[227] stuck at 1
   tile survivor 22 (all): rtl/tile/sado_secant_unit.sv:66: u_secant_unit.gen_sum[3].third[60] stuck at 0 in 'a ^ b'
   tile survivor 23 (all): rtl/tile/sado_secant_unit.sv:367: u_secant_unit.gen_sum[1].fourth[4] inverted
   tile survivor 25 (all): rtl/common/sado_clock_gate.sv:10: a clock gate's clk inverted
   tile survivor 100 (control): rtl/tile/sado_result.sv:84: u_result.res_in_valid stuck at 1 as the condition of 'res_out_data <= res_in_data;'
   top survivor 26 (all): rtl/top/sado_lattice_store.sv:117: bit 2 of 'ring_left_q[slot]' inverted
   top survivor 97 (control): rtl/top/sado_lattice_store.sv:129: u_lattice_store.fill_advance stuck at 1

Each survivor still needs a better test. Survivors 17, 22 and 23 sit in the divider and product sums at bits that the generated cases do not reach, so they call for directed cases with large divisors and product carries into those bits. Survivor 100 changes ``res_out_data`` while ``res_out_valid`` is low, which the tile bench does not check, so the bench should hold the data output to its last value between results. Survivors 26 and 97 change the fill blocking only in states that the fill race cases do not enter. None of these tests is written yet.
