# Lane accumulate loop in one cycle

source [file join [file dirname [info script]] common.tcl]
set check lanes
set mode [setting STA_MODE]
set corner [setting STA_CORNER]
open_results
say "accumulators of every lane of cta_meas in $mode at the $corner corner"

load_level cta_meas $corner
read_constraints [mode_constraints cta_meas $mode]
set clock [get_clocks -quiet clk_core]
if {[llength $clock] != 1} {
  stop "clk_core is not defined in $mode"
}
set period [get_property $clock period]
say "clk_core period $period ns"
record period $period

# Collect the accumulator registers of each lane
set lanes {}
foreach register [all_registers -cells -edge_triggered] {
  if {[regexp {^u_search\.g_lane\[(\d+)\]\.u_lane\.acc_([iq])_q\[(\d+)\]} [get_full_name $register] -> lane part bit]} {
    dict lappend lanes $lane $register
  }
}
if {![dict size $lanes]} {
  stop "no accumulator register is found"
}
say "[dict size $lanes] lanes with [llength [concat {*}[dict values $lanes]]] accumulator registers"

# Report every path between the accumulators of a lane
# Each start register is reported on its own, with one path to each
# accumulator that it reaches, so that every pair is seen. The expected pairs
# come from the netlist's own fan-out, so that a pair that an exception
# removes shows as missing.
set report [setting STA_LANE_REPORT]
set pairs [open [setting STA_LANE_PAIRS] w]
file delete $report
foreach lane [lsort -integer [dict keys $lanes]] {
  set registers [dict get $lanes $lane]
  record lane $lane [llength $registers]
  set data_pins {}
  foreach register $registers {
    set name [get_full_name $register]
    foreach pin [get_pins -of_objects $register] {
      if {[get_name $pin] eq "D"} {
        dict set data_pins [get_full_name $pin] [list $pin $name]
      }
    }
  }
  set count 0
  foreach register $registers {
    set start [get_full_name $register]
    set clock_pin [get_pins -of_objects $register -filter "is_register_clock"]
    set ends {}
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      set name [get_full_name $pin]
      if {[dict exists $data_pins $name]} {
        lassign [dict get $data_pins $name] data_pin end
        lappend ends $data_pin
        puts $pairs "$lane\t$start\t$end"
        incr count
      }
    }
    if {![llength $ends]} {
      stop "$start reaches no accumulator of its lane"
    }
    report_checks -from $clock_pin -to $ends -path_delay max -unconstrained \
      -group_path_count 1000 -endpoint_path_count 1 -format full -digits 4 >> $report
  }
  say "lane $lane: [llength $registers] registers, $count register pairs reported"
}
close $pairs

record done
say "done"
