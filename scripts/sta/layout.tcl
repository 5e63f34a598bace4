# Utilization, clock insertion delay and port register skew

source [file join [file dirname [info script]] common.tcl]
set check layout
set level [setting STA_LEVEL]
set mode [setting STA_MODE]
set corner [setting STA_CORNER]
open_results
say "$level in $mode at the $corner corner"
record run $level $mode $corner

load_level $level $corner
read_constraints [mode_constraints $level $mode]
if {![llength [all_clocks]]} {
  stop "no clock is defined in $mode"
}

# Cells and macros over the die and the core
# Filler cells are left out, and every other instance counts as a cell.
if {$level ne "flat"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set cell_area 0.0
  set macro_area 0.0
  set fill_area 0.0
  set macros 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {[$master isFiller]} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$die_area <= 0 || $core_area <= 0 || $cell_area <= 0} {
    stop "the die, the core or the cells have no area"
  }
  say [format "die %.0f um2, core %.0f um2, cells %.0f um2, %d macros %.0f um2, fill %.0f um2" \
    $die_area $core_area $cell_area $macros $macro_area $fill_area]
  record area $die_area $core_area $cell_area $macro_area $macros
}

# Clock latency of each register, midway between early and late
# Macros and clock gates are left out, as they are no sinks of the tree.
proc register_latency {pin clock} {
  with_output_to_variable text { report_arrival -digits 5 $pin }
  set name [get_name $clock]
  set latency {}
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> source edge early late]} {
      stop "unparsed arrival at [get_full_name $pin]: $line"
    }
    if {$source ne $name || $early eq "---"} {
      continue
    }
    set waveform [$clock waveform]
    set edge_time [expr {$edge eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]} * 1e9]
    set latency [expr {($early + $late) / 2.0 - $edge_time}]
  }
  return $latency
}

proc is_tree_sink {pin} {
  set instance [get_property $pin instance]
  return [expr {![get_property $instance is_macro] && ![get_property $instance is_memory]
    && ![get_property $instance is_clock_gate] && ![get_property $instance is_hierarchical]}]
}

set latencies {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![is_tree_sink $pin]} {
      continue
    }
    set latency [register_latency $pin $clock]
    if {$latency eq ""} {
      continue
    }
    dict set latencies $name [get_full_name $pin] $latency
    lappend values $latency
  }
  if {![llength $values]} {
    stop "clock $name reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  say [format "%s: %d registers, insertion delay %.3f to %.3f ns, mean %.3f ns" \
    $name [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  record clock $name [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# Registers that ports feed or are fed by, on the port's own clock
set port_registers {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
foreach port [all_inputs] {
  if {[dict exists $clock_ports [get_full_name $port]]} {
    continue
  }
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint_clock_pin]
    set clock [get_property $path endpoint_clock]
    if {![llength $pin] || ![llength $clock] || [get_property $path startpoint_clock] ne $clock || ![is_tree_sink $pin]} {
      continue
    }
    dict set port_registers [get_name $clock] [get_full_name $pin] 1
  }
}
foreach port [all_outputs] {
  set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000]
  foreach path $paths {
    set start [get_property $path startpoint]
    set clock [get_property $path startpoint_clock]
    if {[get_property $start is_port] || ![llength $clock] || [get_property $path endpoint_clock] ne $clock} {
      continue
    }
    set pin [get_pins -quiet -of_objects [get_property $start instance] -filter "is_register_clock"]
    if {[llength $pin] != 1 || ![is_tree_sink $pin]} {
      continue
    }
    dict set port_registers [get_name $clock] [get_full_name $pin] 1
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $port_registers $name]} {
    say "$name: no register on a port path"
    record port $name 0
    continue
  }
  set values {}
  foreach pin [dict keys [dict get $port_registers $name]] {
    if {![dict exists $latencies $name $pin]} {
      stop "port register $pin has no latency of $name"
    }
    lappend values [dict get $latencies $name $pin]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  say [format "%s: %d port registers, latency %.3f to %.3f ns, skew %.3f ns" \
    $name [llength $values] $low $high [expr {$high - $low}]]
  record port $name [llength $values] $low $high
}

record done
say "done"
