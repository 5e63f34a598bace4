# Shared steps of the hand-off sessions

proc say {text} {
  puts "handoff: $text"
  flush stdout
}

proc stop {text} {
  puts "handoff: FAIL $text"
  flush stdout
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "setting $name is missing"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing or empty file $path"
  }
  return $path
}

# Read the Liberty of one corner: cells and SRAMs, then the partition's view
proc read_corner_libraries {} {
  foreach library [setting HANDOFF_LIBS] {
    read_liberty [need_file $library]
  }
}

# Load the top as sign-off times it, with the partition as its timing view
proc load_block {} {
  read_corner_libraries
  read_liberty [need_file [setting HANDOFF_MEAS_LIB]]
  read_db [need_file [setting HANDOFF_TOP_ODB]]
  read_spef [need_file [setting HANDOFF_TOP_SPEF]]
  say "loaded cta_top with the partition's view: [llength [get_cells *]] instances"
}

# Load the routed netlists linked, each level with its own parasitics
proc load_flat {} {
  foreach lef [setting HANDOFF_LEFS] {
    read_lef [need_file $lef]
  }
  read_corner_libraries
  foreach netlist [setting HANDOFF_NETLISTS] {
    read_verilog [need_file $netlist]
  }
  link_design -hier cta_top
  set partition [get_cells -quiet u_meas]
  if {[llength $partition] != 1 || ![get_property $partition is_hierarchical]} {
    stop "u_meas is not linked to the partition's netlist"
  }
  read_spef [need_file [setting HANDOFF_TOP_SPEF]]
  read_spef -path u_meas [need_file [setting HANDOFF_MEAS_SPEF]]
  say "loaded cta_top flat: [llength [get_cells -hierarchical *]] instances"
}

# Read a constraint file with the clock tree built
proc read_constraints {path} {
  set ::clock_tree_built 1
  if {[catch {read_sdc [need_file $path]} message]} {
    stop "constraints $path: $message"
  }
  say "read $path"
}
