# Partition supply joins

# Join the top's VSS straps to the partition's VSS pins in TopMetal1
# The grid stops each strap short of the partition's outline, so a bridge
# closes the gap wherever a partition VSS strap meets its south edge. Each
# strap's pin also holds a flat end box on that edge, which must not be
# joined a second time.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [$block findInst u_meas]
set partition_box [$partition getBBox]
set layer [[$block getTech] findLayer TopMetal1]
set ground [$block findNet VSS]
set overlap [expr {round(2.0 * $dbu)}]

# Collect the top's own VSS strap pieces on TopMetal1 below the partition
set pieces {}
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {[$box getTechLayer] eq $layer && [$box yMax] <= [$partition_box yMin]} {
      lappend pieces $box
    }
  }
}

set bridge [odb::dbSWire_create $ground ROUTED]
set joins 0
foreach mpin [[[$partition getMaster] findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box getTechLayer] ne $layer || [$box yMin] != 0 || [$box dy] < [$box dx]} {
      continue
    }
    set left [expr {[$partition_box xMin] + [$box xMin]}]
    set right [expr {[$partition_box xMin] + [$box xMax]}]
    set reach {}
    foreach piece $pieces {
      if {[$piece xMin] <= $left && [$piece xMax] >= $right} {
        if {$reach eq {} || [$piece yMax] > $reach} {
          set reach [$piece yMax]
        }
      }
    }
    if {$reach eq {}} {
      continue
    }
    odb::dbSBox_create $bridge $layer $left [expr {$reach - $overlap}] $right \
      [expr {[$partition_box yMin] + $overlap}] STRIPE
    incr joins
  }
}
puts "supply: $joins VSS straps joined to the partition"
if {$joins == 0} {
  error "supply: no VSS strap of the top meets the partition"
}

# Make the partition's VDD_SW straps the top's VDD_SW pins
# The chip grid lands the switched supply's taps on these straps, so the
# top repeats their shapes on TopMetal1 and marks them as its pins.
set switched [$block findNet VDD_SW]
set terminal [$block findBTerm VDD_SW]
if {$terminal eq "NULL"} {
  set terminal [odb::dbBTerm_create $switched VDD_SW]
}
$terminal setSigType POWER
$terminal setIoType INOUT
set copy [odb::dbSWire_create $switched ROUTED]
set straps 0
foreach mpin [[[$partition getMaster] findMTerm VDD_SW] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box getTechLayer] ne $layer || [$box dy] < [$box dx]} {
      continue
    }
    set left [expr {[$partition_box xMin] + [$box xMin]}]
    set bottom [expr {[$partition_box yMin] + [$box yMin]}]
    set right [expr {[$partition_box xMin] + [$box xMax]}]
    set top [expr {[$partition_box yMin] + [$box yMax]}]
    odb::dbSBox_create $copy $layer $left $bottom $right $top STRIPE
    set pin [odb::dbBPin_create $terminal]
    odb::dbBox_create $pin $layer $left $bottom $right $top
    $pin setPlacementStatus FIRM
    incr straps
  }
}
puts "supply: $straps partition VDD_SW straps made pins of the top"

# Repeat the partition's VSS straps on TopMetal1 in the top
# The chip grid lands the ground taps beside the switched supply's on
# these straps, so the top carries them as its own wires.
set copy [odb::dbSWire_create $ground ROUTED]
set grounds 0
foreach mpin [[[$partition getMaster] findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box getTechLayer] ne $layer || [$box dy] < [$box dx]} {
      continue
    }
    odb::dbSBox_create $copy $layer [expr {[$partition_box xMin] + [$box xMin]}] \
      [expr {[$partition_box yMin] + [$box yMin]}] [expr {[$partition_box xMin] + [$box xMax]}] \
      [expr {[$partition_box yMin] + [$box yMax]}] STRIPE
    incr grounds
  }
}
puts "supply: $grounds partition VSS straps repeated in the top"
if {$grounds == 0} {
  error "supply: the partition has no upright TopMetal1 VSS straps"
}

# Keep the VSS pin shapes north of the partition where the hand-off has them
# A chip grid lands its TopVia2 cuts on the top's pin shapes. Since
# release 1.3 the VSS straps north of the partition have begun 1.67 um
# from its north edge, where a Metal5 strap met them; without that strap
# the grid stops them 3.28 um from it, as it stops the others. Each such
# strap and its pin shape are drawn from 1.67 um again, which leaves
# TopMetal1's spacing of 1.64 um to the end of the partition's VSS strap
# below. The pin keeps its shapes in their order.
set north [expr {[$partition_box yMax] + round(1.67 * $dbu)}]
set halo_top [expr {[$partition_box yMax] + round(5.0 * $dbu)}]
set ground_pin [$block findBTerm VSS]
set extended {}
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $layer || [$box dy] < [$box dx]} {
      continue
    }
    if {[$box yMin] > $north && [$box yMin] <= $halo_top &&
        [$box xMin] >= [$partition_box xMin] && [$box xMax] <= [$partition_box xMax]} {
      lappend extended [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire]
    }
  }
}
# Each strap piece is drawn again as one box from the new end, so that the
# special wire and the pin shape stay one and the same rectangle
foreach piece $extended {
  lassign $piece left bottom right top swire
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] == $left && [$box yMin] == $bottom &&
        [$box xMax] == $right && [$box yMax] == $top} {
      odb::dbSBox_destroy $box
      break
    }
  }
  odb::dbSBox_create $swire $layer $left $north $right $top STRIPE
}
set reshaped 0
foreach bpin [$ground_pin getBPins] {
  set shapes {}
  foreach box [$bpin getBoxes] {
    set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[lsearch -exact [lmap piece $extended {lrange $piece 0 2}] [list [$box xMin] [$box yMin] [$box xMax]]] >= 0 &&
        [$box getTechLayer] eq $layer} {
      lset shape 2 $north
      incr reshaped
    }
    lappend shapes $shape
  }
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  foreach shape $shapes {
    odb::dbBox_create $bpin {*}$shape
  }
}
puts "supply: [llength $extended] VSS straps north of the partition drawn from 1.67 um, $reshaped pin shapes"
if {[llength $extended] == 0 || $reshaped != [llength $extended]} {
  error "supply: the VSS straps north of the partition and their pin shapes do not match"
}
