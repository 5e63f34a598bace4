# Clamp placement

# Move every clamp of the partition's outputs beside its pin
# This runs on the first placement, before the global placement with pins.
# Each clamp goes just outside the partition edge that holds its pin,
# legal placement settles it on the nearest free sites, and it stays there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [$block findInst u_meas]
set partition_box [$partition getBBox]
set gap [expr {round(3.78 * $dbu)}]

# Find the clamp on a partition output, also behind buffers
proc clamp_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[string match *u_iso* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      return $inst
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set clamp [clamp_of [$inst findITerm X]]
      if {$clamp ne {}} {
        return $clamp
      }
    }
  }
  return {}
}

set clamps 0
set moved {}
set unclamped {}
set unread {}
foreach iterm [$partition getITerms] {
  if {![$iterm isOutputSignal]} {
    continue
  }
  set pin [[$iterm getMTerm] getName]
  set clamp [clamp_of $iterm]
  if {$clamp eq {}} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      lappend unread $pin
    } else {
      lappend unclamped $pin
    }
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$clamp getMaster]
  if {[$box yMin] <= [$partition_box yMin]} {
    set y [expr {[$partition_box yMin] - $gap}]
  } elseif {[$box yMax] >= [$partition_box yMax]} {
    set y [expr {[$partition_box yMax] + $gap / 4}]
  } elseif {[$box xMin] <= [$partition_box xMin]} {
    set x [expr {[$partition_box xMin] - [$master getWidth] - $gap}]
  } else {
    set x [expr {[$partition_box xMax] + $gap}]
  }
  $clamp setLocation [expr {$x - [$master getWidth] / 2}] $y
  $clamp setPlacementStatus PLACED
  lappend moved $clamp
  incr clamps
}

# Settle the clamps on free sites and keep them there
detailed_placement
# Keep them in place but let repair size them and buffer their outputs,
# since a clamp drives the wire to the die's port
foreach clamp $moved {
  $clamp setPlacementStatus FIRM
}
puts "clamps: $clamps clamps placed beside the partition's pins"
if {[llength $unread] > 0} {
  puts "clamps: partition outputs that the top leaves unread: $unread"
}
if {[llength $unclamped] > 0} {
  error "clamps: partition outputs without a clamp: $unclamped"
}
