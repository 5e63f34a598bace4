# Race of the core reset into the AHB slave's read data and response

source [file join [file dirname [info script]] common.tcl]
set check race
set mode [setting STA_MODE]
set corner [setting STA_CORNER]
open_results
say "core_rst_n into the AHB slave's registers in $mode at the $corner corner"

# Time through the asynchronous clear of the flip-flops
# The clamps' enable and the new synchronizer's output both follow
# core_rst_n through a clear arc, which the timer skips by default.
set sta_preset_clear_arcs_enabled 1
load_level views $corner
read_constraints [mode_constraints cta_top $mode]

# The pins of each route, by their names in the netlist
proc pins_named {pattern what} {
  set found [get_pins -quiet $pattern]
  if {[llength $found] == 0} {
    stop "no pin $pattern for $what"
  }
  return $found
}
set reset_port [get_ports core_rst_n]

# Take back the hold exception of the asynchronous inputs, so that the
# earliest arrivals are reported too
unset_path_exceptions -hold -from $reset_port
set clamps [pins_named u_iso.u_clamp_br_rdata*.u_cell/X "the read data clamps"]
set read_data [pins_named u_ahb.rdata_q*/D "the read data register"]
set response [pins_named u_ahb.error_q*/D "the response register"]
set stage [setting STA_RACE_STAGE]
set stage_output [pins_named $stage/Q "the hclk stage 2 of the core reset"]

# Earliest and latest arrival of one route
proc route {name through to} {
  set arrivals {}
  foreach side {min max} {
    set paths [find_timing_paths -from $::reset_port -through $through -to $to -path_delay $side -unconstrained \
      -group_path_count 1]
    if {[llength $paths] == 0} {
      stop "no $side path of the $name route"
    }
    set path [lindex $paths 0]
    set point [lindex [get_property $path points] end]
    set arrival [get_property $point arrival]
    lappend arrivals $arrival
    say [format "%-10s %s %7.3f ns to %s" $name $side $arrival [get_full_name [get_property $path endpoint]]]
  }
  return $arrivals
}

lassign [route clamps $clamps $read_data] clamp_min clamp_max
lassign [route response $stage_output $response] response_min response_max
set margin [expr {$clamp_min - $response_max}]
record $mode $corner [format %.4f $clamp_min] [format %.4f $clamp_max] [format %.4f $response_min] [format %.4f $response_max] \
  [format %.4f $margin]
if {$margin <= 0.0} {
  stop [format "the response's latest arrival %.3f ns is not ahead of the clamps' earliest %.3f ns" $response_max $clamp_min]
}
say [format "PASS the response leads the clamped read data by %.3f ns" $margin]
