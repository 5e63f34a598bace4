# Timing across the partition boundary

source [file join [file dirname [info script]] common.tcl]
set check flat
set mode [setting STA_MODE]
set corner [setting STA_CORNER]
set view [setting STA_VIEW]
set path_count [setting STA_PIN_PATHS 200]
open_results
say "$view timing of cta_top in $mode at the $corner corner"
record run $mode $corner $view

load_level $view $corner

# Port delays of the top count from the register that the constraints pick
# with the partition as its view, as at sign-off. Linked flat, the
# partition's registers would enter the mean and move the reference onto a
# partition register, which the longer tree of the top clocks later.
set reference_file [setting STA_REFERENCES]
if {$view eq "views"} {
  read_constraints [mode_constraints cta_top $mode]
  set references [port_references]
  set handle [open $reference_file w]
  dict for {clock pin} $references {
    puts $handle "$clock\t$pin"
  }
  close $handle
} else {
  set references {}
  set handle [open [need_file $reference_file]]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength [split $line "\t"]] != 2} {
      stop "unparsed line of $reference_file: $line"
    }
    dict set references {*}[split $line "\t"]
  }
  close $handle
  read_constraints [mode_constraints cta_top $mode] $references
}
dict for {clock pin} $references {
  record reference $clock $pin
  say "port delays on $clock count from $pin"
}
foreach clock [all_clocks] {
  record clock [get_name $clock] [get_property $clock period]
}

# Worst and total negative slack of each side
foreach side {max min} {
  set slacks [endpoint_slacks $side]
  set worst 1e30
  set total 0.0
  set failing 0
  set timed 0
  dict for {endpoint slack} $slacks {
    if {[inside_off_partition $endpoint]} {
      continue
    }
    incr timed
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$timed == 0} {
    stop "no endpoint is timed on the $side side"
  }
  set ranked [lsort -real -index 1 [lmap {endpoint slack} $slacks {list $endpoint $slack}]]
  foreach item [lrange $ranked 0 9] {
    lassign $item endpoint slack
    if {$slack < 0 && ![inside_off_partition $endpoint]} {
      record failing $side $endpoint $slack
    }
  }
  say [format "%s: worst slack %.4f ns, total negative %.4f ns, %d of %d endpoints failing" \
    $side $worst $total $failing $timed]
  record slack $side $worst $total $failing $timed
}

# Keep the worst paths of each side with their clock trees
set report [file rootname [setting STA_RESULTS]].paths.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format full_clock -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format full_clock -digits 3 >> $report

# Endpoints without a check
set unconstrained [unconstrained_endpoints]
say "[llength $unconstrained] unconstrained endpoints"
record unconstrained [llength $unconstrained] $stopped_endpoints
foreach name $unconstrained {
  record unconstrained_pin $name
}

# Paths through each partition pin
# The clock pin is left out, because every path that the partition's view
# launches starts there. Besides the worst path, the worst path to each
# endpoint is kept, so that the summary can set each path by the views
# beside the flat path with the same start (into the partition) or end (out
# of it).
set through 0
set kept 0
foreach pin [get_pins $partition_instance/*] {
  set name [get_name $pin]
  if {$name eq "clk_core"} {
    continue
  }
  foreach side {max min} {
    set paths [find_timing_paths -through $pin -path_delay $side -group_path_count $path_count -endpoint_path_count 1]
    set worst {}
    foreach path $paths {
      if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
      record path $name $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
      incr kept
    }
    if {[llength $worst]} {
      incr through
      record pin $name $side [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
    } else {
      record pin $name $side none
    }
  }
}
say "timed $through worst paths and $kept endpoints through the pins of $partition_instance"

record done
say "done"
