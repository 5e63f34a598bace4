# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Take the level's routed setup margin where it sets one
if {[env_var_exists_and_non_empty ROUTED_SETUP_SLACK_MARGIN]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ROUTED_SETUP_SLACK_MARGIN)
}
set block [ord::get_db_block]

# Extract the routed wires and time them
# Sign-off scales the extracted capacitance by corner (1.12 slow, 0.88 fast),
# so each corner reads its own scaled copy, or the slow corner reads
# 0.4 ns optimistic on long nets.
proc extract_routes {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/5_4_eco.spef
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set corner_spef $::env(OBJECTS_DIR)/5_4_eco_$corner.spef
    set in [open $spef]
    set out [open $corner_spef w]
    while {[gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $out $line
    }
    close $in
    close $out
  }
  read_routes
}

# Read each corner's scaled parasitics
proc read_routes {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco_$corner.spef
  }
}

# Extract, then read the constraints on the extracted tree
# The port budgets count from a register near the mean clock arrival.
# The constraints of the tree step name the register that was nearest on
# the placement's estimate, and the routed tree and the repair's SRAM
# read delay cells move it. The parasitics are read once more, because
# the arrivals that the constraints ask for fix each net's reduced model.
proc time_routes {} {
  extract_routes
  port_reference::read_constraints $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  port_reference::report
  read_routes
}

# Record each cell's master, place and nets
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $states
}

# Put a delay cell ahead of each data pin whose hold is under the margin
# The repair's own hold fix left an SRAM data input of the partition at
# +0.002 ns through three rounds on one layout, so a later round mends the
# few ends that remain by hand. Returns the number of cells added.
proc delay_hold_ends {margin cell} {
  set added 0
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $pin is_clock]} {
      continue
    }
    set name "hold_end_[incr ::hold_end_serial]"
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name $name
    puts [format "eco: %s ahead of %s, hold %.3f ns" $cell [get_full_name $pin] [get_property $path slack]]
    incr added
  }
  return $added
}
set ::hold_end_serial 0

# Take hold delay cells off setup paths that the routed hold no longer needs
# Hold repair before routing puts its delay cells where the estimated
# wires and tree ask for them. On the partition of release 2.2 the west
# inputs' registers then kept a 0.65 ns delay cell each, while routed hold
# at fast stood 0.37 ns above zero, and their setup was the partition's
# worst. A cell that the hold repair inserted (named hold*) on a path
# under the setup limit goes, one at a time and the worst setup first, if
# the worst hold through its output, less its own delay at the hold scene
# and a tenth more, stays at the hold margin or over. A path's cells go
# only until its setup reaches the limit. Returns the number removed.
proc trim_hold_cells {setup_limit hold_margin hold_scene} {
  set removed 0
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $setup_limit -sort_by_slack] {
    lappend ends [get_property $path endpoint]
  }
  foreach end $ends {
    set path [lindex [find_timing_paths -path_delay max -to $end] 0]
    if {$path eq "" || [get_property $path slack] >= $setup_limit} {
      continue
    }
    # The path's inserted hold cells, the slowest first
    set cells {}
    set points [get_property $path points]
    for {set i 1} {$i < [llength $points]} {incr i} {
      set pin [get_property [lindex $points $i] pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![string match hold* [get_full_name $cell]]} {
        continue
      }
      set delay [expr {[get_property [lindex $points $i] arrival] - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
      lappend cells [list $delay [get_full_name $cell] [get_full_name $pin]]
    }
    foreach entry [lsort -real -decreasing -index 0 $cells] {
      lassign $entry delay name out
      set hold_path [lindex [find_timing_paths -path_delay min -through [get_pins $out] -scenes $hold_scene] 0]
      if {$hold_path eq ""} {
        continue
      }
      set hold [get_property $hold_path slack]
      set hold_points [get_property $hold_path points]
      set cell_delay {}
      for {set i 1} {$i < [llength $hold_points]} {incr i} {
        if {[get_full_name [get_property [lindex $hold_points $i] pin]] eq $out} {
          set cell_delay [expr {[get_property [lindex $hold_points $i] arrival] - [get_property [lindex $hold_points [expr {$i - 1}]] arrival]}]
        }
      }
      if {$cell_delay eq ""} {
        error "eco: no hold arrival at $out"
      }
      set left [expr {$hold - 1.1 * $cell_delay}]
      if {$left < $hold_margin} {
        puts [format "eco: kept %s ahead of %s, hold %.3f ns less %.3f ns" $name [get_full_name $end] $hold $cell_delay]
        continue
      }
      set setup [get_property $path slack]
      set master [get_property [get_cells $name] ref_name]
      remove_buffers $name
      if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "eco: $name was not removed"
      }
      incr removed
      set path [lindex [find_timing_paths -path_delay max -to $end] 0]
      puts [format "eco: removed %s (%s) ahead of %s, setup %.3f to %.3f ns, hold %.3f ns less %.3f ns" \
        $name $master [get_full_name $end] $setup [get_property $path slack] $hold $cell_delay]
      if {[get_property $path slack] >= $setup_limit} {
        break
      }
    }
  }
  return $removed
}

source flow/corners.tcl
source flow/sram_clocks.tcl
source flow/port_reference.tcl
set ::clock_tree_built 1

# Take the kit's via resistances, as sign-off does
# With the platform's, the routed repair read the partition's clock tree
# about 70 ps early and passed an SRAM data input at +0.11 ns of hold that
# sign-off read at +0.03 ns.
source flow/cut_resistance.tcl
set_cut_resistances $::env(TECH_LEF)
time_routes

# Repair where setup or hold is under the margin that repair keeps
# Each round repairs, legalizes the changed cells and routes their nets
# again. The new wires move hold by some picoseconds, so at 7.5 ns one
# round left the partition's SRAM data inputs at 0.087 ns of hold against
# 0.11 ns. Later rounds run while hold or a limit is still missed. They
# repair setup too, where it is under the routed margin, so they also size
# some cells on the worst setup paths (25 and 6 cells in rounds two and
# three on that layout).
lassign [report_corners routed] setup hold
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance limits broken on the extracted wires"
set missed [expr {$setup < $::env(SETUP_SLACK_MARGIN) || $hold < $::env(HOLD_SLACK_MARGIN) || $electrical > 0}]
set late_srams [sram_clocks::count_below 0.02]
set rounds 3
set round 0
while {($missed || $late_srams > 0) && $round < $rounds} {
  incr round
  puts "eco: repair round $round"
  set before [cell_states]
  remove_fillers
  global_route -start_incremental
  if {$late_srams > 0} {
    sram_clocks::delay_registers 0.02 $::env(SRAM_CLOCK_DELAY_CELL)
  }
  if {$round == 1 && $setup < $::env(SETUP_SLACK_MARGIN)} {
    set trimmed [trim_hold_cells $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) fast]
    puts "eco: $trimmed hold cells taken off setup paths"
  }
  # Delay the data of the ends that a round of repair left under the hold margin
  if {$round > 1 && $hold < $::env(HOLD_SLACK_MARGIN)} {
    delay_hold_ends $::env(HOLD_SLACK_MARGIN) $::env(HOLD_DELAY_CELL)
  }
  # Buffer and size for the limits first, with 10% in hand for the
  # sign-off's own extraction
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing_helper {*}$::env(ROUTED_REPAIR_ARGS)

  # Mend the limits again where hold repair put a weak delay cell on a
  # long wire
  repair_design -slew_margin 10 -cap_margin 10

  # Legalize only what changed
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
        }
        continue
      }
    }
    lappend changed $inst
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco: [llength $changed] cells added, resized or moved"

  # Take the wires off every net whose pins changed or moved
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] 1
      }
    }
  }
  set after [cell_states]
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach net_name [lindex $state 2] {
        dict set touched $net_name 1
      }
    }
  }
  set unwired 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "eco: wires of $unwired nets taken off for routing again"

  # Route the changed nets again
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args

  # Repair antennas that the new wires break
  for {set antenna_round 0} {$antenna_round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr antenna_round} {
    if {[check_antennas] == 0} {
      break
    }
    repair_antennas
    detailed_route {*}$route_args
  }
  global_connect

  time_routes
  lassign [report_corners "repaired $round"] setup hold
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco: $electrical slew and capacitance limits broken after round $round"
  set missed [expr {$hold < $::env(HOLD_SLACK_MARGIN) || $electrical > 0}]
  set late_srams [sram_clocks::count_below 0.02]
}
if {$round == 0} {
  puts "eco: timing met on the routed database, nothing to repair"
} elseif {$missed} {
  puts [format "eco: hold %.3f ns or a limit still missed after %d rounds" $hold $round]
}

# Check the SRAM clocks on the extracted tree
sram_clocks::check

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
