source [file join [file dirname [info script]] setup.tcl]
open_stage 5_scan_stitch

# no setup from scan_en at the func period: the sign-off func mode holds it at 0, and shift gives it 10 ns
set_false_path -setup -from [get_ports $scan_enable_port]

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 0

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/6_detail_place.placement.rpt

check_macros
check_supplies 6_detail_place
require_constrained 6_detail_place
report_placement_regions 6_detail_place
set wns [report_stage_timing 6_detail_place]
save_stage 6_detail_place
if {$wns < $slack_target_ns} {
  utl::warn FLW 50 "worst slack [format %.3f $wns] ns is below the placement target of $slack_target_ns ns"
}
