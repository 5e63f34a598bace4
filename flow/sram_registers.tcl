# SRAM read registers

# Hold each SRAM's read registers beside its output pins
# The 512x64 read path leaves about 0.2 ns at slow at 7.5 ns. Left free,
# global placement drew read registers of the lower context SRAM up to
# 320 um north, over the upper one, towards the tracker logic they feed,
# and the read data crossed the macro on a rebuffered wire (-0.243 ns).
# Each register stands in the first row beyond the pin halo, level with
# its pin, and the hook after global placement releases it, so that legal
# placement settles it nearby. The wire past the register then carries the
# distance, on paths with slack in hand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set halo [expr {round($::env(SRAM_PIN_HALO) * $dbu)}]

# Register that a net's loads reach through buffers and inverters
proc sram_read_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master findMTerm CLK] ne "NULL"} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      continue
    }
    foreach next [$inst getITerms] {
      if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
        set found [sram_read_register [$next getNet]]
        if {$found ne {}} {
          return $found
        }
      }
    }
  }
  return {}
}

# Place each register in the first free slot of its pin's column
# The pins face away from the macro's centre, so the side follows the pin.
# A slot is a register's width along the row, and a register steps one row
# further out while its slot or the next one is taken. Neighbouring
# registers can still overlap by part of a width, which legal placement
# resolves once they are released. Seeded without any overlap, the
# registers spread over more rows, and the partition ended at +0.100 ns
# against +0.156 ns at slow after the routed repair.
set rows [llength [$block getRows]]
set held 0
set pins 0
set taken {}
set placed {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match {*_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr pins
    set register [sram_read_register [$iterm getNet]]
    if {$register eq {}} {
      error "sram registers: no register behind [$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {[dict exists $placed [$register getName]]} {
      error "sram registers: [$register getName] takes two SRAM outputs"
    }
    dict set placed [$register getName] 1
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "sram registers: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set width [[$register getMaster] getWidth]
    if {2 * $pin_y > [$box yMin] + [$box yMax]} {
      set row [expr {int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height))}]
      set step 1
    } else {
      set row [expr {int(floor(double([$box yMin] - $halo - [$core yMin]) / $row_height)) - 1}]
      set step -1
    }
    set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
    set slot [expr {$x / $width}]
    while {[dict exists $taken $slot,$row] || [dict exists $taken [expr {$slot + 1}],$row]} {
      incr row $step
    }
    if {$row < 0 || $row >= $rows} {
      error "sram registers: no free row for [$register getName] beyond [$inst getName]"
    }
    dict set taken $slot,$row 1
    $register setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $register setPlacementStatus LOCKED
    incr held
  }
}
puts "sram registers: $held read registers held beside their SRAM pins, one for each of $pins connected outputs"
if {$held == 0} {
  error "sram registers: no SRAM read register found"
}
