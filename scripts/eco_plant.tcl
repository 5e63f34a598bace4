# Planted metal-only change

proc plant_error {message} {
  puts "eco-plant: FAIL $message"
  exit 1
}

# Read the final layout
# DEF_FILE and SCAN_CHAIN_FILE give the layout and its chain list, and
# PLANT_DEF and PLANT_CHAINS the copies to write. Only the structure of
# the change matters to the check, not its function.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Read the chain list
set chains {}
set handle [open $::env(SCAN_CHAIN_FILE)]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> chain position name]} {
    plant_error "line '$line' of $::env(SCAN_CHAIN_FILE) is not chain, position and flop"
  }
  dict lappend chains $chain $name
}
close $handle
if {[dict size $chains] == 0} {
  plant_error "$::env(SCAN_CHAIN_FILE) lists no chain"
}

# Pick the link between the second and third flop of the first chain
set chain [lindex [dict keys $chains] 0]
set flops [dict get $chains $chain]
if {[llength $flops] < 3} {
  plant_error "chain $chain holds [llength $flops] flops, at least 3 needed"
}
set before [$block findInst [lindex $flops 1]]
set after [$block findInst [lindex $flops 2]]
if {$before eq "NULL" || $after eq "NULL"} {
  plant_error "flops [lindex $flops 1] and [lindex $flops 2] of chain $chain are not in the layout"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    plant_error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}
set link [pin_net $after SCD]
set clock [pin_net $after CLK]
set reset [pin_net $after RESET_B]
set data_a [pin_net $after D]
set data_b [pin_net $before D]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  plant_error "the level has no scan_en port"
}
set scan_enable [$scan_enable getNet]

# Take the cluster nearest the link's flop
# Cluster c000 stays unused, because another bad input wires its nand2_0.
lassign [$after getLocation] after_x after_y
set best {}
set best_distance {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d{3})_flop$} [$inst getName] -> number] || $number eq "000"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $after_x) + abs($y - $after_y)}]
  if {$best_distance eq {} || $distance < $best_distance} {
    set best $number
    set best_distance $distance
  }
}
if {$best eq {}} {
  plant_error "no spare cluster to plant in"
}

# Free the three spares from their ties
set spares {}
foreach role {mux2 flop nand2_0} {
  set inst [$block findInst "spare_c${best}_$role"]
  if {$inst eq "NULL"} {
    plant_error "cluster c$best has no $role"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      plant_error "spare [$inst getName] already drives [$net getName]"
    }
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match "spare_c${best}_low_*" [$net getName]]} {
        plant_error "spare [$inst getName] is not tied off"
      }
      $iterm disconnect
    }
  }
  dict set spares $role $inst
}
set mux [dict get $spares mux2]
set flop [dict get $spares flop]
set gate [dict get $spares nand2_0]

# Wire the flop into the chain behind the mux
# The mux selects the chain's link while scan_en is high, as a change
# puts a spare flop on a chain.
set flop_d [odb::dbNet_create $block plant_flop_d]
set flop_q [odb::dbNet_create $block plant_flop_q]
set gate_y [odb::dbNet_create $block plant_gate_y]
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $flop_q
[$flop findITerm Q] connect $flop_q
[$flop findITerm D] connect $flop_d
[$flop findITerm CLK] connect $clock
[$flop findITerm RESET_B] connect $reset
[$mux findITerm X] connect $flop_d
[$mux findITerm A1] connect $link
[$mux findITerm A0] connect $gate_y
[$mux findITerm S] connect $scan_enable
[$gate findITerm Y] connect $gate_y
[$gate findITerm A] connect $data_a
[$gate findITerm B] connect $data_b
puts "eco-plant: spare_c${best}_flop between [lindex $flops 1] and [lindex $flops 2] of chain $chain, behind spare_c${best}_mux2, with spare_c${best}_nand2_0 on its functional input"

# Write the layout and the chain list
write_def $::env(PLANT_DEF)
set handle [open $::env(PLANT_CHAINS) w]
dict for {number names} $chains {
  if {$number eq $chain} {
    set names [linsert $names 2 [$flop getName]]
  }
  set position 0
  foreach name $names {
    puts $handle "$number $position $name"
    incr position
  }
}
close $handle
puts "eco-plant: wrote $::env(PLANT_DEF) and $::env(PLANT_CHAINS)"
