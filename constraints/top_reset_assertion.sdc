# Top reset assertion, functional mode

# Bound the core reset's assertion at the job and fill ready outputs
# rst_n clears the core reset synchronizer, whose output gates job_ready and fill_ready low, so the path runs through
# the synchronizer flops' clear arcs. A timer follows those arcs only when asked to (in OpenSTA, set
# sta_preset_clear_arcs_enabled 1 before the design is linked), and the sign-off command does not, so this bound
# is kept apart from the mode's constraints and read after them by the project's reset assertion check. The timer
# adds both port budgets to a path delay bound, so the bound is 364 ps in, 600 ps inside the block (interface
# specification, section Resets) and 409 ps out. A minimum delay means nothing for a pin that only forces the outputs
# low, so hold is cut. The release of rst_n reaches these outputs only through the synchronizer's clocked stages.
set core_ready [get_ports {job_ready fill_ready}]
set_max_delay -ignore_clock_latency [expr {364 + 600 + 409}] -fall_from [get_ports rst_n] -to $core_ready
set_false_path -hold -fall_from [get_ports rst_n] -to $core_ready
