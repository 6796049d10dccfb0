source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 8_route {slow fast}

read_extracted 9_eco_before
lassign [report_corner_timing 9_eco_before none] setup hold

# The router's extraction gives about 12% more capacitance than sign-off's, so
# sign-off reads hold up to 10 ps worse on the same layout. That margin is paid
# here, on the routed wires, and only the nets that the repair touches are
# routed again.
set hold_margin 10
if {$setup < 0 || $hold < $hold_margin * 1e-3} {
  set setup_margin 5
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/9_eco.drc.rpt -verbose 1
}

check_placement -verbose -report_file_name $report_dir/9_eco.placement.rpt
check_supplies 9_eco
save_stage 9_eco

read_extracted 9_eco
report_corner_timing 9_eco none
