# Failing setup endpoints of one level, mode and corner, for the path classes

# Each failing endpoint is written with its slack, its start point, both
# clocks and the number of cells on its worst path, so that
# endpoint_classes.py can sort them by their cause. The level is cta_meas
# (the partition alone) or views (the top with the partition's view).
source [file join [file dirname [info script]] common.tcl]
set check endpoints
set level [setting STA_LEVEL]
set mode [setting STA_MODE]
set corner [setting STA_CORNER]
set margin [setting STA_ENDPOINT_MARGIN 0.0]
open_results
say "failing setup endpoints of $level in $mode at the $corner corner, below $margin ns"
record run $level $mode $corner $margin

load_level $level $corner
read_constraints [mode_constraints [expr {$level eq "cta_meas" ? "cta_meas" : "cta_top"}] $mode]
foreach clock [all_clocks] {
  record clock [get_name $clock] [get_property $clock period]
}

set failing 0
set worst 1e30
set paths [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max $margin]
foreach path $paths {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
    }
  }
  record endpoint $endpoint [format %.4f $slack] $start $start_clock $end_clock $cells
  incr failing
  set worst [expr {min($worst, $slack)}]
}
say [format "%d endpoints below %s ns, worst %.4f ns" $failing $margin [expr {$failing ? $worst : 0}]]
record count $failing

# The worst paths in full, for the classes' reasons
set report [file rootname [setting STA_RESULTS]].paths.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format full_clock -digits 3 > $report
record done
say "done"
