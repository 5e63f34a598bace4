# Report after global route

source flow/corners.tcl
report_corners "global route"
