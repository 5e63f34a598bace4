# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells, macros, halos and pins, without the supply grid
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Blockages/Placement true
  Misc/Instances/Names true
} {
  lappend options -display_option [list $control $value]
}
set width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image {*}$options -width $width $::env(IMAGE_FILE)
