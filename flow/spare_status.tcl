# Spare cell status

# Set the placement status of every spare cell and return their count
proc set_spare_status {status} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]]} {
      $inst setPlacementStatus $status
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no spare cells to set $status"
  }
  return $count
}
