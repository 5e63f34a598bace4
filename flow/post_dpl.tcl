# After detailed placement

# Fix the spare cells where placement left them
# Later legalisation around the repair buffers moved 298 of the
# partition's spares in release 1.2, one cluster's bounding box grew a row
# and a spare ended 41.1 um from its cluster centre. Fixed cells stay put
# through every later stage but the tree, and a metal-only change finds
# them where the spare map says.
source flow/spare_status.tcl
puts "placement: [set_spare_status FIRM] spare cells fixed"
