# Row cutting

# Cut the rows under the macros
cut_rows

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
