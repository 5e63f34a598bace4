# Front-end pin registers

# Hold the front end's pin registers beside their pins
# Left free, global placement drew them up to 1 mm east towards the logic
# they feed, and the samples crossed the partition on wires. Each register
# stands in a column east of the west pins, level with its pin, and stays
# there through global placement. The hook after global placement releases
# it, so that legal placement settles it on free sites nearby.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_gap [expr {round(4.0 * $dbu)}]

# Find the register behind a port, through buffers and inverters
proc register_of {net direction} {
  foreach iterm [$net getITerms] {
    if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL"} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      continue
    }
    foreach next [$inst getITerms] {
      set onward [expr {$direction eq "in" ? [$next isOutputSignal] : [$next isInputSignal]}]
      if {$onward && [$next getNet] ne "NULL"} {
        set found [register_of [$next getNet] $direction]
        if {$found ne {}} {
          return $found
        }
      }
    }
  }
  return {}
}

# Place each register in the next free slot of its column
# Registers of neighbouring pins share a column, a row of registers apart
# from the pin's level where the column is already taken there.
set held 0
set missing {}
set taken {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![string match fe_* $name]} {
    continue
  }
  set bterm [$block findBTerm $name]
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}]
  set register [register_of [$bterm getNet] $direction]
  if {$register eq {}} {
    lappend missing $name
    continue
  }
  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$register getMaster]
  set height [$master getHeight]
  set row [expr {max(0, ($pin_y - [$core yMin]) / $height)}]
  set column 0
  while {[dict exists $taken $column,$row]} {
    incr column
  }
  dict set taken $column,$row 1
  set x [expr {[$core xMin] + $column_gap + $column * ([$master getWidth] + $column_gap)}]
  set y [expr {[$core yMin] + $row * $height}]
  $register setLocation $x $y
  $register setPlacementStatus LOCKED
  puts [format "pin registers: %-14s %-40s at %.2f %.2f" $name [$register getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr held
}
if {[llength $missing] > 0} {
  error "pin registers: no register found behind $missing"
}
puts "pin registers: $held held beside their pins"

source flow/sram_registers.tcl
