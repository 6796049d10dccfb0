source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 8_route {slow fast}

read_extracted 9_eco_before
lassign [report_corner_timing 9_eco_before none] setup hold

# Only the misses left after routing are repaired here, and only the nets that
# the repair touches are routed again.
if {$setup < 0 || $hold < 0} {
  set setup_margin 5
  set hold_margin 5
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/9_eco.drc.rpt -top_routing_layer M7 -verbose 1
}

check_placement -verbose -report_file_name $report_dir/9_eco.placement.rpt
check_supplies 9_eco
save_stage 9_eco

read_extracted 9_eco
report_corner_timing 9_eco none
