# Clock arrivals inside cta_meas at one corner

source [file join [file dirname [info script]] common.tcl]
set corner [setting HANDOFF_CORNER]
say "clock arrivals of cta_meas at $corner"

read_corner_libraries
read_db [need_file [setting HANDOFF_MEAS_ODB]]
read_spef [need_file [setting HANDOFF_MEAS_SPEF]]
say "loaded cta_meas: [llength [get_cells *]] instances"
read_constraints [setting HANDOFF_CONSTRAINTS]

# Measure from the clock pin at zero slew and without derates
# The view's values count from the pin and are indexed by the pin's slew, so
# the constraints come without their driving cells.
unset_timing_derate
if {[llength [get_clocks -quiet clk_core]] != 1} {
  stop "the constraints define no clock clk_core"
}
set_input_transition 0.0 [get_ports clk_core]

# Registers only: SRAM clock pins and clock gates stay out, as in sign-off's arrivals
set handle [open [setting HANDOFF_PARTITION_ARRIVALS] w]
puts $handle "port\tclk_core\t0.0\t0.0"
set counted 0
set macros 0
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    incr macros
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    stop "no rising arrival of clk_core at [get_full_name $pin]"
  }
  puts $handle [format "register\t%s\t%.6f\t%.6f" [get_full_name $pin] $early $late]
  incr counted
}
close $handle
say "clk_core: arrivals at $counted register clock pins from the clock pin, $macros SRAM clock pins left out"
