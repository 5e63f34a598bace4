# Timing repair after the clock tree

# Read the constraints again with the tree built
# Port delays then count from the propagated clock arrival.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
