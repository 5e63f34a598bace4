# Clock tree structure and delay

source [file join [file dirname [info script]] common.tcl]
set check clock_tree
set level [setting STA_LEVEL cta_meas]
set mode [setting STA_MODE func_on]
set clock_name [setting STA_CLOCK clk_core]
set port_pattern [setting STA_PORTS fe_*]
set delay_pattern [setting STA_DELAY_CELLS sram_read_clock_*]
set near_distance [setting STA_NEAR 50]
set corner slow_1p08V_125C
set ::env(STA_RESULTS) [setting STA_RESULTS build/sta/clock_tree/$level.$mode.txt]
file mkdir [file dirname $::env(STA_RESULTS)]
open_results
set paths_file [file rootname $::env(STA_RESULTS)].paths
say "$level, $clock_name in $mode at $corner"
record run $level $mode $corner $clock_name

# Load the layout and the Liberty of every master it uses
# The Liberty is read after the database, so that the SRAMs and views are
# found from the macros that the layout places.
set odb [need_file [setting STA_ODB build/$level/final.odb]]
set estimate [setting STA_ESTIMATE none]
if {$estimate ni {none placement global_routing}} {
  stop "STA_ESTIMATE is $estimate, not none, placement or global_routing"
}
if {$estimate eq "none"} {
  set spef [need_file [setting STA_SPEF build/signoff/$level/parasitics/$corner.spef]]
}
read_db $odb
read_liberty [need_file [setting STA_CELL_LIBERTY [setting FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]]
set block [ord::get_db_block]
set macro_masters {}
foreach instance [$block getInsts] {
  if {[$instance isBlock]} {
    dict set macro_masters [[$instance getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  if {[string match RM_IHPSG13_* $master]} {
    read_liberty [need_file [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$corner.lib]
  } else {
    read_liberty [need_file [setting STA_VIEWS build/$master/views]/${master}_slow.lib]
  }
}

# Annotate the extraction, or estimate the wires of a layout before routing
# An estimate has no routed wire, so net lengths are then half perimeters.
if {$estimate eq "none"} {
  read_spef $spef
  say "loaded $odb with [llength [$block getInsts]] instances and the parasitics $spef"
  check_annotation
} else {
  source [need_file [setting FLOW_HOME]/platforms/ihp-sg13g2/setRC.tcl]
  say "loaded $odb with [llength [$block getInsts]] instances, wires estimated from $estimate"
}

# Read the mode without derates
# Early and late arrivals are then equal and match the midpoint that the
# layout check reports as insertion delay.
read_constraints [mode_constraints $level $mode]
unset_timing_derate
if {$estimate ne "none"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -$estimate
}
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
  stop "no clock $clock_name in $mode"
}
set sources [get_property $clock sources]
if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
  stop "$clock_name does not have exactly one port as its source"
}
set port_name [get_full_name [lindex $sources 0]]
set bterm [$block findBTerm $port_name]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  stop "port $port_name has no net in the database"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set port_box [$bterm getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
say [format "die %.0f x %.0f um, %s at (%.1f, %.1f) um" [expr {double([$die dx]) / $dbu}] \
  [expr {double([$die dy]) / $dbu}] $port_name [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]]
record port $port_name [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]

# Find the timer pin of a database pin
proc timer_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    stop "the timer finds [llength $pin] pins for $name"
  }
  return $pin
}

# Read the arrival of a pin for an edge, rise or fall
proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value]} {
    stop "no arrival at [get_full_name $pin]"
  }
  return $value
}

# Measure the routed length of a net by layer, in microns
# Via cuts are counted under the name vias.
proc wire_layers {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$::estimate eq "none"} {
      return $lengths
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set pin_box [$bterm getBBox]
      lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      lappend ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    if {[llength $xs] > 1} {
      dict set lengths estimate [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
    }
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      dict incr lengths vias
      continue
    }
    set box [$shape getBox]
    set length [expr {double(max([$box dx], [$box dy]) - min([$box dx], [$box dy])) / $::dbu}]
    set layer [[$shape getTechLayer] getName]
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
  }
  return $lengths
}

# Add up the layers of a net
proc wire_length {layers} {
  set total 0.0
  dict for {layer length} $layers {
    if {$layer ne "vias"} {
      set total [expr {$total + $length}]
    }
  }
  return $total
}

# Trace the tree from the port
# Every cell on a clock net is a buffer, an inverter or a clock gate, or
# else the pin is a sink: a register clock pin or a macro clock pin. Each
# stage keeps its own cell and wire delay, and each sink the sums over its
# path by part: trunk (the port up to the first cell with more than one
# load), clock gates, delay cells on SRAM read registers, and the rest.
# The trace follows the rising edge at the port, so a sink behind an odd
# number of inverters is given the arrival of its falling edge.
set stages {}
set sinks {}
set nets {}
set parts {trunk_cell trunk_wire gate_cell delay_cell tree_cell tree_wire}
proc trace {net depth driver driver_time edge totals in_trunk driver_x driver_y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    stop "clock net [$net getName] has no load"
  }
  set layers [wire_layers $net]
  dict set ::nets [$net getName] [list $driver [llength $loads] $layers [$net getNonDefaultRule]]
  set in_trunk [expr {$in_trunk && [llength $loads] == 1}]
  foreach iterm $loads {
    set instance [$iterm getInst]
    set pin [timer_pin $iterm]
    set time [arrival $pin $edge]
    set wire [expr {$time - $driver_time}]
    set path $totals
    set wire_part [expr {$in_trunk ? "trunk_wire" : "tree_wire"}]
    dict set path $wire_part [expr {[dict get $path $wire_part] + $wire}]
    set cell [get_cells -quiet [$instance getName]]
    if {[llength $cell] != 1} {
      stop "the timer finds [llength $cell] cells for [$instance getName]"
    }
    set outputs {}
    foreach other [$instance getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend outputs $other
      }
    }
    if {[$instance isBlock] || [get_property $pin is_register_clock]} {
      dict set ::sinks [get_full_name $pin] [list [expr {$depth - 1}] [$instance getName] [[$instance getMaster] getName] \
        [$instance isBlock] $time $driver $path [$net getName]]
      continue
    }
    if {[llength $outputs] != 1 || !([get_property $cell is_buffer] || [get_property $cell is_inverter]
        || [get_property $cell is_clock_gate])} {
      stop "[get_full_name $pin] ([[$instance getMaster] getName]) is neither a sink nor a buffer, an inverter or a clock gate"
    }
    set output_edge [expr {[get_property $cell is_inverter] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
    set output [timer_pin [lindex $outputs 0]]
    set output_time [arrival $output $output_edge]
    set delay [expr {$output_time - $time}]
    if {[get_property $cell is_clock_gate]} {
      set part gate_cell
    } elseif {[string match $::delay_pattern [$instance getName]]} {
      set part delay_cell
    } else {
      set part tree_cell
    }
    set out_net [[lindex $outputs 0] getNet]
    set branches 0
    foreach other [$out_net getITerms] {
      incr branches [$other isInputSignal]
    }
    if {$in_trunk && $part eq "tree_cell" && $branches == 1} {
      set part trunk_cell
    }
    dict set path $part [expr {[dict get $path $part] + $delay}]
    lassign [$instance getLocation] x y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $::dbu}]
    dict incr path stages
    if {$distance < $::near_distance && $part eq "tree_cell"} {
      dict incr path near_stages
      dict set path near_cell [expr {[dict get $path near_cell] + $delay}]
    }
    dict set ::stages [$instance getName] [list $depth [[$instance getMaster] getName] $part $time $delay \
      $wire [wire_length $layers] $distance $driver [$out_net getName]]
    trace $out_net [expr {$depth + 1}] [$instance getName] $output_time $output_edge $path \
      [expr {$in_trunk && $part eq "trunk_cell"}] $x $y
  }
}
set start [dict create stages 0 near_stages 0 near_cell 0.0]
foreach part $parts {
  dict set start $part 0.0
}
trace [$bterm getNet] 1 $port_name [arrival [get_ports $port_name] rise] rise $start 1 $port_x $port_y
say "traced [dict size $stages] cells and [dict size $sinks] sinks"

# Hold the trace to the timer's registers
set registers {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set register_sinks {}
set register_set {}
set macro_sinks {}
dict for {name sink} $sinks {
  if {[lindex $sink 3]} {
    lappend macro_sinks $name
  } elseif {[dict exists $registers $name]} {
    lappend register_sinks $name
    dict set register_set $name 1
  } else {
    stop "sink $name is no register clock pin of $clock_name"
  }
}
foreach name [dict keys $registers] {
  set instance [get_cells -of_objects [get_pins $name]]
  if {![get_property $instance is_macro] && ![get_property $instance is_memory] && ![get_property $instance is_clock_gate]
      && ![dict exists $register_set $name]} {
    stop "register $name is not reached by the trace"
  }
}
if {![llength $register_sinks]} {
  stop "$clock_name reaches no register"
}
say "[llength $register_sinks] register clock pins and [llength $macro_sinks] macro clock pins"

# Count cells by level
# Level 1 is the cell next to the port. Loads count the pins that a
# level's cells drive, sinks included, and the wire is each cell's input net.
set levels {}
dict for {name stage} $stages {
  dict lappend levels [lindex $stage 0] $name
}
say "cells by level: cells (masters), mean loads, mean cell delay, mean input wire"
foreach depth [lsort -integer [dict keys $levels]] {
  set masters {}
  set loads 0
  set delays 0.0
  set lengths 0.0
  foreach name [dict get $levels $depth] {
    lassign [dict get $stages $name] -> master part time delay wire length distance driver net
    dict incr masters [string map {sg13g2_ ""} $master]
    incr loads [lindex [dict get $nets $net] 1]
    set delays [expr {$delays + $delay}]
    set lengths [expr {$lengths + $length}]
  }
  set count [llength [dict get $levels $depth]]
  set names {}
  foreach master [lsort -dictionary [dict keys $masters]] {
    lappend names "$master [dict get $masters $master]"
  }
  say [format "level %2d: %4d (%s), %.2f loads, %.3f ns, %.0f um" $depth $count [join $names ", "] \
    [expr {double($loads) / $count}] [expr {$delays / $count}] [expr {$lengths / $count}]]
  record level $depth $count [join $names ", "] [expr {double($loads) / $count}] [expr {$delays / $count}] \
    [expr {$lengths / $count}]
}

# Group the registers by the cells ahead of them
set depths {}
foreach name $register_sinks {
  set sink [dict get $sinks $name]
  dict lappend depths [lindex $sink 0] [lindex $sink 4]
}
say "registers by cells on their path: registers, latency range"
foreach depth [lsort -integer [dict keys $depths]] {
  set times [dict get $depths $depth]
  say [format "%2d cells: %5d registers, %.3f to %.3f ns" $depth [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  record depth $depth [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Split the latency of every register path by part
set port_time [arrival [get_ports $port_name] rise]
set sums [dict create latency 0.0 stages 0 near_stages 0 near_cell 0.0]
foreach part $parts {
  dict set sums $part 0.0
}
foreach name $register_sinks {
  lassign [dict get $sinks $name] depth instance master is_macro time driver path
  dict set sums latency [expr {[dict get $sums latency] + $time - $port_time}]
  foreach key [concat $parts stages near_stages near_cell] {
    dict set sums $key [expr {[dict get $sums $key] + [dict get $path $key]}]
  }
}
set count [llength $register_sinks]
set mean_latency [expr {[dict get $sums latency] / $count}]
set cell_total 0.0
set wire_total 0.0
say [format "mean register latency %.3f ns, split by part:" $mean_latency]
foreach part $parts {
  set mean [expr {[dict get $sums $part] / $count}]
  if {[string match *_cell $part]} {
    set cell_total [expr {$cell_total + $mean}]
  } else {
    set wire_total [expr {$wire_total + $mean}]
  }
  say [format "  %-10s %.3f ns (%.1f%%)" $part $mean [expr {100.0 * $mean / $mean_latency}]]
  record split $part $mean
}
if {abs($cell_total + $wire_total - $mean_latency) > 0.001} {
  stop [format "the parts add up to %.3f ns, not %.3f ns" [expr {$cell_total + $wire_total}] $mean_latency]
}
say [format "cells %.3f ns (%.1f%%), wires %.3f ns (%.1f%%), %.2f cells a path" $cell_total \
  [expr {100.0 * $cell_total / $mean_latency}] $wire_total [expr {100.0 * $wire_total / $mean_latency}] \
  [expr {double([dict get $sums stages]) / $count}]]
say [format "%.2f tree cells a path stand within %s um of their driver, %.3f ns" \
  [expr {double([dict get $sums near_stages]) / $count}] $near_distance [expr {[dict get $sums near_cell] / $count}]]
record cells_wires $cell_total $wire_total [expr {double([dict get $sums stages]) / $count}]
record near $near_distance [expr {double([dict get $sums near_stages]) / $count}] [expr {[dict get $sums near_cell] / $count}]

# Measure the trunk from the port to the first branch
set trunk_nets [list [[$bterm getNet] getName]]
set trunk_cells {}
dict for {name stage} $stages {
  if {[lindex $stage 2] eq "trunk_cell"} {
    lappend trunk_cells $name
    lappend trunk_nets [lindex $stage 9]
  }
}
set trunk_length 0.0
foreach net $trunk_nets {
  set trunk_length [expr {$trunk_length + [wire_length [lindex [dict get $nets $net] 2]]}]
}
dict for {name stage} $stages {
  lassign $stage depth master part time delay wire length distance driver net
  if {$part ne "trunk_cell" && ($driver eq $port_name || [lsearch -exact $trunk_cells $driver] >= 0)} {
    lassign [[$block findInst $name] getLocation] x y
    say [format "trunk: %d cells, %.0f um of wire, first branch %s (%s) at (%.0f, %.0f) um, reached at %.3f ns" \
      [llength $trunk_cells] $trunk_length $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $time]
    record trunk [llength $trunk_cells] $trunk_length $name $time
  }
}

# List the cells on the path of a sink, from the port down
proc path_cells {sink} {
  set cells {}
  set name [lindex [dict get $::sinks $sink] 5]
  while {[dict exists $::stages $name]} {
    set cells [linsert $cells 0 $name]
    set name [lindex [dict get $::stages $name] 8]
  }
  return $cells
}

# Report the arrivals of a group of sinks
proc spread {label names} {
  if {![llength $names]} {
    stop "no sink to spread for $label"
  }
  set times {}
  foreach name $names {
    lappend times [lindex [dict get $::sinks $name] 4]
  }
  set order [lsort -real -indices $times]
  set low [lindex $times [lindex $order 0]]
  set high [lindex $times [lindex $order end]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "%s: %d, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $label [llength $times] $low $high $mean \
    [expr {$high - $low}]]
  say "  earliest [lindex $names [lindex $order 0]], latest [lindex $names [lindex $order end]]"
  record spread $label [llength $times] $low $mean $high [lindex $names [lindex $order 0]] [lindex $names [lindex $order end]]
}

# Report clock gates and delay cells
set register_paths {}
foreach sink $register_sinks {
  dict set register_paths $sink [path_cells $sink]
}
set gated {}
dict for {name stage} $stages {
  lassign $stage depth master part time delay
  if {$part ne "gate_cell"} {
    continue
  }
  set behind {}
  foreach sink $register_sinks {
    if {[lsearch -exact [dict get $register_paths $sink] $name] >= 0} {
      lappend behind $sink
      dict set gated $sink 1
    }
  }
  say [format "clock gate %s (%s) at level %d: %.3f ns, %d registers behind it" $name $master $depth $delay \
    [llength $behind]]
  record gate $name $depth $delay [llength $behind]
  if {[llength $behind]} {
    spread "registers behind $name" $behind
  }
}
if {[dict size $gated]} {
  set ungated {}
  foreach sink $register_sinks {
    if {![dict exists $gated $sink]} {
      lappend ungated $sink
    }
  }
  spread "registers behind no clock gate" $ungated
}
set delayed {}
set undelayed {}
set delay_cells {}
dict for {name stage} $stages {
  if {[lindex $stage 2] eq "delay_cell"} {
    lappend delay_cells [lindex $stage 4]
  }
}
foreach sink $register_sinks {
  set delayed_path 0
  foreach cell [dict get $register_paths $sink] {
    if {[lindex [dict get $stages $cell] 2] eq "delay_cell"} {
      set delayed_path 1
    }
  }
  lappend [expr {$delayed_path ? "delayed" : "undelayed"}] $sink
}
if {[llength $delay_cells]} {
  say [format "%d delay cells (%s), %.3f to %.3f ns each" [llength $delay_cells] $delay_pattern \
    [tcl::mathfunc::min {*}$delay_cells] [tcl::mathfunc::max {*}$delay_cells]]
  record delay_cells [llength $delay_cells] [tcl::mathfunc::min {*}$delay_cells] [tcl::mathfunc::max {*}$delay_cells]
}

# Spread the arrivals of registers and macros
spread "all registers" $register_sinks
if {[llength $delayed]} {
  spread "registers behind delay cells" $delayed
  spread "other registers" $undelayed
}
if {[llength $macro_sinks]} {
  spread "macro clock pins" $macro_sinks
}

# Find the registers on the paths of ports
# A register counts when an input on the clock reaches it, or when it
# launches a path to an output on the clock.
proc port_registers {ports} {
  set found {}
  foreach port $ports {
    if {[get_full_name $port] eq $::port_name} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint_clock_pin]
        if {[llength $pin] && [dict exists $::register_set [get_full_name $pin]] && [get_property $path endpoint_clock] eq $::clock
            && [get_property $path startpoint_clock] eq $::clock} {
          dict set found [get_full_name $pin] 1
        }
      }
    } else {
      foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port] || [get_property $path startpoint_clock] ne $::clock
            || [get_property $path endpoint_clock] ne $::clock} {
          continue
        }
        foreach pin [get_pins -quiet -of_objects [get_property $start instance] -filter "is_register_clock"] {
          if {[dict exists $::register_set [get_full_name $pin]]} {
            dict set found [get_full_name $pin] 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}
set pattern_registers [port_registers [get_ports -quiet $port_pattern]]
if {![llength $pattern_registers]} {
  stop "no register of $clock_name is on a path of the ports $port_pattern"
}
spread "registers of ports $port_pattern" $pattern_registers
set every_port [port_registers [concat [all_inputs] [all_outputs]]]
spread "registers of every port" $every_port
set undelayed_ports {}
foreach sink $every_port {
  if {[lsearch -exact $delayed $sink] < 0} {
    lappend undelayed_ports $sink
  }
}
if {[llength $undelayed_ports] < [llength $every_port]} {
  spread "registers of every port, none behind delay cells" $undelayed_ports
}

# Sum the wire by layer and list the longest nets
set by_length {}
set layer_totals {}
set rule_length 0.0
set rule_nets 0
dict for {net entry} $nets {
  lassign $entry driver loads layers rule
  set length [wire_length $layers]
  lappend by_length [list $net $length]
  dict for {layer value} $layers {
    if {$layer ne "vias"} {
      dict set layer_totals $layer [expr {([dict exists $layer_totals $layer] ? [dict get $layer_totals $layer] : 0.0) + $value}]
    }
  }
  if {$rule ne "NULL"} {
    incr rule_nets
    set rule_length [expr {$rule_length + $length}]
  }
}
set tree_length [tcl::mathop::+ 0.0 {*}[dict values $layer_totals]]
set shares {}
foreach layer [lsort [dict keys $layer_totals]] {
  lappend shares [format "%s %.0f um (%.1f%%)" $layer [dict get $layer_totals $layer] \
    [expr {100.0 * [dict get $layer_totals $layer] / $tree_length}]]
}
say [format "tree wire %.0f um: %s" $tree_length [join $shares ", "]]
say [format "%d nets with a non-default rule, %.0f um" $rule_nets $rule_length]
record wire $tree_length $layer_totals $rule_nets $rule_length
say "longest nets: net, driver, loads, length, layers, rule"
foreach entry [lrange [lsort -real -decreasing -index 1 $by_length] 0 9] {
  lassign $entry net length
  lassign [dict get $nets $net] driver loads layers rule
  set master [expr {[dict exists $stages $driver] ? [lindex [dict get $stages $driver] 1] : "port"}]
  set pieces {}
  foreach {layer value} [lsort -stride 2 -index 1 -real -decreasing [dict remove $layers vias]] {
    lappend pieces [format "%s %.0f" $layer $value]
  }
  set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  say [format "  %s from %s (%s), %d loads, %.0f um: %s, %s" $net $driver $master $loads $length [join $pieces ", "] \
    $rule_name]
  record net $net $driver $master $loads $length [join $pieces ", "] $rule_name
}

# Write the stage tables of four paths
set handle [open $paths_file w]
foreach {label names} [list "earliest register" $register_sinks "latest register" $register_sinks \
    "earliest register of $port_pattern" $pattern_registers "latest register of $port_pattern" $pattern_registers] {
  set times {}
  foreach name $names {
    lappend times [lindex [dict get $sinks $name] 4]
  }
  set order [lsort -real -indices $times]
  set index [expr {[string match earliest* $label] ? [lindex $order 0] : [lindex $order end]}]
  set sink [lindex $names $index]
  puts $handle "$label: $sink"
  puts $handle [format "%-5s %-36s %-14s %-18s %8s %8s %8s %8s" level cell master "location um" "net um" "wire ns" "cell ns" "out ns"]
  foreach cell [path_cells $sink] {
    lassign [dict get $stages $cell] depth master part time delay wire length distance driver net
    lassign [[$block findInst $cell] getLocation] x y
    puts $handle [format "%-5d %-36s %-14s %-18s %8.0f %8.3f %8.3f %8.3f" $depth $cell [string map {sg13g2_ ""} $master] \
      [format "(%.0f, %.0f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] $length $wire $delay [expr {$time + $delay}]]
  }
  lassign [dict get $sinks $sink] depth instance master is_macro time driver path net
  if {[dict exists $stages $driver]} {
    set driver_time [expr {[lindex [dict get $stages $driver] 3] + [lindex [dict get $stages $driver] 4]}]
  } else {
    set driver_time $port_time
  }
  puts $handle [format "%-5s %-36s %-14s %-18s %8.0f %8.3f %8s %8.3f" sink [lindex [split $sink /] end] \
    [string map {sg13g2_ ""} $master] "" [wire_length [lindex [dict get $nets $net] 2]] [expr {$time - $driver_time}] - $time]
  puts $handle [format "cells %.3f ns, wires %.3f ns\n" \
    [expr {[dict get $path trunk_cell] + [dict get $path gate_cell] + [dict get $path delay_cell] + [dict get $path tree_cell]}] \
    [expr {[dict get $path trunk_wire] + [dict get $path tree_wire]}]]
}
close $handle
say "stage tables of four paths in $paths_file"

# Print the timer's own latency report beside the trace
report_clock_latency -clock $clock -digits 3
record done
say "done"
