# Top pin placement

set pin_block [ord::get_db_block]
set die [$pin_block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set hub_width $::env(HUB_WIDTH)

# Put the clock pin at the southwest corner, where the clock spine ends
place_pin -pin_name clk -layer M5 -location {3.0 0} -force_to_die_boundary

# Put jobs and fills on the west edge of the hub's south half, below the lattice banks
set_io_pin_constraint -pin_names {job_* fill_*} -region left:4-[expr { $die_height / 2 }]

# Put AXI, reset, test and scan pins on the south edge of the hub, by the clock pin
set_io_pin_constraint -pin_names {s_axi_* rst_n test_mode scan_*} -region bottom:6-[expr { $hub_width + 20 }]

# Put results on the east edge, beside the east strip
set_io_pin_constraint -pin_names {res_*} -region right:[expr { $die_height / 4 }]-[expr { 3 * $die_height / 4 }]

# Place the pins now, so that global placement starts from them
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
