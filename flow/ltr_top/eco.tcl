source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 8_route {slow fast}

read_extracted 9_eco_before
lassign [report_corner_timing 9_eco_before none] setup hold

# The router's extraction reads hold up to 10 ps better than sign-off's on the
# same layout, 8 ps on the scan links. Those differences and the 5 ps that
# sign-off should still show are paid here on the routed wires, and setup is
# repaired up to the 20 ps aimed at. Only the nets that the repair touches are
# routed again.
set hold_margin 15
set scan_hold_margin 13
set setup_margin 25
# The top's Liberty asks for an input's hold from the clock's shortest insertion delay, not from the mean arrival
# that the port budgets use, so the input paths are repaired once more with their hold budgets moved 15 ps earlier:
# the first layouts of release 1.2 asked up to 9.7 ps beyond that insertion at SS, and 5 ps stay for the gap
# between the router's extraction and the views'.
set input_hold_offset 15
set ::env(LTR_SDC_INPUT_HOLD_OFFSET) $input_hold_offset
load_constraints
set input_hold [input_hold_slack]
unset ::env(LTR_SDC_INPUT_HOLD_OFFSET)
load_constraints
puts [format "input hold with the budgets %d ps earlier: %.3f ns" $input_hold_offset $input_hold]
if {$setup < $setup_margin * 1e-3 || $hold < $hold_margin * 1e-3 || $input_hold < $hold_margin * 1e-3} {
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  repair_hold $hold_margin $scan_hold_margin
  set ::env(LTR_SDC_INPUT_HOLD_OFFSET) $input_hold_offset
  load_constraints
  repair_input_hold $hold_margin $setup_margin
  unset ::env(LTR_SDC_INPUT_HOLD_OFFSET)
  load_constraints
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/9_eco.drc.rpt -top_routing_layer M7 -verbose 1
}

check_placement -verbose -report_file_name $report_dir/9_eco.placement.rpt
check_supplies 9_eco
save_stage 9_eco

read_extracted 9_eco
report_corner_timing 9_eco none
