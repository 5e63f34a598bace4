# After detailed placement

# Fix the spare cells where placement left them
# Later legalisation around the clock tree and repair buffers moved 298
# of the partition's spares in release 1.2, one cluster's bounding box
# grew a row and a spare ended 41.1 um from its cluster centre. Fixed
# cells stay put through every later stage, and a metal-only change
# finds them where the spare map says.
set block [ord::get_db_block]
set fixed 0
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
if {$fixed == 0} {
  error "placement: no spare cells to fix"
}
puts "placement: $fixed spare cells fixed"
