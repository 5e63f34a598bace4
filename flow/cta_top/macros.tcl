# Top macro and clamp placement

set channel $::env(TOP_CHANNEL)
set strip $::env(TOP_STRIP)
set pin_halo 30.0
set side_halo 20.0
set site_width 0.48
set row_height 3.78

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Partition in the corner left by the west channel and the south strip
# The corner lies on the row and site grid, as the outline step sized it.
set partition [$block findInst u_meas]
set partition_x [expr {$core_x + ceil(($channel - $core_x) / $site_width) * $site_width}]
set partition_y [expr {$core_y + ceil(($strip - $core_y) / $row_height) * $row_height}]
place_macro -macro_name u_meas -location [list $partition_x $partition_y] -orientation R0 -exact
$partition setPlacementStatus FIRM
set partition_box [$partition getBBox]
puts [format "macros: u_meas R0 at %.2f %.2f" [microns [$partition_box xMin]] [microns [$partition_box yMin]]]

# Results SRAMs at both ends of the strip
# The partition's south pins stand over the middle of the strip, and the
# band between an SRAM's pin halo and the partition is too low for the
# wires of those pins, so the SRAMs stand under the window stack at the
# west and under the context pair at the east, which have no pins. Their
# pins face up, with the band above them holding their read registers.
set results {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_res\W*(\d+)} [$inst getName] -> index]} {
    dict set results $index $inst
  }
}
if {[dict size $results] != 2} {
  error "macros: found [dict size $results] results SRAMs, expected 2"
}
set res_width [microns [[[dict get $results 0] getMaster] getWidth]]
set res_height [microns [[[dict get $results 0] getMaster] getHeight]]
set res_y $side_halo
if {$res_y + $res_height + $pin_halo > [microns [$partition_box yMin]]} {
  error "macros: the results SRAMs and their pin halo do not fit below the partition"
}

# Place each SRAM flush with one end of the partition
# The placer snaps the pins onto the routing tracks, so a macro that
# snapped outward is placed again one track further in.
foreach {index want_x direction} [list \
  0 [microns [$partition_box xMin]] 1 \
  1 [expr {[microns [$partition_box xMax]] - $res_width}] -1] {
  set inst [dict get $results $index]
  set x $want_x
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $res_y] -orientation MX
    set box [$inst getBBox]
    if {$direction * ([microns [$box xMin]] - $want_x) >= -0.001} {
      break
    }
    set x [expr {$x + $direction * $site_width}]
  }
  if {$direction * ([microns [$box xMin]] - $want_x) < -0.001} {
    error "macros: [$inst getName] snapped outward of [format %.2f $want_x] um"
  }
  $inst setPlacementStatus FIRM
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($side_halo * $dbu)}] [expr {[$box yMin] - round($side_halo * $dbu)}] \
    [expr {[$box xMax] + round($side_halo * $dbu)}] [expr {[$box yMax] + round($side_halo * $dbu)}]

  # Keep the rest of the pin halo free of placed logic but open to repair
  # A hard blockage there pushed the buffers of the SRAM outputs 300 um
  # away, past the outputs' 64 fF limit.
  set pin_band [odb::dbBlockage_create $block \
    [$box xMin] [expr {[$box yMax] + round($side_halo * $dbu)}] \
    [$box xMax] [expr {[$box yMax] + round($pin_halo * $dbu)}]]
  $pin_band setSoft
  puts [format "macros: %-36s MX at %.2f %.2f" [$inst getName] [microns [$box xMin]] [microns [$box yMin]]]
}
