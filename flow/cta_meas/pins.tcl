# Partition pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Ports of the block whose names begin with a prefix, buses in bit order
proc ports_with_prefix {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match "${prefix}*" $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Spread ports evenly along one stretch of an edge
# West and east pins are on Metal3, north and south pins on Metal4.
proc spread_pins {names edge from to} {
  set count [llength $names]
  if {$count == 0} {
    error "pins: no ports for the stretch $edge $from-$to"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set layer Metal3; set location [list 0 $position] }
      east  { set layer Metal3; set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      south { set layer Metal4; set location [list $position 0] }
      north { set layer Metal4; set location [list $position [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts [format "pins: %3d on the %s edge from %.1f to %.1f um" $count $edge $from $to]
}

# Find the capture area under the window stack
set capture_low [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set capture_high 1e9
set window_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*u_win*" [$inst getName]]} {
    set box [$inst getBBox]
    set capture_high [expr {min($capture_high, double([$box yMin]) / $dbu - 20.0)}]
    set window_east [expr {max($window_east, double([$box xMax]) / $dbu)}]
  }
}
if {$capture_high < $capture_low + 50.0} {
  error "pins: no capture area under the window SRAMs"
}

# West: samples beside the capture logic
# The stretch keeps its top place free, where clk_core stood up to release
# 1.2, so that the fe_ pins and the top's west pins, which lie level with
# them, keep their positions.
set fe_pins [ports_with_prefix fe_]
set west_from [expr {$capture_low + 10}]
set west_to [expr {$capture_high - 10}]
set west_step [expr {($west_to - $west_from) / ([llength $fe_pins] + 1)}]
spread_pins $fe_pins west $west_from [expr {$west_to - $west_step}]

# West: the core clock at the middle of the edge
# The tree's trunk then runs straight east to the centre of the partition,
# from where its four quadrants are equally far.
set clock_y [expr {$die_height / 2}]
place_pin -pin_name clk_core -layer Metal3 -location [list 0 $clock_y] -force_to_die_boundary
puts [format "pins:   1 on the west edge at %.1f um (clk_core)" $clock_y]

# South: time base, bridge, status and MBIST, then result records
# The pins start 40 um east of the window stack and end 40 um west of the
# context pair, since both stand on the south edge. The top's results
# SRAMs stand under those two, at the ends of its strip, and its logic
# under the pins.
set south_from [expr {$window_east + 40.0}]
set south_to $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*u_ctx*" [$inst getName]]} {
    set south_to [expr {min($south_to, double([[$inst getBBox] xMin]) / $dbu - 40.0)}]
  }
}
set control_pins [concat [ports_with_prefix meas_rst_n] [ports_with_prefix br_] \
  [ports_with_prefix stat_] [ports_with_prefix bist_]]
set time_pins [ports_with_prefix time_]
set result_pins [ports_with_prefix res_]
set pitch [expr {($south_to - $south_from) / double([llength $time_pins] + [llength $control_pins] + [llength $result_pins])}]
set time_to [expr {$south_from + $pitch * [llength $time_pins]}]
set control_to [expr {$time_to + $pitch * [llength $control_pins]}]
spread_pins $time_pins south $south_from $time_to
spread_pins $control_pins south $time_to $control_to
spread_pins $result_pins south $control_to $south_to

# North: scan, each chain's ports towards its stripe of the partition
# The replica row stands on the north edge, so the pins keep to the open
# stretches (the gaps of the row and the logic east of it). Positions
# along the edge map in order onto the open stretches joined end to end.
set core [$block getCoreArea]
set core_top [$core yMax]
set covered {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] >= $core_top - round(1.0 * $dbu)} {
    lappend covered [list [expr {double([$box xMin]) / $dbu - 20.0}] [expr {double([$box xMax]) / $dbu + 20.0}]]
  }
}
set stretches {}
set from 20.0
foreach span [lsort -real -index 0 $covered] {
  lassign $span low high
  if {$low > $from + 4.0} {
    lappend stretches [list $from $low]
  }
  set from [expr {max($from, $high)}]
}
if {$die_width - 20.0 > $from + 4.0} {
  lappend stretches [list $from [expr {$die_width - 20.0}]]
}
set open_length 0.0
foreach stretch $stretches {
  set open_length [expr {$open_length + [lindex $stretch 1] - [lindex $stretch 0]}]
}
if {$open_length < 100.0} {
  error "pins: only $open_length um of the north edge is open for the scan pins"
}

proc open_position {offset stretches} {
  foreach stretch $stretches {
    lassign $stretch low high
    if {$offset <= $high - $low} {
      return [expr {$low + $offset}]
    }
    set offset [expr {$offset - ($high - $low)}]
  }
  return [lindex $stretches end 1]
}

set north_pins {}
set chains [llength [ports_with_prefix scan_in]]
for {set k 0} {$k < $chains} {incr k} {
  lappend north_pins "scan_in\[$k\]" "scan_out\[$k\]"
}
lappend north_pins scan_en scan_mode
set step [expr {$open_length / [llength $north_pins]}]
set offset [expr {$step / 2}]
foreach name $north_pins {
  place_pin -pin_name $name -layer Metal4 -location [list [open_position $offset $stretches] $die_height] \
    -force_to_die_boundary
  set offset [expr {$offset + $step}]
}
puts [format "pins: %3d on the north edge over %.0f um of open stretches" [llength $north_pins] $open_length]

# Check that every port has its place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: ports without a place: $unplaced"
}
