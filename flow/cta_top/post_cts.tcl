# Top clock tree balance

# The tree builder balances the top's registers against the latest
# register inside the partition, which the partition's timing view gives
# at its clock pin, and fills the gap with single-load buffers. The top's
# registers need only meet the partition's port registers, which arrive
# earlier: the west inputs are captured there and the gain-hold output and
# the scan outputs are launched there, all against budgets that count from
# the top's mean arrival. Each delay buffer is therefore taken out, deepest
# first, while the setup slack of those inputs and outputs draws closer
# and every path into the partition keeps its hold at the fast corner.
namespace eval tree_balance {
  variable partition {}
  variable sinks {}
}

# Find the partition and its signal pins by direction
proc tree_balance::partition_pins {} {
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    set ::tree_balance::partition [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal]} {
        lappend inputs $pin
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin
      }
    }
  }
  if {$::tree_balance::partition eq {} || ![llength $inputs] || ![llength $outputs]} {
    error "tree balance: no partition with signal pins found"
  }
  return [list $inputs $outputs]
}

# Worst slack of the paths that a query finds, in ns
proc tree_balance::worst {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    error "tree balance: no path for find_timing_paths $args"
  }
  return $worst
}

# Setup of the west and scan ports through the partition at slow, and hold
# of every path into the partition at fast
proc tree_balance::measure {inputs outputs} {
  estimate_parasitics -placement
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set port_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend port_inputs $port
    }
  }
  set into [tree_balance::worst -from $port_inputs -through $inputs -path_delay max -scenes slow]
  set out_of [tree_balance::worst -through $outputs -to [all_outputs] -path_delay max -scenes slow]
  set hold [tree_balance::worst -through $inputs -path_delay min -scenes fast]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [list $into $out_of $hold [expr {$total / $count}]]
}

# Count the clock sinks below every cell of a clock net
proc tree_balance::count_sinks {net} {
  set below 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst isBlock] || [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
      incr below
      continue
    }
    set output {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {$output eq {}} {
      error "tree balance: [$inst getName] on a clock net is neither a sink nor a cell with an output"
    }
    set count [tree_balance::count_sinks $output]
    dict set ::tree_balance::sinks [$inst getName] $count
    incr below $count
  }
  return $below
}

# Single-load buffers above most of clk_core's sinks
# Only buffers that stand beside their driver are taken, since they add
# delay and no reach. The deepest comes first.
proc tree_balance::delay_buffers {} {
  set block [ord::get_db_block]
  set ::tree_balance::sinks [dict create]
  set total [tree_balance::count_sinks [[$block findBTerm clk_core] getNet]]
  set found {}
  dict for {name count} $::tree_balance::sinks {
    set inst [$block findInst $name]
    if {2 * $count < $total || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set siblings 0
    set driver {}
    foreach iterm [$in_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr siblings
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads != 1 || $siblings != 1 || $driver eq {}} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / [$block getDbUnitsPerMicron]}]
    if {$distance > 50.0} {
      continue
    }
    lappend found [list $name [get_property [get_pins $name/A] arrival_max_rise]]
  }
  return [lmap entry [lsort -real -decreasing -index 1 $found] {lindex $entry 0}]
}

# Size the delay buffers down to the given cell
# A delay buffer drives only its neighbour, so a small cell serves. Those
# whose load stands over 50 um away keep the builder's cell.
proc tree_balance::size_down {names cell} {
  set block [ord::get_db_block]
  set master [lindex [get_lib_cells */$cell] 0]
  if {$master eq {}} {
    error "tree balance: no library cell $cell"
  }
  set sized 0
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set far 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {double(abs($x - $load_x) + abs($y - $load_y)) / [$block getDbUnitsPerMicron] > 50.0} {
          set far 1
        }
      }
    }
    if {!$far} {
      replace_cell [get_cells $name] $master
      incr sized
    }
  }
  return $sized
}

# Read the constraints with the tree built
# Port delays then count from the top's mean arrival, and they follow the
# registers as buffers go.
set ::clock_tree_built 1
source flow/port_reference.tcl
port_reference::read_constraints $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

lassign [tree_balance::partition_pins] partition_inputs partition_outputs
lassign [tree_balance::measure $partition_inputs $partition_outputs] into out_of hold registers
puts [format "tree balance: registers at a mean of %.3f ns, inputs %.3f ns, outputs %.3f ns, hold into %s %.3f ns" \
  $registers $into $out_of $::tree_balance::partition $hold]
set candidates [tree_balance::delay_buffers]
puts "tree balance: [llength $candidates] delay buffers on clk_core"

# Give the delay buffers the small cell, then time them again
# The builder's buf_8 draws about four times the power of a buf_1, and on
# a few microns of wire both take about 0.095 ns a stage at slow.
set sized [tree_balance::size_down $candidates $::env(TREE_DELAY_CELL)]
lassign [tree_balance::measure $partition_inputs $partition_outputs] into out_of hold registers
puts [format "tree balance: %d delay buffers made %s, registers at a mean of %.3f ns, inputs %.3f ns, outputs %.3f ns, hold %.3f ns" \
  $sized $::env(TREE_DELAY_CELL) $registers $into $out_of $hold]

# Take buffers out while the two sides draw closer and hold keeps
# A buffer whose removal leaves its driver on a far load can make the
# registers later, so such a buffer stays and the next one is tried.
set removed 0
set hold_floor [expr {min($hold, $::env(HOLD_SLACK_MARGIN))}]
foreach name $candidates {
  if {$out_of <= $into} {
    break
  }
  begin_trial
  remove_buffers $name
  lassign [tree_balance::measure $partition_inputs $partition_outputs] next_into next_out_of next_hold next_registers
  if {abs($next_out_of - $next_into) >= abs($out_of - $into) || $next_hold < $hold_floor} {
    end_trial -undo
    puts [format "tree balance: kept %s, which would give inputs %.3f ns, outputs %.3f ns, hold %.3f ns" \
      $name $next_into $next_out_of $next_hold]
    if {$next_hold < $hold_floor} {
      break
    }
    continue
  }
  end_trial -keep
  lassign [list $next_into $next_out_of $next_hold $next_registers] into out_of hold registers
  incr removed
}
estimate_parasitics -placement
puts [format "tree balance: %d buffers removed, registers at %.3f ns, inputs %.3f ns, outputs %.3f ns, hold %.3f ns" \
  $removed $registers $into $out_of $hold]

source flow/post_cts.tcl
