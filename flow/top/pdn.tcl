# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Keep the aclk buffer, which the constraints name as the root of aclk
# Set only once its supplies are connected, since global_connect skips a cell that is not to be touched.
set_dont_touch [get_cells {u_aclk_buffer.u_buffer}]
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps for the top's own cells, and a mesh on M8 and M9 with supply pins on M9
# Via arrays between M6 and M7 and between M8 and M9 need a cut pitch, or they break the via spacing rules.
# M8 and M9 repeat every 5.4 um with 1.1 um between the rails, the least pitch that keeps the 1.0 um spacing
# of wide metal, so that the hub's SRAM current spreads to the bumps beyond the hub.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 sits where the rows between the two columns of lattice banks have a strap pair near each end. At an offset of
# 0.3 um those rows (18.9 to 28.5 um) had one VDD strap, at their west end, and the next one just past their east end,
# so a rail ran 5.3 um from its only feed: sign-off (signoff-top-3) put the largest VDD drop, 1.55%, on the SRAM
# clock leaf buffers at that east end. At 3.54 um no row of the top lies more than 3.8 um from a strap of each
# supply, and those rows 2.7 um, as elsewhere (offsets checked every 0.108 um with pdngen on the placed macros).
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.54
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join each tile's M6 supply straps to the M7 straps above it
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells sado_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Give each SRAM its own straps from its M4 supply pins up to M8
# The pins run east-west across the whole macro, so every M5 strap crosses every pin of its rail. The core
# grid's M5 and M7 crossed a 8.36 um register file at one or two points, and its drop reached 5.2% in
# signoff-top-1. M5 repeats every 1.08 um and M7 every 2.7 um over every SRAM.
proc sram_grid { name cells m6_spacing m6_pitch } {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
  add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing $m6_spacing -pitch $m6_pitch -offset 0.3
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.5
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
}

# Put M6 every 2.16 um over every SRAM
# The lane and job wires to the tiles of column 0 cross the east column of banks on M6, the only free
# horizontal layer over a bank. Over the register files M6 ran every 1.08 um, and the detailed router left a short
# and three spacing violations on M6 there (top-pass-14); the register files draw less than half a bank's power,
# which the banks' 2.16 um carries within the drop limit.
sram_grid queue fakeregfile_64x64 0.792 2.16
sram_grid banks fakeram_256x64 0.792 2.16
