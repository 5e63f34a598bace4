# Floorplan and scan targets of a placed level

# Usage: openroad -exit -no_init scripts/check_floorplan.tcl, with LEVEL,
# DEF_FILE, LEF_FILES, ROUTING_LAYERS (min and max) and SCAN_CHAINS in the
# environment. Every failed rule prints a FAIL line, and the script exits 1.

set level $::env(LEVEL)
set failures 0

proc fail {message} {
  global failures
  puts "floorplan-check: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "floorplan-check: ok   $message"
}

# Read the placed level
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
puts [format "floorplan-check: %s die %.1f x %.1f um" $level $die_width $die_height]

# Targets of each level
# Macro counts by master, the distance of every macro from the outline, and
# the side of the die for each port prefix.
if {$level eq "cta_meas"} {
  set expected_macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist 6
    RM_IHPSG13_1P_256x32_c2_bm_bist 8
  }
  set outline_margin 7.5
  set port_sides {
    fe_ west clk_core west time_ south meas_rst_n south br_ south stat_ south
    bist_ south res_ south scan_ north
  }
  set utilization_range {0.55 0.78}
} elseif {$level eq "cta_top"} {
  set expected_macros {
    cta_meas 1
    RM_IHPSG13_2P_256x32_c2_bm_bist 2
  }
  set outline_margin 0.0
  set port_sides {
    fe_ west clk_core west core_rst_n west h south irq south pwr_ south
    gnss_ north tck north tms north tdi north tdo north trst_n north
    scan_ north test_mode north
  }
  set utilization_range {0.80 0.96}
} else {
  error "floorplan-check: unknown level $level"
}

# Collect the macros
set macros {}
set core_cells_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match "*fill*" [$master getName]] && ![string match "*decap*" [$master getName]]} {
    set core_cells_area [expr {$core_cells_area + $area}]
  }
}

# Check macro counts by master
foreach {master count} $expected_macros {
  set found 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      incr found
    }
  }
  if {$found != $count} {
    fail "$found instances of $master, expected $count"
  } else {
    pass "$count instances of $master"
  }
}

# Check orientation, placement status and distance from the outline
# Pins of every macro are on its bottom edge, so R0 faces them down and MX up.
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "$name is oriented $orient, expected R0 or MX"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], expected fixed"
  }
  set box [$inst getBBox]
  set margins [list \
    [expr {double([$box xMin] - [$die xMin]) / $dbu}] \
    [expr {double([$die xMax] - [$box xMax]) / $dbu}] \
    [expr {double([$box yMin] - [$die yMin]) / $dbu}] \
    [expr {double([$die yMax] - [$box yMax]) / $dbu}]]
  set least [tcl::mathfunc::min {*}$margins]
  if {$least < $outline_margin - 0.01 || $least < 0} {
    fail [format "%s lies %.1f um from the outline, at least %.1f needed" $name $least $outline_margin]
  }
}
pass "[llength $macros] macros checked for orientation and outline distance"

# Check the keep-outs between macros
# Halos are 30 um on a pin side and 20 um elsewhere, so two macros stand at
# least 40 um apart, and 50 um where one faces the other with its pins.
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set b [$second getBBox]
    set gap_x [expr {double(max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])) / $dbu}]
    set gap_y [expr {double(max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])) / $dbu}]
    set gap [expr {max($gap_x, $gap_y)}]
    set needed 40.0
    if {$gap_x < 0 && $gap_y >= 0} {
      # One above the other: a pin side faces the gap where the lower macro
      # is MX or the upper one is R0.
      if {[$a yMin] < [$b yMin]} {
        set lower $first
        set upper $second
      } else {
        set lower $second
        set upper $first
      }
      if {[$lower getOrient] eq "MX" || [$upper getOrient] eq "R0"} {
        set needed 50.0
      }
    }
    if {$gap < $needed - 0.01} {
      fail [format "%s and %s are %.1f um apart, at least %.0f needed" \
        [$first getName] [$second getName] $gap $needed]
    }
  }
}
pass "keep-outs between macros checked"

# Check utilization of cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {($core_cells_area + $macro_area) / $core_area}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
} else {
  pass [format "utilization %.3f within %.2f to %.2f" $utilization $low $high]
}

# Check the side of every signal port
proc port_side {bterm} {
  global dbu die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side ""
  set least ""
  foreach {name distance} $distances {
    if {$least eq "" || $distance < $least} {
      set least $distance
      set side $name
    }
  }
  return $side
}

set sided 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  set wanted ""
  set longest 0
  foreach {prefix side} $port_sides {
    if {[string match "${prefix}*" $name] && [string length $prefix] > $longest} {
      set wanted $side
      set longest [string length $prefix]
    }
  }
  if {$wanted eq ""} {
    fail "port $name has no side in the targets"
    continue
  }
  set side [port_side $bterm]
  if {$side ne $wanted} {
    fail "port $name is on the $side edge, expected $wanted"
  }
  incr sided
}
pass "$sided ports checked for their edge"

# Check the routing layers of the flow
lassign $::env(ROUTING_LAYERS) min_layer max_layer
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
if {[lsearch $layer_order $max_layer] > [lsearch $layer_order Metal5] || [lsearch $layer_order $min_layer] < 0} {
  fail "signal routing on $min_layer to $max_layer, above Metal5"
} else {
  pass "signal routing on $min_layer to $max_layer"
}

# Trace each scan chain from its input port to its output port
# Every scan flop of this level must lie on exactly one chain.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flip-flops are not scan flops"
}

# Find what a net feeds through buffers, inverters and the scan output gate
# It returns the flops whose scan input it reaches and whether it reaches
# the given port.
proc scan_successors {net port} {
  set flops {}
  set reaches_port 0
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[$port getNet] eq $net} {
      set reaches_port 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master] ||
                ([string match scan_out_and_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return [list $flops $reaches_port]
}

set chained 0
foreach chain $::env(SCAN_CHAINS) {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$input getNet]
  set length 0
  set reached_output 0
  while {$length <= 20000} {
    lassign [scan_successors $net $output] flops reaches_port
    if {[llength $flops] > 1} {
      fail "chain $chain forks after $length flops into [llength $flops] scan inputs"
      break
    }
    if {[llength $flops] == 0} {
      set reached_output $reaches_port
      break
    }
    set next [lindex $flops 0]
    set name [$next getName]
    if {![dict exists $scan_flops $name]} {
      fail "chain $chain passes $name, which is no scan flop"
      break
    }
    if {[dict get $scan_flops $name] != 0} {
      fail "chain $chain passes $name a second time"
      break
    }
    dict set scan_flops $name 1
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {!$reached_output} {
    fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
  } elseif {$length > 0 && [string match "*stage1_q*" $name]} {
    fail "chain $chain ends on the synchronizer stage $name"
  }
  set chained [expr {$chained + $length}]
  puts "floorplan-check: chain $chain holds $length flops"
}
set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops are on no chain"
} else {
  pass "$chained scan flops on [llength $::env(SCAN_CHAINS)] chains"
}

# Report the verdict
if {$failures > 0} {
  puts "floorplan-check: $level FAILED with $failures faults"
  exit 1
}
puts "floorplan-check: $level PASSED"
