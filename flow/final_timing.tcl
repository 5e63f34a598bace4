# Final timing by corner

set corner $::env(TIMING_CORNER)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}
read_def $::env(DEF_FILE)

# Extract with the kit's rules and via resistances
source flow/cut_resistance.tcl
set_cut_resistances $::env(TECH_LEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(SPEF_FILE)
write_spef $spef.raw

# Scale the wire capacitance for the corner
set in [open $spef.raw]
set out [open $spef w]
set scaled 0
while {[gets $in line] >= 0} {
  if {$line eq "*C_UNIT 1 PF"} {
    set line "*C_UNIT $::env(WIRE_CAP_SCALE) PF"
    incr scaled
  }
  puts $out $line
}
close $in
close $out
file delete $spef.raw
if {$scaled != 1} {
  error "final timing: $spef has no capacitance unit of 1 PF to scale"
}

# Read the constraints on the extracted wires
# The port budgets then count from the register nearest this corner's
# mean arrival on the routed tree. The parasitics are read again after
# the constraints, because the arrivals that the budgets ask for fix
# each net's reduced model before a later set_load.
read_spef $spef
source $::env(SDC_HELPER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

# Report the worst setup and hold
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "timing: final        %-4s setup WNS %7.3f ns, hold WNS %7.3f ns" $corner $setup $hold]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
