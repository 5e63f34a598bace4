# Partition SRAM placement

# The SRAMs' pins all lie on the bottom edge of their LEF, so R0 faces
# them down and MX faces them up. Facing rows share one band of logic
# between their pin halos. Macros stand on the core's edge where no pin of
# the partition lies, since a strip of rows outside them would hold no
# tap and serve no logic.
set pin_halo 30.0
set side_halo 20.0
set band 40.0

# Routing channel between the halos of neighbouring replica pairs
# The read bands between the facing rows reach the logic below only
# through the gaps of the replica row. Global routing showed the gaps full
# with a 20 um channel, and the row's length is free.
set rep_channel 60.0

# Routing columns along the west and east edges
# The window stack and the context pair keep 40 um from the core's side
# edges, so that nets can pass them upright there. Standing on the edge,
# they left only the outline margin, which global routing overfilled.
set side_column 40.0

# Capture area under the window stack
# The fe_ pins and the capture logic take the south-west corner, so that
# the four window bands open east onto the lane array side by side.
set capture_height 90.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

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
  set core [$block getCoreArea]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - round($side_halo * $dbu))}] \
    [expr {max([$core yMin], [$box yMin] - round($bottom * $dbu))}] \
    [expr {min([$core xMax], [$box xMax] + round($side_halo * $dbu))}] \
    [expr {min([$core yMax], [$box yMax] + round($top * $dbu))}]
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

# Replica pairs along the north-west
# Half A (u_rep[0:3]) faces down onto the read registers, and half B
# (u_rep[4:7]) faces up onto the same band. The row starts over the window
# stack and each pair starts a full gap east of where the last one ended.
lassign [macro_size [lindex $replicas 0]] rep_width rep_height
set rep_gap [expr {2 * $side_halo + $rep_channel}]
set row_a [expr {$core_top - $rep_height}]
set row_b [expr {$row_a - 2 * $pin_halo - $band - $rep_height}]
set x [expr {$core_left + $side_column}]
for {set k 0} {$k < 4} {incr k} {
  place_sram [lindex $replicas $k] $x $row_a R0 1 -1 $pin_halo $side_halo
  lassign [box_microns [lindex $replicas $k]] placed_x
  place_sram [lindex $replicas [expr {$k + 4}]] $placed_x $row_b MX 1 -1 $pin_halo $side_halo
  set replica_east [lindex [box_microns [lindex $replicas $k]] 2]
  set x [expr {$replica_east + $rep_gap}]
}
set replica_bottom [lindex [box_microns [lindex $replicas 4]] 1]

# Window stack along the west, under the replica row
# Each pair faces its window port band, and the two pairs stand one halo
# apart. Each macro is placed from where its neighbour ended up.
lassign [macro_size [lindex $windows 0]] win_width win_height
set win3 [expr {$replica_bottom - 2 * $side_halo - $win_height}]
place_sram [lindex $windows 3] [expr {$core_left + $side_column}] $win3 R0 1 -1 $pin_halo $side_halo
set win2 [expr {[lindex [box_microns [lindex $windows 3]] 1] - 2 * $pin_halo - $band - $win_height}]
place_sram [lindex $windows 2] [expr {$core_left + $side_column}] $win2 MX 1 -1 $pin_halo $side_halo
set win1 [expr {[lindex [box_microns [lindex $windows 2]] 1] - 2 * $side_halo - $win_height}]
place_sram [lindex $windows 1] [expr {$core_left + $side_column}] $win1 R0 1 -1 $pin_halo $side_halo
set win0 [expr {[lindex [box_microns [lindex $windows 1]] 1] - 2 * $pin_halo - $band - $win_height}]
place_sram [lindex $windows 0] [expr {$core_left + $side_column}] $win0 MX 1 -1 $pin_halo $side_halo
set capture [expr {[lindex [box_microns [lindex $windows 0]] 1] - $side_halo - $core_bottom}]
if {$capture < $capture_height} {
  error "macros: the capture area under the window stack is only $capture um high"
}
puts [format "macros: capture area %.1f um high under the window stack" $capture]

# Context pair in the south-east corner, both facing up
# Each macro has a band of its own, open to the west: the upper one faces
# the tracker's logic above it, the lower one the channel between the two.
# Facing each other, the pair sent all 256 data bits through one mouth,
# and standing midway up the east edge it walled the peak unit off from
# the tracker, so that both overfilled global routing.
lassign [macro_size [lindex $contexts 0]] ctx_width ctx_height
set ctx_x [expr {$core_right - $side_column - $ctx_width}]
place_sram [lindex $contexts 1] $ctx_x $core_bottom MX -1 1 $pin_halo $side_halo
set ctx0 [expr {[lindex [box_microns [lindex $contexts 1]] 3] + $pin_halo + $band + $side_halo}]
place_sram [lindex $contexts 0] $ctx_x $ctx0 MX -1 1 $pin_halo $side_halo
if {[lindex [box_microns [lindex $contexts 0]] 3] + $pin_halo > $replica_bottom - 2 * $side_halo} {
  error "macros: the context pair reaches into the replica row's halo"
}

# Keep the west routing column free of cells
# The bands between facing windows would otherwise reach into it. The
# column starts at the top of the capture area, whose west edge holds the
# front end's pin registers.
set column [expr {round($side_column * $dbu)}]
set west_top [lindex [box_microns [lindex $replicas 0]] 3]
odb::dbBlockage_create $block [$core xMin] [expr {round(($capture + $core_bottom) * $dbu)}] \
  [expr {[$core xMin] + $column}] [expr {round($west_top * $dbu)}]
