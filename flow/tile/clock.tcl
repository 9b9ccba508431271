# Tile clock tree hook

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)

# Repair timing and legalize
repair_timing_helper
detailed_placement

# Connect supplies of new buffers
global_connect
