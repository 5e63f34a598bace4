# Worst slack of every port of cta_top

source [file join [file dirname [info script]] common.tcl]
set view [setting HANDOFF_VIEW]
set output [setting HANDOFF_PORTS]
say "port slacks of the $view view"

switch -- $view {
  block {
    load_block
  }
  flat {
    load_flat
  }
  wrapper {
    foreach lef [setting HANDOFF_LEFS] {
      read_lef [need_file $lef]
    }
    read_corner_libraries
    read_liberty [need_file [setting HANDOFF_MODEL_LIB]]
    read_verilog [need_file [setting HANDOFF_WRAPPER]]
    link_design [setting HANDOFF_WRAPPER_TOP]
    say "loaded the wrapper with the model of cta_top: [llength [get_cells *]] instances"
  }
  default {
    stop "unknown view $view"
  }
}
read_constraints [setting HANDOFF_CONSTRAINTS]

# Worst path of one side from an input or to an output, or none
proc worst_slack {port side} {
  set direction [get_property $port direction]
  set paths [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port \
    -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set handle [open $output w]
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  set fields [list port $port [get_property $object direction]]
  foreach side {max min} {
    set worst [worst_slack $object $side]
    if {[llength $worst]} {
      lappend fields [format "%.4f" [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]
      incr timed
    } else {
      lappend fields none - -
    }
  }
  puts $handle [join $fields "\t"]
}
close $handle
if {!$timed} {
  stop "no port is timed"
}
say "wrote $output: $timed port sides timed"
