# Synthesis of one level

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Read libraries, standard cells first
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# Read the design
set read_options [list -top $top]
foreach dir $::env(SYNTH_INCLUDES) {
  lappend read_options -include $dir
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $parameter
  }
}
read_rtl {*}$read_options {*}$::env(SYNTH_SOURCES)

# Keep every register of the RTL under its own name
# Registers that are constant or equal to another from reset on would
# otherwise be dropped or joined, and the sign-off register pairing fails.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain and link
set sdc_options {}
foreach dir $::env(SYNTH_SDC_DIRS) {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

# Keep instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ $::env(SYNTH_CLOCK_GATE)"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gate cells kept"

# Keep the inner stages, which guide the equivalence check
synthesize -stages $reports/stages

# Write reports and the netlist
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist $netlist
