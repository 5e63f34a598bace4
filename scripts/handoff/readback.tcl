# Abstract of cta_top placed in a wrapper

source [file join [file dirname [info script]] common.tcl]
set package [setting HANDOFF_DIR]
say "placing the abstract of cta_top in a wrapper"

foreach lef [setting HANDOFF_KIT_LEFS] {
  read_lef [need_file $lef]
}
read_lef [need_file $package/lef/cta_top.lef]
read_corner_libraries
read_liberty [need_file $package/lib/cta_top_slow.lib]
read_verilog [need_file [setting HANDOFF_WRAPPER]]
link_design cta_wrapper

# The block's master as the chip reads it
set master [[ord::get_db] findMaster cta_top]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  stop "cta_top is no BLOCK master"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
say [format "cta_top is %.2f by %.2f um" $width $height]

set counts {}
foreach terminal [$master getMTerms] {
  set layers {}
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  if {![dict size $layers]} {
    stop "pin [$terminal getName] has no shape"
  }
  set kind [$terminal getSigType]
  dict for {layer count} $layers {
    dict incr counts "$kind $layer" $count
  }
  if {$kind in {POWER GROUND} && ![dict exists $layers TopMetal1]} {
    stop "supply pin [$terminal getName] has no TopMetal1 shape"
  }
}
dict for {key count} $counts {
  say "pin shapes $key: $count"
}
set blocked {}
foreach box [$master getObstructions] {
  dict incr blocked [[$box getTechLayer] getName]
}
say "obstructions: $blocked"
if {[dict exists $counts "SIGNAL TopMetal2"] || [dict exists $blocked TopMetal2]} {
  stop "the abstract uses TopMetal2"
}

# Place the block with a margin in a wrapper die
set margin 100
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]] \
  -site [setting HANDOFF_SITE]
make_tracks
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
set instance [[ord::get_db_block] findInst u_block]
set box [$instance getBBox]
say [format "u_block placed at %.2f, %.2f to %.2f, %.2f, status %s" \
  [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
  [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}] [$instance getPlacementStatus]]
say "timed in the wrapper: [llength [get_cells *]] instance, [llength [get_ports *]] ports"
say "done"
