source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 7_clock {slow fast}

# global route and its congestion map
global_route -congestion_report_file $report_dir/8_route.congestion.rpt -verbose
report_corner_timing 8_global_route global_routing

# repair on the global routes, rerouting only what changed
set setup_margin 15
set hold_margin 12
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_route.congestion.rpt
check_placement -verbose -report_file_name $report_dir/8_route.placement.rpt
report_corner_timing 8_global_repair global_routing

detailed_route -output_drc $report_dir/8_route.drc.rpt -verbose 1
check_supplies 8_route
save_stage 8_route

# timing on extracted wires, after the database is written because extraction drops the router's patches
read_extracted 8_route
report_corner_timing 8_route none
