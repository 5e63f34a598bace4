# Report after global route

source flow/corners.tcl
report_corners "global route"

# List the worst setup endpoints of the slow corner
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 -format end
