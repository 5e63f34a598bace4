# Partition outline

# The outline is the switched domain's region. The top adds always-on
# channels on the west, north and east and the always-on strip along the
# south. The partition's cells before scan insertion fill 62.5% of its
# core, which puts the block, scan flip-flops and the top included, at
# about 62% of the top's core with the die at about 1.5:1.
set utilization 0.625
set die_aspect 1.5
set channel $::env(TOP_CHANNEL)
set north_channel $::env(TOP_NORTH_CHANNEL)
set strip $::env(TOP_STRIP)

# Keep a few sites and rows between the outline and the rows
set margin_x 10.08
set margin_y 7.56

# Sum the area of cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Solve for the core height
# The die's width (core, margins and both side channels) is 1.5 times its
# height (core, margins, north channel and strip).
set die_extra_x [expr {2 * $margin_x + 2 * $channel}]
set die_extra_y [expr {2 * $margin_y + $north_channel + $strip}]
set b [expr {$die_aspect * $die_extra_y - $die_extra_x}]
set core_height [expr {(-$b + sqrt($b * $b + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
set core_width [expr {$core_area / $core_height}]

# Keep room for the SRAM rows and stacks
# The replica pairs along the north need four macro widths and three
# channels between them. The west stack needs the capture area, four
# window SRAMs with their pin halos and bands, and the replica pairs above.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isBlock]} {
    continue
  }
  set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  foreach prefix {u_rep u_ctx u_win} {
    if {[string match *${prefix}* $name]} {
      set sizes($prefix) $size
    }
  }
}
foreach prefix {u_rep u_ctx u_win} {
  if {![info exists sizes($prefix)]} {
    error "floorplan: no SRAM instance named like $prefix"
  }
}
lassign $sizes(u_rep) rep_width rep_height
lassign $sizes(u_ctx) ctx_width ctx_height
set win_height [lindex $sizes(u_win) 1]
set win_width [lindex $sizes(u_win) 0]
set pin_halo 30.0
set side_halo 20.0
set band 40.0
set rep_channel 60.0
set capture_height 90.0
set side_column 40.0
set least_width [expr {max(4 * $rep_width + 3 * (2 * $side_halo + $rep_channel) + $side_column, \
  $win_width + $ctx_width + 2 * $side_column + 600.0)}]
set least_height [expr {2 * $rep_height + 2 * $pin_halo + $band + 2 * $side_halo \
  + 4 * $win_height + 4 * $pin_halo + 2 * $band + 2 * $side_halo + $side_halo + $capture_height}]
if {$core_width < $least_width} {
  puts [format "floorplan: the replica row sets the width, %.0f um" $least_width]
  set core_width $least_width
  set core_height [expr {$core_area / $core_width}]
}
if {$core_height < $least_height} {
  puts [format "floorplan: the west stack sets the height, %.0f um" $least_height]
  set core_height $least_height
}

# Snap to pairs of rows and groups of ten sites
set row_step [expr {2 * 3.78}]
set site_step [expr {10 * 0.48}]
set core_height [expr {ceil($core_height / $row_step) * $row_step}]
set core_width [expr {ceil($core_width / $site_step) * $site_step}]

# Hold the outline of release 1.3
# The chip's floorplan holds the partition's outline, pins and taps of
# release 1.3. Synthesis at 7.5 ns gave more cell area, for which the rule
# above adds a pair of rows and a group of sites, so the core stays at its
# released size while the cells fit within 1.5 points of the utilization.
set released_width 2611.20
set released_height 1549.80
set fitted_utilization [expr {($cell_area + $macro_area) / ($released_width * $released_height)}]
if {$fitted_utilization > $utilization + 0.015} {
  error [format "floorplan: the cells fill %.1f%% of the released core, over %.1f%%" \
    [expr {100 * $fitted_utilization}] [expr {100 * ($utilization + 0.015)}]]
}
if {abs($core_width - $released_width) > 0.01 || abs($core_height - $released_height) > 0.01} {
  puts [format "floorplan: the cells ask for a core of %.2f x %.2f um, held at %.2f x %.2f um" \
    $core_width $core_height $released_width $released_height]
}
set core_width $released_width
set core_height $released_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f x %.0f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: starting utilization %.1f%%, top die aspect %.2f" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {($die_width + 2 * $channel) / ($die_height + $north_channel + $strip)}]]

# Hand the outline to the stock floorplan step
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
