# Partition SRAM placement

# The SRAMs' pins all lie on the bottom edge of their LEF, so R0 faces
# them down and MX faces them up. Facing rows share one band of logic
# between their pin halos.
set inset 60.0
set pin_halo 40.0
set side_halo 20.0
set band 40.0

# Routing channel between the halos of neighbouring north macros
# The read bands between the facing rows reach the logic below only
# through the gaps of the north row, which the global route showed full at
# halos alone. The context pair gets twice the channel on its west side and
# one on its east side.
set north_channel 20.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Find the SRAMs by instance name
# The index follows the name (u_win[2]) or precedes it in a generate
# block (g_win[2].u_win).
proc find_srams {prefix count} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp "${prefix}\\W*(\\d+)" $name -> index] || [regexp "(\\d+)\\W*${prefix}" $name -> index]} {
      dict set found $index $inst
    }
  }
  if {[dict size $found] != $count} {
    error "macros: found [dict size $found] instances of $prefix, expected $count"
  }
  return [lmap index [lsort -integer [dict keys $found]] {dict get $found $index}]
}

# Place one SRAM and block its halo
# Pins face down under R0 and up under MX, and the pin side gets the
# wider halo. The placer snaps the pins onto the routing tracks, which can
# move the macro by up to a track either way. x_away and y_away (+1 or -1)
# give the only direction in which a snap may move it, so that no distance
# to the outline or to a neighbour comes out below the one asked for.
proc place_sram {inst x y orientation x_away y_away pin_halo side_halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch 0.48
  set want_x $x
  set want_y $y
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set shift_x [expr {double([$box xMin]) / $dbu - $want_x}]
    set shift_y [expr {double([$box yMin]) / $dbu - $want_y}]
    if {$x_away * $shift_x >= -0.001 && $y_away * $shift_y >= -0.001} {
      break
    }
    if {$x_away * $shift_x < -0.001} {
      set x [expr {$x + $x_away * $pitch}]
    }
    if {$y_away * $shift_y < -0.001} {
      set y [expr {$y + $y_away * $pitch}]
    }
  }
  if {$x_away * $shift_x < -0.001 || $y_away * $shift_y < -0.001} {
    error "macros: [$inst getName] snapped against its direction"
  }
  $inst setPlacementStatus FIRM
  set bottom [expr {$orientation eq "R0" ? $pin_halo : $side_halo}]
  set top [expr {$orientation eq "MX" ? $pin_halo : $side_halo}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($side_halo * $dbu)}] [expr {[$box yMin] - round($bottom * $dbu)}] \
    [expr {[$box xMax] + round($side_halo * $dbu)}] [expr {[$box yMax] + round($top * $dbu)}]
  puts [format "macros: %-40s %s at %.2f %.2f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

proc box_microns {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set windows [find_srams u_win 4]
set replicas [find_srams u_rep 8]
set contexts [find_srams u_ctx 2]

# Replica rows along the north
# Half A (u_rep[0:3]) faces down onto the read registers, and half B
# (u_rep[4:7]) faces up onto the same band. Each pair starts a full gap
# east of where the last one ended.
lassign [macro_size [lindex $replicas 0]] rep_width rep_height
set rep_gap [expr {2 * $side_halo + $north_channel}]
set row_a [expr {$die_height - $inset - $rep_height}]
set row_b [expr {$row_a - 2 * $pin_halo - $band - $rep_height}]
set x $inset
for {set k 0} {$k < 4} {incr k} {
  place_sram [lindex $replicas $k] $x $row_a R0 1 -1 $pin_halo $side_halo
  lassign [box_microns [lindex $replicas $k]] placed_x
  place_sram [lindex $replicas [expr {$k + 4}]] $placed_x $row_b MX 1 -1 $pin_halo $side_halo
  set replica_east [lindex [box_microns [lindex $replicas $k]] 2]
  set x [expr {$replica_east + $rep_gap}]
}

# Context pair at the north-east, facing its port band
lassign [macro_size [lindex $contexts 0]] ctx_width ctx_height
set ctx_gap [expr {2 * $side_halo + 2 * $north_channel}]
set ctx_x [expr {$die_width - $inset - $north_channel - $ctx_width}]
set ctx_top [expr {$die_height - $inset - $ctx_height}]
if {$ctx_x < $replica_east + $ctx_gap} {
  error "macros: context SRAMs overlap the replica row by [expr {$replica_east + $ctx_gap - $ctx_x}] um"
}
place_sram [lindex $contexts 0] $ctx_x $ctx_top R0 -1 -1 $pin_halo $side_halo
lassign [box_microns [lindex $contexts 0]] placed_x
place_sram [lindex $contexts 1] $placed_x [expr {$ctx_top - 2 * $pin_halo - $band - $ctx_height}] MX -1 -1 \
  $pin_halo $side_halo
if {[lindex [box_microns [lindex $contexts 0]] 0] < $replica_east + $ctx_gap} {
  error "macros: context SRAMs snapped to within $ctx_gap um of the replica row"
}

# Window stack along the west
# Each pair faces its window port band. The capture logic and the fe_
# pins sit in the channel between the pairs. Each macro is placed from
# where its neighbour ended up.
lassign [macro_size [lindex $windows 0]] win_width win_height
place_sram [lindex $windows 0] $inset $inset MX 1 1 $pin_halo $side_halo
set win1 [expr {[lindex [box_microns [lindex $windows 0]] 3] + 2 * $pin_halo + $band}]
place_sram [lindex $windows 1] $inset $win1 R0 1 1 $pin_halo $side_halo
set win3 [expr {[lindex [box_microns [lindex $replicas 4]] 1] - 2 * $side_halo - $win_height}]
place_sram [lindex $windows 3] $inset $win3 R0 1 -1 $pin_halo $side_halo
set win2 [expr {[lindex [box_microns [lindex $windows 3]] 1] - 2 * $pin_halo - $band - $win_height}]
place_sram [lindex $windows 2] $inset $win2 MX 1 -1 $pin_halo $side_halo
set capture [expr {[lindex [box_microns [lindex $windows 2]] 1] - [lindex [box_microns [lindex $windows 1]] 3] \
  - 2 * $side_halo}]
if {$capture < $band} {
  error "macros: capture channel between the window pairs is only $capture um"
}
puts [format "macros: capture channel %.1f um between the window pairs" $capture]
