# Timing model and abstract of cta_top at one corner

source [file join [file dirname [info script]] common.tcl]
set corner [setting HANDOFF_CORNER]
say "timing model of cta_top at $corner"

load_block
read_constraints [setting HANDOFF_CONSTRAINTS]
if {[llength [all_clocks]] != 3} {
  stop "the constraints define [llength [all_clocks]] clocks, not 3"
}

# Ports whose arcs pass through the partition's timing view
set partition_inputs [get_pins -of_objects [get_cells u_meas] -filter "direction == input"]
set partition_outputs [get_pins -of_objects [get_cells u_meas] -filter "direction == output"]
set handle [open [setting HANDOFF_ESTIMATES] w]
set marked 0
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -to $partition_inputs -path_delay min_max -group_path_count 1]
  } else {
    set paths [find_timing_paths -through $partition_outputs -to $port -path_delay min_max -group_path_count 1]
  }
  if {[llength $paths]} {
    puts $handle [get_full_name $port]
    incr marked
  }
}
close $handle
say "$marked ports have arcs through the partition's view"

write_timing_model -library_name cta_top_$corner [setting HANDOFF_LIB]
say "wrote [setting HANDOFF_LIB]"

# Clock arrivals for the clock tree values
# The timer picks the earliest and latest register with the partition's own
# tree but writes the arrival without it, which at the partition's clock pin
# is the 1.5 ps wire. The values are measured here and replaced in the model.
# Arrivals are taken without derates and with the package's driving cells on
# the ports, as sign-off takes them.
unset_timing_derate
read_constraints [setting HANDOFF_DRIVERS]
set partition [get_cells -filter "ref_name == cta_meas" *]
if {[llength $partition] != 1} {
  stop "[llength $partition] instances of cta_meas, not 1"
}
set handle [open [setting HANDOFF_ARRIVALS] w]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set ports [get_property $clock sources]
  if {[llength $ports] != 1 || [llength [get_ports -quiet [get_full_name $ports]]] != 1} {
    stop "clock $name does not start at one port"
  }
  set period [get_property $clock period]
  set falling [sta::time_sta_ui [lindex [$clock waveform] 1]]
  puts $handle [format "clock\t%s\t%s" $name [get_full_name $ports]]

  # Registers of this level and the partition's clock pin
  # SRAM clock pins are written as macros and take no part in the values.
  set pins [all_registers -clock $name -edge_triggered -clock_pins]
  set gates 0
  set counted 0
  set blocks 0
  set macros 0
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]

    # Take the pin only for its own clock, since a cell with two clock pins
    # is listed under each clock with both
    set clocks [lmap item [get_property $pin clocks] {get_full_name $item}]
    if {[lsearch -exact $clocks $name] < 0} {
      continue
    }
    if {[llength $clocks] != 1} {
      stop "clock pin [get_full_name $pin] has the clocks $clocks"
    }
    if {$cell eq $partition} {
      set kind block
      incr blocks
    } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      set kind macro
      incr macros
    } else {
      set kind register
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $output clocks]]} {
          set kind gate
        }
      }
      if {$kind eq "gate"} {
        incr gates
        continue
      }
    }
    foreach edge {rise fall} {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        stop "no $edge arrival of $name at [get_full_name $pin]"
      }

      # Tell the source edge by the half period that the arrival falls in
      set source rise
      set offset 0.0
      if {$late >= $falling} {
        set source fall
        set offset $falling
      }
      if {$late - $offset >= $period / 2.0 || $early - $offset < 0.0} {
        stop "the $edge arrival of $name at [get_full_name $pin] ($early, $late) is past half a period"
      }
      puts $handle [format "%s\t%s\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f" $kind $name [get_full_name $pin] $edge $source \
        [expr {$early - $offset}] [expr {$late - $offset}] [get_property $pin slew_max_$edge]]
    }
    if {$kind ne "macro"} {
      incr counted
    }
  }
  set reached 0
  foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [lsearch -exact [lmap item $clocks {get_full_name $item}] $name] >= 0} {
      incr reached
    }
  }
  if {$reached != $blocks} {
    stop "clock $name reaches $reached clock pins of the partition, and $blocks are registers"
  }
  say "clock $name: arrivals at $counted clock pins, $blocks of them the partition's,\
    $macros SRAM clock pins and $gates clock gates left out"
}
close $handle

if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  say "wrote $::env(HANDOFF_LEF)"
}
