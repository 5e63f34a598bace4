# Floorplan, scan and spare targets of a level

# Usage: openroad -exit -no_init scripts/check_floorplan.tcl, with LEVEL,
# DEF_FILE, LEF_FILES, ROUTING_LAYERS (min and max) and SCAN_CHAINS in the
# environment. Every failed rule prints a FAIL line, and the script exits 1.
# DEF_STAGE=final judges a final layout, SPARES_USED_ALLOWED=1 accepts the
# spares that a metal-only change wired in, and SCAN_CHAIN_FILE names a
# chain list (chain, position, flop on each line) that the traced chains
# must match.

set level $::env(LEVEL)
set failures 0

proc setting {name default allowed} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $default
  }
  if {$::env($name) ni $allowed} {
    error "floorplan-check: $name is $::env($name), expected one of $allowed"
  }
  return $::env($name)
}
set def_stage [setting DEF_STAGE placed {placed final}]
set spares_used_allowed [setting SPARES_USED_ALLOWED 0 {0 1}]
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : ""}]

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
if {$def_stage ne "placed" || $spares_used_allowed} {
  puts "floorplan-check: $def_stage layout [file tail $::env(DEF_FILE)], used spares [expr {$spares_used_allowed ? "accepted" : "refused"}]"
}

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
  set power_net VDD_SW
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
  set power_net VDD_AON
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
if {$def_stage eq "final"} {
  puts [format "floorplan-check: skip utilization %.3f not judged, because the range %.2f to %.2f holds for the placed level and the final layout adds the clock tree and the repair buffers" \
    $utilization $low $high]
} elseif {$utilization < $low || $utilization > $high} {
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
# Spare flip-flops are tied off and stay outside scan, so they are left out.
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]] && ![string match spare_c* [$inst getName]]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flip-flops are not scan flops"
}

# Find the scan muxes ahead of used spare flip-flops
# A spare flip-flop has no scan input, so a change puts a spare mux2 on
# scan_en ahead of its D. The mux input that shift selects then stands in
# for SCD. The parity counts the inverters between scan_en and the select.
set scan_muxes {}
if {$spares_used_allowed} {
  set scan_enables {}
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "the level has no scan_en port to find the scan muxes of used spare flip-flops"
    set pending {}
  } else {
    set pending [list [list [$port getNet] 0]]
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[dict exists $scan_enables [$net getName]]} {
      continue
    }
    dict set scan_enables [$net getName] $parity
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]} {
        continue
      }
      set next_parity [expr {[string match sg13g2_inv* $master] ? 1 - $parity : $parity}]
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] $next_parity]
        }
      }
    }
  }

  foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]] || ![regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
      continue
    }
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      continue
    }
    dict set scan_flops [$inst getName] 0
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$d getNet] getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || ![regexp {^sg13g2_mux2_} [[$driver getMaster] getName]]} {
        continue
      }
      set select [[$driver findITerm S] getNet]
      if {$select ne "NULL" && [dict exists $scan_enables [$select getName]]} {
        set shift_input [expr {[dict get $scan_enables [$select getName]] ? "A0" : "A1"}]
        dict set scan_muxes "[$driver getName]/$shift_input" $inst
        puts "floorplan-check: used spare [$inst getName] shifts through [$driver getName]/$shift_input on [$select getName]"
      }
    }
  }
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
      } elseif {[dict exists $::scan_muxes "[$inst getName]/[[$iterm getMTerm] getName]"]} {
        lappend flops [dict get $::scan_muxes "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master] || [dict exists $::output_gates [$inst getName]]} {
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

# Find the AND gate ahead of each scan output port
# The routed repair renames and remaps that gate (scan_out_and_12 became
# remap25213 in one partition), so it is found through the buffers behind
# the port. Its other input is the test mode, which no chain reaches.
set output_gates {}
foreach chain $::env(SCAN_CHAINS) {
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_and2_* $master]} {
      dict set output_gates [$driver getName] $chain
      break
    }
    if {![regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
}

set chained 0
set traced {}
foreach chain $::env(SCAN_CHAINS) {
  dict set traced $chain {}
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
    dict lappend traced $chain $name
    incr length
    set net [[$next findITerm Q] getNet]
  }
  # A used spare flip-flop keeps its spare name, so its output net tells
  # the synchronizer stage.
  if {!$reached_output} {
    fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
  } elseif {$length > 0 && [string match "*stage1_q*" $name]} {
    fail "chain $chain ends on the synchronizer stage $name"
  } elseif {$length > 0 && $spares_used_allowed && [string match "*stage1_q*" [$net getName]]} {
    fail "chain $chain ends on $name, the synchronizer stage [$net getName]"
  }
  set chained [expr {$chained + $length}]
  puts "floorplan-check: chain $chain holds $length flops"
}
set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unchained
    if {[string match spare_c* $name]} {
      fail "used spare flip-flop $name is on no chain"
    }
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops are on no chain"
} else {
  pass "$chained scan flops on [llength $::env(SCAN_CHAINS)] chains"
}

# Compare the traced chains with the chain list
if {$chain_file ne ""} {
  set listed {}
  set unparsed 0
  if {[catch {open $chain_file} handle]} {
    fail "chain list $chain_file cannot be read"
  } else {
    set line_number 0
    while {[gets $handle line] >= 0} {
      incr line_number
      if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> chain position name]} {
        fail "line $line_number of $chain_file is not chain, position and flop"
        incr unparsed
        continue
      }
      if {$chain ni $::env(SCAN_CHAINS)} {
        fail "line $line_number of $chain_file lists chain $chain, which is not a chain of $level"
        incr unparsed
        continue
      }
      if {![dict exists $listed $chain]} {
        dict set listed $chain {}
      }
      if {$position != [llength [dict get $listed $chain]]} {
        fail "line $line_number of $chain_file gives position $position out of order"
        incr unparsed
      }
      dict lappend listed $chain $name
    }
    close $handle
    set differing 0
    foreach chain $::env(SCAN_CHAINS) {
      set want [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
      set have [dict get $traced $chain]
      if {$want eq $have} {
        continue
      }
      incr differing
      for {set index 0} {[lindex $want $index] eq [lindex $have $index]} {incr index} {}
      fail [format "chain %s differs from the chain list at position %d, traced %s, listed %s" $chain $index \
        [expr {$index < [llength $have] ? [lindex $have $index] : "the end"}] \
        [expr {$index < [llength $want] ? [lindex $want $index] : "the end"}]]
    }
    if {$differing == 0 && $unparsed == 0} {
      pass "[llength $::env(SCAN_CHAINS)] traced chains match $chain_file flop by flop"
    }
  }
}

# Spare cell clusters
# Every spare is named spare_cNNN_<role>. A role may take any drive of its
# function, and the tie cells drive the nets spare_cNNN_low_K.
set spare_roles {
  nand2_0 {^sg13g2_nand2_\d+$} nand2_1 {^sg13g2_nand2_\d+$}
  nor2_0 {^sg13g2_nor2_\d+$} nor2_1 {^sg13g2_nor2_\d+$}
  inv_0 {^sg13g2_inv_\d+$} inv_1 {^sg13g2_inv_\d+$}
  mux2 {^sg13g2_mux2_\d+$} aoi21 {^sg13g2_a21oi_\d+$} oai21 {^sg13g2_o21ai_\d+$}
  xor2 {^sg13g2_xor2_\d+$} buffer_1 {^sg13g2_buf_\d+$} buffer_4 {^sg13g2_buf_\d+$}
  flop {^sg13g2_dfrbpq?_\d+$}
  tie_0 {^sg13g2_tielo$} tie_1 {^sg13g2_tielo$} tie_2 {^sg13g2_tielo$} tie_3 {^sg13g2_tielo$}
}
set spare_reach 200.0
set spare_spread 40.0
set row_step 5.0

# Collect the spares by cluster
set clusters {}
set standard_cells 0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {fill|decap|tap} [$master getName]]} {
    continue
  }
  incr standard_cells
  set name [$inst getName]
  if {![string match spare_c* $name]} {
    continue
  }
  incr spare_cells
  if {![regexp {^spare_c(\d{3})_(\w+)$} $name -> number role]} {
    fail "spare $name does not follow spare_cNNN_<role>"
    continue
  }
  dict lappend clusters $number $inst
}
set cluster_count [dict size $clusters]
puts [format "floorplan-check: %s spares %d clusters, %d cells, %.2f%% of %d standard cells (fill, tap and decap not counted)" \
  $level $cluster_count $spare_cells [expr {$standard_cells > 0 ? 100.0 * $spare_cells / $standard_cells : 0.0}] $standard_cells]
if {$cluster_count == 0} {
  fail "no spare clusters on $power_net"
}

# Check each cluster's roles, spread and placement
set centres {}
set widest 0.0
set misplaced 0
set movable {}
dict for {number insts} $clusters {
  set x_min {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x_min eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    } else {
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
  }
  set centre_x [expr {($x_min + $x_max) / 2.0}]
  set centre_y [expr {($y_min + $y_max) / 2.0}]
  lappend centres [list $number $centre_x $centre_y]

  foreach {role pattern} $spare_roles {
    set inst [$block findInst "spare_c${number}_$role"]
    if {$inst eq "NULL"} {
      fail "spare cluster c$number has no $role"
    } elseif {![regexp $pattern [[$inst getMaster] getName]]} {
      fail "spare [$inst getName] is a [[$inst getMaster] getName], which cannot serve as $role"
    }
  }
  foreach inst $insts {
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) + \
      abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)) / $dbu}]
    set widest [expr {max($widest, $distance)}]
    if {$distance > $spare_spread} {
      fail [format "spare %s lies %.1f um from its cluster centre, at most %.0f allowed" [$inst getName] $distance $spare_spread]
      incr misplaced
    }
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} {
      fail "spare [$inst getName] is not placed"
      incr misplaced
    } elseif {$status ni {FIRM LOCKED}} {
      lappend movable "[$inst getName] $status"
    }
  }
}
if {[llength $movable] > 0} {
  fail "spares not fixed from placement on: [llength $movable], the first [lindex $movable 0]"
  incr misplaced
}
if {$cluster_count > 0 && $misplaced == 0} {
  pass [format "spares fixed, every one within %.1f um of its cluster centre, at most %.0f allowed" $widest $spare_spread]
}

# Check that spares connect only to their own tie nets
# A spare input must sit on a tie net, and a gate or flip-flop output must
# be open, so that no spare can join a scan chain or the logic.
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^spare_c(\d{3})_low_\d+$} $name -> number]} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    fail "tie net $name reaches a port"
  }
  foreach iterm [$net getITerms] {
    if {![string match "spare_c${number}_*" [[$iterm getInst] getName]]} {
      fail "tie net $name reaches [[$iterm getInst] getName], which is no spare of cluster c$number"
    }
  }
}
set open_outputs 0
set loose_pins 0
set unused_cells {}
set used_spares {}
if {!$spares_used_allowed} {
  dict for {number insts} $clusters {
    foreach inst $insts {
      set is_tie [string match "*tie*" [[$inst getMaster] getName]]
      set faults $loose_pins
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal] && !$is_tie} {
          if {$net ne "NULL"} {
            fail "spare output $pin drives [$net getName]"
            incr loose_pins
          } else {
            incr open_outputs
          }
        } elseif {$net eq "NULL"} {
          fail "spare pin $pin is open"
          incr loose_pins
        } elseif {![regexp "^spare_c${number}_low_\\d+$" [$net getName]]} {
          fail "spare pin $pin is on [$net getName], which is no tie net of cluster c$number"
          incr loose_pins
        }
      }
      if {$loose_pins == $faults} {
        dict lappend unused_cells $number $inst
      }
    }
  }
  if {$cluster_count > 0 && $loose_pins == 0} {
    pass "$open_outputs spare outputs open and every spare input tied within its cluster"
  }
} else {
  # Sort the spares into used and unused
  # A used spare has its inputs on design nets and every connected output
  # driving a load.
  dict for {number insts} $clusters {
    foreach inst $insts {
      set name [$inst getName]
      set is_tie [string match "*tie*" [[$inst getMaster] getName]]
      set held {}
      set joined {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set net [$iterm getNet]
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal] && !$is_tie} {
          if {$net ne "NULL"} {
            lappend outputs $iterm
          }
        } elseif {$net eq "NULL"} {
          fail "spare pin $pin is open"
          incr loose_pins
        } elseif {[regexp "^spare_c${number}_low_\\d+$" [$net getName]]} {
          lappend held [[$iterm getMTerm] getName]
        } elseif {$is_tie || [regexp {^spare_c\d{3}_low_\d+$} [$net getName]]} {
          fail "spare pin $pin is on [$net getName], which is no tie net of cluster c$number"
          incr loose_pins
        } else {
          lappend joined "[[$iterm getMTerm] getName] on [$net getName]"
        }
      }
      if {$is_tie} {
        dict lappend unused_cells $number $inst
        continue
      }
      if {[llength $joined] == 0 && [llength $outputs] == 0} {
        incr open_outputs
        dict lappend unused_cells $number $inst
        continue
      }
      if {[llength $joined] == 0} {
        fail "spare output $name/[[[lindex $outputs 0] getMTerm] getName] drives [[[lindex $outputs 0] getNet] getName], while every input is still tied"
        incr loose_pins
        continue
      }
      if {[llength $outputs] == 0} {
        fail "spare $name is half used, with [join $joined {, }] and its output open"
        incr loose_pins
        continue
      }
      set drives {}
      foreach output $outputs {
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
          if {$iterm ne $output && [$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
        foreach bterm [$net getBTerms] {
          lappend loads "port [$bterm getName]"
        }
        set pin [[$output getMTerm] getName]
        if {[regexp {^spare_c\d{3}_low_\d+$} [$net getName]]} {
          fail "spare output $name/$pin drives the tie net [$net getName]"
          incr loose_pins
        } elseif {[llength $loads] == 0} {
          fail "spare output $name/$pin drives [$net getName], which has no load"
          incr loose_pins
        } else {
          set shown [lrange [lsort $loads] 0 3]
          if {[llength $loads] > 4} {
            lappend shown "[expr {[llength $loads] - 4}] more"
          }
          lappend drives "$pin drives [$net getName] ([llength $loads] loads: [join $shown {, }])"
        }
      }
      if {[llength $drives] == [llength $outputs]} {
        regexp {^spare_c\d{3}_(\w+)$} $name -> role
        puts "floorplan-check: used spare $name as $role ([[$inst getMaster] getName]), [join $drives {, }]"
        lappend used_spares $name
      }
      # A tie left on a used spare holds its output at one value, or its
      # flip-flop in reset, so every input of a used spare must be wired.
      if {[llength $held] > 0} {
        fail "used spare $name still has [join $held {, }] on its cluster's tie net"
        incr loose_pins
      }
    }
  }
  if {$cluster_count > 0 && $loose_pins == 0} {
    pass "$open_outputs spare outputs open and every unused spare input tied within its cluster"
    if {[llength $used_spares] == 0} {
      pass "no spare used"
    } else {
      pass "[llength $used_spares] spares used, each with an input on a design net and its output driving a load"
    }
  }
}

# Check the spares' supply pins where the DEF connects them
set supply [$block findNet $power_net]
if {$supply eq "NULL" || [llength [$supply getITerms]] == 0} {
  puts "floorplan-check: supply pins of spares not checked, the DEF connects no cell to $power_net"
} else {
  set wrong_supply 0
  dict for {number insts} $clusters {
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? $power_net : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
          fail "spare pin [$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], expected $wanted"
          incr wrong_supply
        }
      }
    }
  }
  if {$wrong_supply == 0 && $cluster_count > 0} {
    pass "supply pins of $spare_cells spares on $power_net and VSS"
  }
}

# Find the row point farthest from every spare cluster
# Points lie on each row's centre line at the given step and at both ends.
# The result is the distance, the point, the nearest cluster and the count
# of points beyond the reach, all in database units.
proc farthest_row_point {rows centres step reach} {
  set worst -1
  set worst_point {}
  set beyond 0
  set points 0
  foreach row $rows {
    lassign $row x_min x_max y
    set nearby {}
    foreach centre $centres {
      lassign $centre number centre_x centre_y
      lappend nearby [list [expr {abs($centre_y - $y)}] $centre_x $number]
    }
    set nearby [lsort -real -index 0 $nearby]
    for {set x $x_min} {1} {set x [expr {min($x + $step, $x_max)}]} {
      set best Inf
      set best_number {}
      foreach entry $nearby {
        lassign $entry dy centre_x number
        if {$dy >= $best} {
          break
        }
        set distance [expr {$dy + abs($centre_x - $x)}]
        if {$distance < $best} {
          set best $distance
          set best_number $number
        }
      }
      incr points
      if {$best > $reach} {
        incr beyond
      }
      if {$best > $worst} {
        set worst $best
        set worst_point [list $x $y $best_number]
      }
      if {$x >= $x_max} {
        break
      }
    }
  }
  return [list $worst $worst_point $beyond $points]
}

# Check the spare coverage of every row
# After a change only the clusters that still hold an unused spare count,
# each from the centre of its unused cells.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set coverage_centres $centres
set coverage_name "a spare cluster"
if {$spares_used_allowed} {
  set coverage_centres {}
  set coverage_name "a cluster with unused spares"
  dict for {number insts} $unused_cells {
    set boxes {}
    set gates 0
    foreach inst $insts {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![string match "*tie*" [[$inst getMaster] getName]]} {
        incr gates
      }
    }
    if {$gates == 0} {
      continue
    }
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    lappend coverage_centres [list $number [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]
  }
  puts "floorplan-check: [llength $coverage_centres] of $cluster_count clusters still hold unused spares"
}
lassign [farthest_row_point $rows $coverage_centres [expr {$row_step * $dbu}] [expr {$spare_reach * $dbu}]] \
  worst worst_point beyond points
lassign $worst_point worst_x worst_y worst_number
if {[llength $rows] == 0} {
  fail "the level has no rows to check for spare coverage"
} elseif {[llength $coverage_centres] == 0} {
  fail "none of $points row points lies within [format %.0f $spare_reach] um of $coverage_name"
} else {
  set where [format "%.1f um at %.2f, %.2f from cluster c%s" [expr {$worst / $dbu}] \
    [expr {double($worst_x) / $dbu}] [expr {double($worst_y) / $dbu}] $worst_number]
  if {$beyond > 0} {
    fail [format "%d of %d row points lie beyond %.0f um of %s, the farthest %s" \
      $beyond $points $spare_reach $coverage_name $where]
  } else {
    pass [format "%d row points within %.0f um of %s, the farthest %s" $points $spare_reach $coverage_name $where]
  }
}

# Check the reach of every role
# Every row point must lie within the reach of an unused spare of each
# role, measured to the spare cell's own centre. The two NAND2, NOR2 and
# inverter spares of a cluster serve one role each. Once a change has
# used spares, the figures are printed and not judged, because a used
# mux2 or flop leaves the rows round its cluster to the next cluster's,
# up to 360 um away on the lattice.
set role_judged [expr {!$spares_used_allowed || [llength $used_spares] == 0}]
set reach_roles {
  nand2 {nand2_0 nand2_1} nor2 {nor2_0 nor2_1} inv {inv_0 inv_1} mux2 mux2
  aoi21 aoi21 oai21 oai21 xor2 xor2 buffer_1 buffer_1 buffer_4 buffer_4 flop flop
}
set role_worst -1
set role_worst_line {}
set role_faults 0
foreach {role members} $reach_roles {
  set spots {}
  dict for {number insts} $unused_cells {
    foreach inst $insts {
      regexp {^spare_c\d{3}_(\w+)$} [$inst getName] -> member
      if {$member in $members} {
        set box [$inst getBBox]
        lappend spots [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
  }
  if {[llength $rows] == 0} {
    break
  }
  if {[llength $spots] == 0} {
    if {$role_judged} {
      fail "no unused $role spare is left, so no row point lies within [format %.0f $spare_reach] um of one"
    } else {
      puts "floorplan-check: no unused $role spare is left, not judged after a change"
    }
    incr role_faults
    continue
  }
  lassign [farthest_row_point $rows $spots [expr {$row_step * $dbu}] [expr {$spare_reach * $dbu}]] \
    worst worst_point beyond points
  lassign $worst_point worst_x worst_y worst_name
  set where [format "%.1f um at %.2f, %.2f from %s" [expr {$worst / $dbu}] \
    [expr {double($worst_x) / $dbu}] [expr {double($worst_y) / $dbu}] $worst_name]
  if {$beyond > 0} {
    set line [format "%d of %d row points lie beyond %.0f um of an unused %s, the farthest %s (%d unused)" \
      $beyond $points $spare_reach $role $where [llength $spots]]
    if {$role_judged} {
      fail $line
    } else {
      puts "floorplan-check: $line, not judged after a change"
    }
    incr role_faults
  } else {
    pass [format "%d row points within %.0f um of an unused %s, the farthest %s (%d unused)" \
      $points $spare_reach $role $where [llength $spots]]
  }
  if {$worst > $role_worst} {
    set role_worst $worst
    set role_worst_line "$role, $where"
  }
}
if {$role_worst >= 0} {
  puts "floorplan-check: farthest row point of any role $role_worst_line, $role_faults of [expr {[llength $reach_roles] / 2}] roles beyond [format %.0f $spare_reach] um"
}

# Front-end pin registers
# The first register behind each fe_ input and the register that drives
# fe_gain_hold stand beside their pins, reached through buffers and
# inverters. A register is any cell with a CLK pin.
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]
}

proc registers_after {net} {
  set registers {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

proc register_before {net} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    if {![is_repeater $driver]} {
      return {}
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

if {$level eq "cta_meas"} {
  set register_reach 100.0
  set fe_ports 0
  set fe_worst -1
  set fe_worst_name {}
  set fe_bterms {}
  foreach bterm [$block getBTerms] {
    if {[string match fe_* [$bterm getName]]} {
      lappend fe_bterms [list [$bterm getName] $bterm]
    }
  }
  foreach entry [lsort -dictionary -index 0 $fe_bterms] {
    lassign $entry port bterm
    incr fe_ports
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      fail "port $port has no net"
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      set registers [register_before $net]
    } else {
      set registers [registers_after $net]
    }
    if {[llength $registers] == 0} {
      fail "port $port reaches no register through buffers and inverters"
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach inst $registers {
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set line [format "%s register %s %.1f um from its pin" $port [$inst getName] $distance]
      if {$distance > $register_reach} {
        fail "$line, at most [format %.0f $register_reach] allowed"
      } else {
        puts "floorplan-check: $line"
      }
      if {$distance > $fe_worst} {
        set fe_worst $distance
        set fe_worst_name "$port register [$inst getName]"
      }
    }
  }
  if {$fe_ports == 0} {
    fail "the level has no fe_ ports"
  } else {
    puts [format "floorplan-check: farthest front-end register %s, %.1f um from its pin, of %d fe_ ports" \
      $fe_worst_name $fe_worst $fe_ports]
  }
}

# Report the verdict
if {$failures > 0} {
  puts "floorplan-check: $level FAILED with $failures faults"
  exit 1
}
puts "floorplan-check: $level PASSED"
