# Setup and hold by corner

# Print setup and hold at every corner and return the worst slack of each
proc report_corners {label} {
  set worst_setup {}
  set worst_hold {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set setup_total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
    puts [format "timing: %-12s %-4s setup WNS %7.3f TNS %9.3f ns, hold WNS %7.3f TNS %9.3f ns" \
      $label $corner $setup $setup_total $hold $hold_total]
    if {$worst_setup eq {} || $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$worst_hold eq {} || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  return [list $worst_setup $worst_hold]
}
