# Partition outline

# The outline is the switched domain's region. The top adds always-on
# channels on the west, north and east and the always-on strip along the
# south, and the die that results is about 1.5:1 at 62% utilization.
set utilization 0.62
set die_aspect 1.5
set channel 40.0
set strip 230.0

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
# Width plus both channels is 1.5 times height plus channel and strip.
set b [expr {$die_aspect * ($channel + $strip) - 2 * $channel}]
set core_height [expr {(-$b + sqrt($b * $b + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
set core_width [expr {$core_area / $core_height}]

# Keep room for the SRAM rows and stacks
# Along the north, four replica SRAMs and a context SRAM side by side;
# along the west, two replica rows and four window SRAMs with their pin
# bands and the capture channel, each 60 um inside the outline.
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
set ctx_width [lindex $sizes(u_ctx) 0]
set win_height [lindex $sizes(u_win) 1]
# The north row keeps a routing channel of 20 um between the halos of
# neighbouring replica SRAMs, twice that between the replica and context
# SRAMs, and one east of the context SRAMs, because the read bands between
# the facing rows reach the logic below only through these gaps. Each
# macro may also move up to a track pitch (0.48 um) outward when its pins
# are snapped to the tracks.
set north_channel 20.0
set least_width [expr {2 * 60.0 + 4 * $rep_width + $ctx_width + 4 * 40.0 + 6 * $north_channel + 6 * 0.48 \
  - 2 * $margin_x}]
set least_height [expr {2 * 60.0 + 2 * $rep_height + 120.0 + 40.0 + 4 * $win_height + 3 * 120.0 - 2 * $margin_y}]
if {$core_width < $least_width} {
  puts [format "floorplan: the north SRAM row sets the width, %.0f um" $least_width]
  set core_width $least_width
  set core_height [expr {$core_area / $core_width}]
}
if {$core_height < $least_height} {
  puts [format "floorplan: the west SRAM stack sets the height, %.0f um" $least_height]
  set core_height $least_height
}

# Snap to whole groups of rows and sites
# Coarse steps keep the outline, and the top built on it, steady while
# the netlist changes a little.
set row_step [expr {10 * 3.78}]
set site_step [expr {50 * 0.48}]
set core_height [expr {ceil($core_height / $row_step) * $row_step}]
set core_width [expr {ceil($core_width / $site_step) * $site_step}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f x %.0f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: starting utilization %.1f%%, top die aspect %.2f" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {($die_width + 2 * $channel) / ($die_height + $channel + $strip)}]]

# Hand the outline to the stock floorplan step
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
