# Slew at every clock tree pin against the constraints' limits

source [file join [file dirname [info script]] common.tcl]
set check slew
set level [setting STA_LEVEL]
set mode [setting STA_MODE]
set corner [setting STA_CORNER]
open_results
say "clock tree slew of $level in $mode at the $corner corner"
record run $level $mode $corner

# Limits of this level and mode, by clock and transition
# The flat top is held to the top's limits.
set owner [expr {$level eq "cta_meas" ? "cta_meas" : "cta_top"}]
set limits {}
set handle [open [need_file [setting STA_SLEW_LIMITS]]]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] limit_level limit_mode clock edge value source
  if {$limit_level eq $owner && $limit_mode eq $mode} {
    dict lappend limits $clock $edge $value
  }
}
close $handle
if {![dict size $limits]} {
  stop "no limit applies to $level in $mode"
}

load_level $level $corner
read_constraints [mode_constraints $level $mode]
foreach name [dict keys $limits] {
  if {$name ne "*" && ![llength [get_clocks -quiet $name]]} {
    stop "the limit names clock $name, which $mode does not define"
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set bounds {}
  foreach key [list $name *] {
    if {[dict exists $limits $key]} {
      foreach {edge value} [dict get $limits $key] {
        if {![dict exists $bounds $edge] || $value < [dict get $bounds $edge]} {
          dict set bounds $edge $value
        }
      }
    }
  }
  if {![dict size $bounds]} {
    continue
  }

  # Every pin of the clock's network, from its source to the register and
  # macro clock pins, through buffers, gates and muxes
  set pins 0
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin [get_fanout -from [get_property $clock sources]] {
    if {![get_property $pin is_port] && [get_property $pin is_hierarchical]} {
      continue
    }
    incr pins
    dict for {edge value} $bounds {
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $value} {
        incr over
        if {$over <= 20} {
          record over $name [get_full_name $pin] $edge $slew $value
        }
      }
    }
  }
  set limit [tcl::mathfunc::min {*}[dict values $bounds]]
  say [format "%s: %d clock tree pins, worst slew %.3f ns at %s, %d over %.3f ns" $name $pins $worst $worst_pin $over $limit]
  record clock $name $limit $pins $worst $worst_pin $over
}

record done
say "done"
