# Standalone constraints of one mode and corner

source [file join [file dirname [info script]] common.tcl]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set output [setting HANDOFF_SDC]
say "constraints of $mode at $corner"

load_block
read_constraints [setting HANDOFF_SOURCE_SDC]

# Write the constraints as the timer holds them
set written [file rootname $output].written.sdc
write_sdc -no_timestamp -digits 4 $written
set handle [open $written]
set lines [split [read $handle] "\n"]
close $handle

# Replace each reference pin by its clock arrival at this corner
# The timer counts a -max delay from the late arrival at the reference pin
# and a -min delay from the early one, so the plain value adds that arrival
# to an input delay and takes it from an output delay.
set body {}
set references {}
foreach line $lines {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command value before pin after]} {
    if {[string match "*reference_pin*" $line]} {
      stop "unparsed line with a reference pin: $line"
    }
    lappend body $line
    continue
  }
  if {[string match "*-clock_fall*" $line]} {
    stop "a reference pin on a falling clock edge is not handled: $line"
  }
  set sides {}
  foreach side {min max} {
    if {[string match "*-$side *" "$before "]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock]} {
    stop "no clock in: $line"
  }
  set reference [get_pins -quiet $pin]
  if {[llength $reference] != 1} {
    stop "reference pin $pin is not found"
  }
  foreach side $sides {
    set arrival [get_property $reference arrival_${side}_rise]
    if {![string is double -strict $arrival]} {
      stop "no $side arrival at $pin"
    }
    dict set references $clock $side [list $pin $arrival]
    set plain [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set words [regsub -all { -(min|max)} $before ""]
    lappend body [format "%s %.4f %s -%s %s" $command $plain $words $side $after]
  }
}
if {![dict size $references]} {
  stop "no port delay with a reference pin was found in $written"
}

# Write the file with the latencies that it holds
set handle [open $output w]
puts $handle "# cta_top, mode $mode, corner $corner"
puts $handle "#"
puts $handle "# Port delays count from the edge at the clock port. Each holds the budget"
puts $handle "# of the specification plus the clock latency of the register that the"
puts $handle "# budgets refer to, late for -max and early for -min, with the derates."
dict for {clock sides} $references {
  set text {}
  dict for {side item} $sides {
    lappend text [format "%s %.4f ns" [expr {$side eq "max" ? "late" : "early"}] [lindex $item 1]]
  }
  puts $handle [format "# %s: %s, at %s" $clock [join $text ", "] [lindex [dict get $sides max] 0]]
}
puts $handle ""
puts $handle [join $body "\n"]
close $handle
file delete $written
say "wrote $output with [llength $body] commands"
