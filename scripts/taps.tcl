# Chip tap points on the TopMetal1 straps

# Prints the [power] sources of a level for its sign-off configuration,
# from the level's final database in ODB_FILE. LEVEL is cta_meas or cta_top.
set level $::env(LEVEL)
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set layer TopMetal1

# Collect the centres of the upright straps of one net
# Straps drawn in this level and the supply pins of any hardened block
# inside it both count.
proc strap_centres {net_name} {
  global block dbu layer
  set centres {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box dy] < 4 * [$box dx]} {
          continue
        }
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $layer || [$box dy] < 4 * [$box dx]} {
            continue
          }
          set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
          lappend centres [expr {([lindex [$inst getLocation] 0] + $x) / $dbu}]
        }
      }
    }
  }
  if {[llength $centres] == 0} {
    error "taps: no upright $layer straps of $net_name"
  }
  return [lsort -real -unique $centres]
}

# Pick the nearest strap, the western one of two equally near
# Distances are compared in nanometres, so that a tie breaks the same way
# in the partition's coordinates and in the top's.
proc nearest {value centres} {
  set best [lindex $centres 0]
  foreach centre $centres {
    if {round(abs($centre - $value) * 1000) < round(abs($best - $value) * 1000)} {
      set best $centre
    }
  }
  return $best
}

proc point {x y} {
  return [format {["TopMetal1", %.2f, %.2f]} $x $y]
}

# Find the switched region: the partition, or this level's own core
if {$level eq "cta_top"} {
  set partition [$block findInst u_meas]
  if {$partition eq "NULL"} {
    error "taps: no partition instance u_meas"
  }
  set region [$partition getBBox]
} else {
  set region [$block getCoreArea]
}
set left [expr {double([$region xMin]) / $dbu}]
set bottom [expr {double([$region yMin]) / $dbu}]
set width [expr {double([$region dx]) / $dbu}]
set height [expr {double([$region dy]) / $dbu}]
if {$level eq "cta_meas"} {
  set left 0.0
  set bottom 0.0
  set width $die_width
  set height [expr {double([$die dy]) / $dbu}]
}

# Switched supply near the centres of the region's quadrants, ground beside
set switched [strap_centres VDD_SW]
set ground [strap_centres VSS]
set switched_points {}
set ground_points {}
foreach fy {0.25 0.75} {
  foreach fx {0.25 0.75} {
    set x [nearest [expr {$left + $fx * $width}] $switched]
    set y [expr {$bottom + $fy * $height}]
    lappend switched_points [point $x $y]
    lappend ground_points [point [nearest $x $ground] $y]
  }
}

# Always-on supply and two more ground taps along the strip's centre line
if {$level eq "cta_top"} {
  set core [$block getCoreArea]
  set strip_y [expr {([$core yMin] + [$region yMin]) / 2.0 / $dbu}]
  set always_on [strap_centres VDD_AON]
  set always_on_points {}
  for {set k 0} {$k < 6} {incr k} {
    lappend always_on_points [point [nearest [expr {(2 * $k + 1) * $die_width / 12.0}] $always_on] $strip_y]
  }
  foreach fx {0.25 0.75} {
    lappend ground_points [point [nearest [expr {$fx * $die_width}] $ground] $strip_y]
  }
  puts "sources.VDD_AON = \[[join $always_on_points {, }]\]"
}
puts "sources.VSS = \[[join $ground_points {, }]\]"
puts "sources.VDD_SW = \[[join $switched_points {, }]\]"
