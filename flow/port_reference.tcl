# Port budget reference

# The port budgets count from the register whose clock arrival lies nearest
# the mean of the clock's registers. The helper's copy in the place-and-
# route tool counts SRAM clock pins among those registers, where sign-off
# counts registers alone, so the two could time the ports from different
# pins. The helper is wrapped as the constraints source it, so that the
# flow chooses from registers alone as well.
namespace eval port_reference {}

# Leave macros out of the helper's sinks
proc port_reference::registers_only {} {
  if {[info procs ::clock_arrival::sinks] eq ""} {
    return
  }
  if {[string first sinks_with_macros [info body ::clock_arrival::sinks]] >= 0} {
    return
  }
  if {[info procs ::clock_arrival::sinks_with_macros] ne ""} {
    rename ::clock_arrival::sinks_with_macros {}
  }
  rename ::clock_arrival::sinks ::clock_arrival::sinks_with_macros
  proc ::clock_arrival::sinks {clock} {
    set block [ord::get_db_block]
    set found {}
    dict for {corner pins} [::clock_arrival::sinks_with_macros $clock] {
      dict for {pin time} $pins {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          continue
        }
        dict set found $corner $pin $time
      }
    }
    return $found
  }
}

# Read constraints with the wrapped helper
proc port_reference::read_constraints {file} {
  rename ::source ::port_reference::tcl_source
  proc ::source {args} {
    set result [uplevel 1 [list ::port_reference::tcl_source {*}$args]]
    port_reference::registers_only
    return $result
  }
  try {
    read_sdc $file
  } finally {
    rename ::source {}
    rename ::port_reference::tcl_source ::source
  }
}

# Print each clock's reference against sign-off's choice
# Sign-off times one corner a session and takes the register nearest that
# corner's mean. The flow holds both corners and takes the register whose
# worst distance from the means is least. Both must be registers, and the
# flow's pick must lie within a few ps of sign-off's at every corner.
proc port_reference::report {} {
  if {[info procs ::clock_arrival::sinks] eq ""} {
    puts "reference: the timer's own helper leaves macros out, nothing to compare"
    return
  }
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    set name [get_name $clock]
    set sinks [::clock_arrival::sinks $name]
    if {![dict size $sinks]} {
      continue
    }
    set words [at_mean_arrival $name]
    set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    set label [get_full_name $pin]
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      error "reference: $name counts from $label, which is no register"
    }
    dict for {corner pins} $sinks {
      set mean [::clock_arrival::mean $pins]
      set best {}
      foreach sink [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [dict keys $pins]] {
        set distance [expr {abs([dict get $pins $sink] - $mean)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
          set best [list $sink $distance]
        }
      }
      lassign $best signoff_pin signoff_distance
      set flow_time [dict get $pins $pin]
      set gap [expr {([dict get $pins $signoff_pin] - $flow_time) * 1e3}]
      puts [format "reference: %-8s %-5s flow %s, sign-off's rule %s, arrivals %+.1f ps apart, %d registers" \
        $name $corner $label [get_full_name $signoff_pin] $gap [dict size $pins]]
    }
  }
}
