# Partition SRAM placement

# The SRAMs' pins all lie on the bottom edge of their LEF, so R0 faces
# them down and MX faces them up. Facing rows share one band of logic
# between their pin halos.
set inset 60.0
set pin_halo 40.0
set side_halo 20.0
set band 40.0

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
# wider halo.
proc place_sram {inst x y orientation pin_halo side_halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set bottom [expr {$orientation eq "R0" ? $pin_halo : $side_halo}]
  set top [expr {$orientation eq "MX" ? $pin_halo : $side_halo}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($side_halo * $dbu)}] [expr {[$box yMin] - round($bottom * $dbu)}] \
    [expr {[$box xMax] + round($side_halo * $dbu)}] [expr {[$box yMax] + round($top * $dbu)}]
  puts [format "macros: %-40s %s at %.2f %.2f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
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
# (u_rep[4:7]) faces up onto the same band.
lassign [macro_size [lindex $replicas 0]] rep_width rep_height
set rep_gap [expr {2 * $side_halo}]
set row_a [expr {$die_height - $inset - $rep_height}]
set row_b [expr {$row_a - 2 * $pin_halo - $band - $rep_height}]
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$inset + $k * ($rep_width + $rep_gap)}]
  place_sram [lindex $replicas $k] $x $row_a R0 $pin_halo $side_halo
  place_sram [lindex $replicas [expr {$k + 4}]] $x $row_b MX $pin_halo $side_halo
}
set replica_east [expr {$inset + 4 * $rep_width + 3 * $rep_gap}]

# Context pair at the north-east, facing its port band
lassign [macro_size [lindex $contexts 0]] ctx_width ctx_height
set ctx_x [expr {$die_width - $inset - $ctx_width}]
set ctx_top [expr {$die_height - $inset - $ctx_height}]
if {$ctx_x < $replica_east + $rep_gap} {
  error "macros: context SRAMs overlap the replica row by [expr {$replica_east + $rep_gap - $ctx_x}] um"
}
place_sram [lindex $contexts 0] $ctx_x $ctx_top R0 $pin_halo $side_halo
place_sram [lindex $contexts 1] $ctx_x [expr {$ctx_top - 2 * $pin_halo - $band - $ctx_height}] MX $pin_halo $side_halo

# Window stack along the west
# Each pair faces its window port band. The capture logic and the fe_
# pins sit in the channel between the pairs.
lassign [macro_size [lindex $windows 0]] win_width win_height
set win0 $inset
set win1 [expr {$win0 + $win_height + 2 * $pin_halo + $band}]
set win3 [expr {$row_b - 2 * $side_halo - $win_height}]
set win2 [expr {$win3 - 2 * $pin_halo - $band - $win_height}]
set capture [expr {$win2 - $win1 - $win_height - 2 * $side_halo}]
if {$capture < $band} {
  error "macros: capture channel between the window pairs is only $capture um"
}
place_sram [lindex $windows 0] $inset $win0 MX $pin_halo $side_halo
place_sram [lindex $windows 1] $inset $win1 R0 $pin_halo $side_halo
place_sram [lindex $windows 2] $inset $win2 MX $pin_halo $side_halo
place_sram [lindex $windows 3] $inset $win3 R0 $pin_halo $side_halo
puts [format "macros: capture channel %.1f um between the window pairs" $capture]
