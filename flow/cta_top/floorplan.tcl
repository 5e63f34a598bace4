# Top outline

# The die is the partition with an always-on channel on its west, north
# and east sides and the always-on strip along its south side.
set channel $::env(TOP_CHANNEL)
set north_channel $::env(TOP_NORTH_CHANNEL)
set strip $::env(TOP_STRIP)

# Leave room outside the rows for the supply ring
set margin_x 20.16
set margin_y 18.90
set site_width 0.48
set row_height 3.78

# Find the partition's size from its abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [$block findInst u_meas]
if {$partition eq "NULL"} {
  error "floorplan: the partition instance u_meas is missing"
}
set partition_width [expr {double([[$partition getMaster] getWidth]) / $dbu}]
set partition_height [expr {double([[$partition getMaster] getHeight]) / $dbu}]

# Put the partition's corner on the row and site grid
set partition_x [expr {$margin_x + ceil(($channel - $margin_x) / $site_width) * $site_width}]
set partition_y [expr {$margin_y + ceil(($strip - $margin_y) / $row_height) * $row_height}]

# Size the core to whole sites and rows around it
set core_width [expr {ceil(($partition_x + $partition_width + $channel - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil(($partition_y + $partition_height + $north_channel - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Report the always-on area left for the top's own cells
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set free_area [expr {$core_width * $core_height - $partition_width * $partition_height}]
puts [format "floorplan: partition %.2f x %.2f um at %.2f %.2f" $partition_width $partition_height $partition_x $partition_y]
puts [format "floorplan: die %.2f x %.2f um, %.0f um2, aspect %.3f, cells %.0f um2 on %.0f um2 beside the partition" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $cell_area $free_area]

# Hand the outline to the stock floorplan step
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
