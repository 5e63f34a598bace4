# Scan insertion

# This hook runs twice. After the floorplan every flip-flop is swapped for
# its scan twin, and after the first global placement the chains are
# stitched by location. SCAN_CHAINS names the chains of each clock port,
# as clk_core:0-15.

namespace eval scan {
  variable twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
}

proc scan::is_scan_flop {inst} {
  variable twins
  return [expr {[lsearch -exact [dict values $twins] [[$inst getMaster] getName]] >= 0}]
}

# Swap every flip-flop for its scan twin
# The twin keeps the instance name and every connection. The constraints
# are written and read again, since exceptions on the old pins are lost.
proc scan::swap_flops {} {
  variable twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set saved_sdc $::env(OBJECTS_DIR)/scan_swap.sdc
  write_sdc $saved_sdc

  set swapped 0
  set latches 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_dl* $name] && ![string match sg13g2_dlygate* $name]} {
      incr latches
    }
    if {![dict exists $twins $name]} {
      if {[string match sg13g2_df* $name]} {
        error "scan: [$inst getName] is a $name, which has no scan twin"
      }
      continue
    }
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $instance_name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
  }

  read_sdc $saved_sdc
  global_connect
  puts "scan: $swapped flip-flops swapped for scan flip-flops"
  if {$latches > 0} {
    puts "scan: $latches latches stay off the chains"
  }
}

# Follow a clock pin back to the port that drives it
# Buffers, inverters and clock gates are passed. The result is the port
# name and whether the flop sees the falling edge.
proc scan::clock_port {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list {} 0]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return [list {} 0]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set iterm {}
    foreach pin {A CLK} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq {}} {
      return [list {} 0]
    }
  }
  return [list {} 0]
}

proc scan::location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group flops into units that stay together in a chain
# Where a flop's output feeds nothing but the data pin of one other flop,
# as in a synchronizer, the two follow each other in the chain. A
# synchronizer's first stage then never ends a chain, and its output
# still reaches only its second stage.
proc scan::data_units {flops} {
  set successor [dict create]
  set has_predecessor [dict create]
  foreach inst $flops {
    dict set has_predecessor $inst 0
  }
  foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $has_predecessor $next] && $next ne $inst} {
      dict set successor $inst $next
      dict set has_predecessor $next 1
    }
  }

  set units {}
  set visited [dict create]
  foreach inst $flops {
    if {[dict get $has_predecessor $inst]} {
      continue
    }
    set unit {}
    while {$inst ne {} && ![dict exists $visited $inst]} {
      dict set visited $inst 1
      lappend unit $inst
      set inst [expr {[dict exists $successor $inst] ? [dict get $successor $inst] : {}}]
    }
    lappend units $unit
  }
  # Flops on a closed loop of such links have no head; cut the loop anywhere
  foreach inst $flops {
    if {![dict exists $visited $inst]} {
      set unit {}
      while {$inst ne {} && ![dict exists $visited $inst]} {
        dict set visited $inst 1
        lappend unit $inst
        set inst [expr {[dict exists $successor $inst] ? [dict get $successor $inst] : {}}]
      }
      lappend units $unit
    }
  }
  set linked 0
  foreach unit $units {
    if {[llength $unit] > 1} {
      incr linked
    }
  }
  puts "scan: $linked groups of flops kept in data order"
  return $units
}

# Order units into chains of equal length by location
# The flops are cut into vertical stripes of equal count, one a chain, and
# each stripe is walked in columns, down and up in turn, so that every
# chain starts and ends near the north edge.
proc scan::order_chains {units count} {
  set items {}
  set total 0
  foreach unit $units {
    lassign [scan::location [lindex $unit 0]] x y
    lappend items [list $x $y $unit]
    incr total [llength $unit]
  }
  set items [lsort -integer -index 0 $items]

  set chains {}
  set next 0
  set taken 0
  for {set k 0} {$k < $count} {incr k} {
    set target [expr {round(double($total) * ($k + 1) / $count)}]
    set stripe {}
    while {$next < [llength $items]} {
      set item [lindex $items $next]
      set size [llength [lindex $item 2]]
      if {$k < $count - 1 && $taken + $size > $target && [llength $stripe] > 0} {
        break
      }
      lappend stripe $item
      incr taken $size
      incr next
    }
    lappend chains [scan::walk_stripe $stripe]
  }
  return $chains
}

proc scan::walk_stripe {stripe} {
  if {[llength $stripe] == 0} {
    return {}
  }
  set xs [lmap item $stripe {lindex $item 0}]
  set ys [lmap item $stripe {lindex $item 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1.0, $x_high - $x_low)}]
  set height [expr {max(1.0, $y_high - $y_low)}]

  # Choose an even number of columns near sqrt(3 area / flops) wide
  set column_width [expr {sqrt(3.0 * $width * $height / [llength $stripe])}]
  set columns [expr {max(2, 2 * round($width / $column_width / 2.0))}]

  set chain {}
  for {set column 0} {$column < $columns} {incr column} {
    set low [expr {$x_low + $width * $column / $columns}]
    set high [expr {$x_low + $width * ($column + 1) / $columns}]
    set members {}
    foreach item $stripe {
      set x [lindex $item 0]
      if {($x >= $low && $x < $high) || ($column == $columns - 1 && $x >= $high)} {
        lappend members $item
      }
    }
    set order [expr {$column % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $order -index 1 $members] {
      lappend chain {*}[lindex $item 2]
    }
  }
  return $chain
}

# Connect one chain from its scan input to its scan output
proc scan::connect_chain {chain index} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan: ports scan_in\[$index\] and scan_out\[$index\] are missing"
  }

  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  set position 0
  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_$position"]
      $q connect $net
    }
    incr position
  }

  # Take the scan output off its constant and onto the last flop, through
  # an AND with the test mode
  # The last flop may have no reset, so the gate keeps the output known
  # (low) in functional operation.
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    scan::remove_dead_ties $old
  }
  set mode_port [$block findBTerm $::env(SCAN_TEST_PORT)]
  if {$mode_port eq "NULL" || [$mode_port getNet] eq "NULL"} {
    error "scan: test mode port $::env(SCAN_TEST_PORT) is missing or unconnected"
  }
  set last_box [[lindex $chain end] getBBox]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_and_$index"]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [$mode_port getNet]
  set gated_net [odb::dbNet_create $block "scan_chain${index}_gated"]
  [$gate findITerm X] connect $gated_net

  # Buffer the port, as every output port is
  # The buffer is kept from buffer removal, and the stock port buffering
  # passes the port by, because the flow holds the top's test mode at 0.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_buffer_$index"]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated_net
  set out_net [odb::dbNet_create $block "scan_chain${index}_out"]
  [$buffer findITerm X] connect $out_net
  $output connect $out_net
  $buffer setDoNotTouch 1
}

# Remove a tie cell that drives nothing once the scan output has left it
proc scan::remove_dead_ties {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# Stitch the chains of every clock port
proc scan::stitch_chains {} {
  set block [ord::get_db_block]
  set flops_by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![scan::is_scan_flop $inst]} {
      continue
    }
    lassign [scan::clock_port [$inst findITerm CLK]] port falling
    if {$port eq {}} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend flops_by_clock $port [list $inst $falling]
  }

  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  foreach spec $::env(SCAN_CHAINS) {
    lassign [split $spec :] port range
    lassign [split $range -] first last
    if {$last eq {}} {
      set last $first
    }
    if {![dict exists $flops_by_clock $port]} {
      error "scan: no flops on clock port $port"
    }
    set rising {}
    set falling {}
    foreach entry [dict get $flops_by_clock $port] {
      lassign $entry inst edge
      if {$edge} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    dict unset flops_by_clock $port

    set units [scan::data_units $rising]

    set count [expr {$last - $first + 1}]
    set chains [scan::order_chains $units $count]

    # Falling-edge flops end the last chain of their clock
    lset chains end [concat [lindex $chains end] $falling]

    for {set k 0} {$k < $count} {incr k} {
      set index [expr {$first + $k}]
      set chain [lindex $chains $k]
      scan::connect_chain $chain $index
      set position 0
      foreach flop $chain {
        puts $report "$index $position [$flop getName]"
        incr position
      }
      puts [format "scan: chain %2d on %s, %d flops" $index $port [llength $chain]]
    }
  }
  close $report

  if {[dict size $flops_by_clock] > 0} {
    error "scan: flops on clock ports without chains: [dict keys $flops_by_clock]"
  }
}

# Swap after the floorplan, stitch once the cells have their places
set scan_flops 0
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[scan::is_scan_flop $inst]} {
    incr scan_flops
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
if {$scan_flops == 0} {
  scan::swap_flops
} elseif {$placed == $scan_flops} {
  scan::stitch_chains
} else {
  error "scan: $placed of $scan_flops scan flops are placed, so the chains cannot be stitched"
}
