# Row cutting

# Let the rows come to 5 um of a hardened partition
# The row cutting keeps 20 um from the SRAMs, whose own grids put TopMetal1
# vias at their edges. A partition's rows stop 7.56 um inside its outline,
# so rows 5 um outside it keep the vias of both levels apart. The halo is
# set here, after macro placement, because the macro placer turns an
# instance's halo into soft blockages, which filled the top's channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set halo [expr {round(5.0 * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts "rows: [$inst getName] keeps rows 5 um away"
  }
}

# Cut the rows under the macros and their 20 um side halos
# Rails in a halo feed no cell, and where a TopMetal1 strap crosses a
# macro's edge their via stacks stood against the TopMetal1 vias of the
# macro's own straps (TopVia1 spacing).
cut_rows -halo_width_x 20.0 -halo_width_y 20.0

# Remove row pieces that lie wholly inside the macro halos
# No cell can stand there, and their rails would float between the
# macros' grids.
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
