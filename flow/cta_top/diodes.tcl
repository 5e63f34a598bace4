# Antenna diodes

# Put a diode beside each partition input and each gate that a partition
# output drives. The partition's abstract carries the antenna areas of its
# pins, so the router's repair sees the gates behind them. The diodes stay
# as margin for a net that crosses the edge, since each level's repair
# judges only its own wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [$block findInst u_meas]
set partition_box [$partition getBBox]
set gap [expr {round(3.78 * $dbu)}]

# Place one diode near a point and tie it to a net
proc add_diode {index net x y} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create [ord::get_db_block] $diode "partition_diode_$index"]
  $inst setLocation [expr {$x - [$diode getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set count 0
set inputs 0
set loads 0
foreach iterm [$partition getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }

  # Diode just outside the partition edge that holds an input pin
  if {[$iterm isInputSignal]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$partition_box yMin]} {
      set y [expr {[$partition_box yMin] - 2 * $gap}]
    } elseif {[$box yMax] >= [$partition_box yMax]} {
      set y [expr {[$partition_box yMax] + $gap}]
    } elseif {[$box xMin] <= [$partition_box xMin]} {
      set x [expr {[$partition_box xMin] - 2 * $gap}]
    } else {
      set x [expr {[$partition_box xMax] + 2 * $gap}]
    }
    add_diode $count $net $x $y
    incr count
    incr inputs
    continue
  }

  # Diode beside every gate that a partition output drives
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {$inst eq $partition || ![$load isInputSignal]} {
      continue
    }
    set box [$inst getBBox]
    add_diode $count $net [$box xMax] [$box yMin]
    incr count
    incr loads
  }
}

# Diode inside the block at every input port
# The chip's wire to a pin reaches the block's gates with no diode of its
# own, so each port's net gets one here, just inside the pin.
set core [$block getCoreArea]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$diode getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode "port_diode_$ports"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ports
}

# Settle the diodes on free sites and join their supplies
detailed_placement
global_connect
puts "diodes: $inputs at partition inputs, $loads at gates that partition outputs drive, $ports at input ports"
