# Timing repair after the clock tree

# Fix the spare cells again where the tree's legalisation left them
source flow/spare_status.tcl
puts "clock tree: [set_spare_status FIRM] spare cells fixed"

set_propagated_clock [all_clocks]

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

# Read the constraints again with the tree built
# Port delays then count from the propagated clock arrival, at the
# register that sign-off's rule chooses. They are read after the SRAM read
# delay cells, which make their registers later. Read before them, the
# constraints of release 1.3 kept a window read register behind such a
# cell as the reference, 53 ps (slow) and 36 ps (fast) later than
# sign-off's, and the input ports read hold 66 and 35 ps better.
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/port_reference.tcl
port_reference::read_constraints $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
port_reference::report

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Check the SRAM clocks on the repaired tree
estimate_parasitics -placement
sram_clocks::check
source flow/corners.tcl
report_corners "clock tree"
