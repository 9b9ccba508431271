# Top constraints, functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]

# AXI clock and its forwarded copy
# Define aclk on the named buffer after the divider flop, since a clock on the flop's own output stops the tree builder.
set aclk_root [get_pins {u_aclk_buffer.u_buffer/Y}]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 $aclk_root
create_generated_clock -name s_axi_aclk -source $aclk_root -divide_by 1 [get_ports s_axi_aclk]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros by 10%, since their only Liberty view is the typical one
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Hold test_mode low, since the functional mode never bypasses the reset synchronizers
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low, since it changes only between scan operations with the core clock stopped
# Left free, its tree to every scan flop and tile would have to settle within one 909 ps cycle.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Core ports from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n job_valid job_data* fill_valid fill_data* fill_addr* res_credit test_mode scan_en scan_in*}]
set core_outputs [get_ports {job_ready fill_ready res_valid res_data* scan_out*}]
set_input_delay {*}$outside -max 364 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 409 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXI4-Lite ports from the forwarded clock
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay -clock s_axi_aclk -max 909 $axi_inputs
set_input_delay -clock s_axi_aclk -min 0 $axi_inputs
set_output_delay -clock s_axi_aclk -max 909 $axi_outputs
set_output_delay -clock s_axi_aclk -min 0 $axi_outputs

# Take no timing from the AXI reset pin to the handshake outputs
# The pin only ever forces them low, without a clock. When it rises, the handshake registers are still clear and
# stay clear for two more aclk cycles (assertion handshake_clear_at_release in the AXI slave), so its rising edge
# never reaches these outputs. Timed as a path, it would have no time at all: 909 ps in and 909 ps out of 1818 ps.
# Its falling edge is bounded pin to pin by the reset assertion check (make check-reset-assertion) instead, because a
# path delay bound from this port counts the s_axi_aclk port's clock arrival (511 ps at SS) into the path.
set_false_path -from [get_ports s_axi_aresetn] -to [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]

# Take no setup timing on the scan data ports in this mode
# With scan_en held low no flop takes its scan input, so scan_in and scan_out carry no functional data here.
# The shift constraints time the same paths at 10 ns, and hold stays timed in both modes.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
