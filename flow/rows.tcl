# Row cutting

# Cut the rows under the macros and their 20 um side halos
# Rails in a halo feed no cell, and where a TopMetal1 strap crosses a
# macro's edge their via stacks stood against the TopMetal1 vias of the
# macro's own straps (TopVia1 spacing).
cut_rows -halo_width_x 20.0 -halo_width_y 20.0

# Remove row pieces that lie wholly inside the macro halos
# No cell can stand there, and their rails would float between the
# macros' grids.
set block [ord::get_db_block]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      lappend spans [list [$area xMin] [$area xMax]]
    }
  }
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] <= $reach} {
      set reach [expr {max($reach, [lindex $span 1])}]
    }
  }
  if {$reach >= [$box xMax]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows: $removed row pieces inside macro halos removed"
