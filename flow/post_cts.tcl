# Timing repair after the clock tree

# Fix the spare cells again where the tree's legalisation left them
source flow/spare_status.tcl
puts "clock tree: [set_spare_status FIRM] spare cells fixed"

# Read the constraints again with the tree built
# Port delays then count from the propagated clock arrival, at the
# register that sign-off's rule chooses.
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/port_reference.tcl
port_reference::read_constraints $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
port_reference::report

# Clock the SRAMs ahead of their read registers
# Where a port's clock leads its registers by less than 100 ps, the
# registers are clocked later by a buffer, a round at a time. Routed wires
# moved one lead by 190 ps from the placement's estimate, and the routed
# repair mends what this margin leaves.
source flow/sram_clocks.tcl
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  if {[sram_clocks::count_below 0.1] == 0} {
    break
  }
  sram_clocks::delay_registers 0.1 $::env(SRAM_CLOCK_DELAY_CELL)
}
detailed_placement

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Check the SRAM clocks on the repaired tree
estimate_parasitics -placement
sram_clocks::check
source flow/corners.tcl
report_corners "clock tree"
