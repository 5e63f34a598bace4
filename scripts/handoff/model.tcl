# Timing model and abstract of cta_top at one corner

source [file join [file dirname [info script]] common.tcl]
set corner [setting HANDOFF_CORNER]
say "timing model of cta_top at $corner"

load_block
read_constraints [setting HANDOFF_CONSTRAINTS]
if {[llength [all_clocks]] != 3} {
  stop "the constraints define [llength [all_clocks]] clocks, not 3"
}

# Ports whose arcs pass through the partition's timing view
set partition_inputs [get_pins -of_objects [get_cells u_meas] -filter "direction == input"]
set partition_outputs [get_pins -of_objects [get_cells u_meas] -filter "direction == output"]
set handle [open [setting HANDOFF_ESTIMATES] w]
set marked 0
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -to $partition_inputs -path_delay min_max -group_path_count 1]
  } else {
    set paths [find_timing_paths -through $partition_outputs -to $port -path_delay min_max -group_path_count 1]
  }
  if {[llength $paths]} {
    puts $handle [get_full_name $port]
    incr marked
  }
}
close $handle
say "$marked ports have arcs through the partition's view"

write_timing_model -library_name cta_top_$corner [setting HANDOFF_LIB]
say "wrote [setting HANDOFF_LIB]"

if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  say "wrote $::env(HANDOFF_LEF)"
}
