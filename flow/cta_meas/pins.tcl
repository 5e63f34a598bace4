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

# Find the capture channel between the window pairs
# It is the widest vertical gap in the window stack along the west.
set window_boxes {}
set window_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*u_win*" [$inst getName]]} {
    set box [$inst getBBox]
    lappend window_boxes [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    set window_east [expr {max($window_east, double([$box xMax]) / $dbu)}]
  }
}
set window_boxes [lsort -real -index 0 $window_boxes]
set capture_low 0
set capture_high 0
for {set k 1} {$k < [llength $window_boxes]} {incr k} {
  set low [lindex $window_boxes [expr {$k - 1}] 1]
  set high [lindex $window_boxes $k 0]
  if {$high - $low > $capture_high - $capture_low} {
    set capture_low $low
    set capture_high $high
  }
}
if {$capture_high <= $capture_low} {
  error "pins: no capture channel found between the window SRAMs"
}

# West: samples and the core clock, beside the capture logic
set west_pins [concat [ports_with_prefix fe_] [ports_with_prefix clk_core]]
spread_pins $west_pins west [expr {$capture_low + 20}] [expr {$capture_high - 20}]

# South: time base, bridge, status and MBIST, then result records
# The order follows the always-on strip below: time base at the west,
# bridge, power control and MBIST in the middle, results SRAMs at the east.
# The top places its two results SRAMs side by side under the east end of
# this edge, and the result pins stand over them. The other pins start
# 40 um east of the window stack, since below the stack only its inset is
# left for wires, and end where the results SRAMs begin.
set results_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set results_width [expr {2.0 * [$results_master getWidth] / $dbu + 40.0}]
set results_from [expr {$die_width - $results_width + 40.0}]
set control_pins [concat [ports_with_prefix meas_rst_n] [ports_with_prefix br_] \
  [ports_with_prefix stat_] [ports_with_prefix bist_]]
set time_pins [ports_with_prefix time_]
set south_from [expr {$window_east + 40.0}]
set south_to [expr {$results_from - 40.0}]
set time_to [expr {$south_from + ($south_to - $south_from) * [llength $time_pins] / \
  double([llength $time_pins] + [llength $control_pins])}]
spread_pins $time_pins south $south_from $time_to
spread_pins $control_pins south [expr {$time_to + 5.0}] $south_to
spread_pins [ports_with_prefix res_] south $results_from [expr {0.95 * $die_width}]

# North: scan, each chain's ports over its stripe of the partition
set chains [llength [ports_with_prefix scan_in]]
set stripe [expr {$die_width / $chains}]
for {set k 0} {$k < $chains} {incr k} {
  set centre [expr {($k + 0.5) * $stripe}]
  spread_pins [list "scan_in\[$k\]" "scan_out\[$k\]"] north [expr {$centre - 10}] [expr {$centre + 10}]
}
set centre [expr {$die_width / 2}]
spread_pins [list scan_en scan_mode] north [expr {$centre + 20}] [expr {$centre + 40}]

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
