# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set partition [$block findInst u_meas]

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

# Centre of a partition pin in the top's coordinates
proc partition_pin {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[[[ord::get_db_block] findInst u_meas] findITerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# West: samples, clock and core reset
# These pins are fixed in the chip and keep the stretch of release 1.2,
# which ran from 10 um below the partition's lowest fe_ pin to 10 um above
# its clock pin, then the highest of the group. The partition's clock pin
# has since moved up the edge, so the stretch is no longer derived from it.
set west_pins [concat [ports_with_prefix fe_] [ports_with_prefix clk_core] [ports_with_prefix core_rst_n]]
if {[llength $west_pins] != 32} {
  error "pins: [llength $west_pins] west pins, where the chip has 32"
}
spread_pins $west_pins west 217.64 360.28

# Check the west pins against the chip and the partition
# The first and last pin must stand where the chip has them, and every
# fe_ pin within 10 um of the height of the partition's pin that it feeds,
# so that the port buffers and the partition's pin registers stay close.
foreach {name expected} {{fe_gain[0]} 219.66 core_rst_n 358.26} {
  set box [[$block findBTerm $name] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {abs($y - $expected) > 0.001 || [$box xMin] != 0} {
    error [format "pins: %s at %.3f um, where the chip has it at %.2f um" $name $y $expected]
  }
}
foreach name [ports_with_prefix fe_] {
  set box [[$block findBTerm $name] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lassign [partition_pin $name] partition_x partition_y
  if {abs($y - $partition_y) > 10.0} {
    error [format "pins: %s at %.2f um, %.2f um from the partition's pin" $name $y [expr {$y - $partition_y}]]
  }
}
puts "pins: the west pins stand where the chip has them, level with the partition's fe_ pins"

# South: AHB-Lite, interrupt and power handshake
# The pins start 40 um east of the west results SRAM, over the strip's
# rows. Standing over the SRAM, a pin's diode and port buffer were pushed
# 178 um away above it, and the router could join the diode only above the
# pin's layer, where it does not protect the gates from the chip's wire.
set south_pins {}
foreach prefix {hclk hresetn hsel haddr htrans hwrite hsize hwdata hready hrdata hresp irq pwr_} {
  lappend south_pins {*}[ports_with_prefix $prefix]
}
set west_sram [$block findInst u_results.u_res0.u_macro]
if {$west_sram eq "NULL"} {
  error "pins: no west results SRAM u_results.u_res0.u_macro"
}
set south_from [expr {double([[$west_sram getBBox] xMax]) / $dbu + 40.0}]
spread_pins [lsort -unique $south_pins] south $south_from [expr {$south_from + 0.28 * $die_width}]

# North: the partition's scan ports straight above its own pins
for {set k 0} {$k < 16} {incr k} {
  foreach prefix {scan_in scan_out} {
    set name "$prefix\[$k\]"
    lassign [partition_pin $name] x y
    place_pin -pin_name $name -layer Metal4 -location [list $x $die_height] -force_to_die_boundary
  }
}
lassign [partition_pin scan_en] x y
place_pin -pin_name scan_en -layer Metal4 -location [list $x $die_height] -force_to_die_boundary
lassign [partition_pin scan_mode] x y
place_pin -pin_name test_mode -layer Metal4 -location [list [expr {$x + 2}] $die_height] -force_to_die_boundary
puts "pins:  34 on the north edge above the partition's scan pins"

# North-east: the top's own chains, the TAP and the GNSS pulse
set north_east {}
for {set k 16} {$k < 20} {incr k} {
  lappend north_east "scan_in\[$k\]" "scan_out\[$k\]"
}
lappend north_east gnss_pps tck tms tdi tdo trst_n
spread_pins $north_east north [expr {0.90 * $die_width}] [expr {0.98 * $die_width}]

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
