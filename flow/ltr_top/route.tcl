source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 7_clock {slow fast}

# slice chain feeds
# Each slice chain's input and output runs about 220 um on M7 over its slice between a north pin and its buffer
# under the slice, with no row on the way for a repeater. Run merge-1 routed one such input beside its neighbour's
# output on the next track all the way: over half of its 40.8 fF was coupling to that output, and its slew reached 0.390 ns at SS against
# 0.32. Double spacing keeps the next track free, as on the clock trunks.
set block [ord::get_db_block]
create_ndr -name scan_feed -spacing *2
set feed_nets 0
foreach bterm [$block getBTerms] {
  if {[regexp {^slice_scan_(in|out)\[} [$bterm getName]]} {
    assign_ndr -ndr scan_feed -net [[$bterm getNet] getName]
    incr feed_nets
  }
}
puts "slice chain feeds with double spacing: $feed_nets"

# global route and its congestion map
global_route -congestion_report_file $report_dir/8_route.congestion.rpt -verbose
report_corner_timing 8_global_route global_routing

# repair on the global routes, rerouting only what changed
set setup_margin 15
set hold_margin 10
set scan_hold_margin 8
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold $hold_margin $scan_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_route.congestion.rpt
check_placement -verbose -report_file_name $report_dir/8_route.placement.rpt
report_corner_timing 8_global_repair global_routing

# decap cells where the supply draws most, before the wires are drawn
# The kit's Liberty has no decap cells, so their capacitances in fF come from a simulation of the kit's transistor
# netlists at TT (see the specification, section Decap cells). 25 pF takes about 1,500 um2, a few percent of the
# area that the cells leave free between the slices.
set decap_cells {DECAPx10_ASAP7_75t_R 5.360 DECAPx6_ASAP7_75t_R 3.249 DECAPx4_ASAP7_75t_R 2.191
  DECAPx2_ASAP7_75t_R 1.134 DECAPx1_ASAP7_75t_R 0.560}
set decap_target 25000
# the platform gives the mesh layers no resistance, which the solver refuses
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
analyze_power_grid -net VDD -corner slow -source_type STRAPS
insert_decap -target_cap $decap_target -cells $decap_cells
global_connect
check_placement -verbose -report_file_name $report_dir/8_route.decap.rpt
report_decaps $decap_cells $report_dir/decaps.txt

# M8 and M9 carry only the power mesh
detailed_route -output_drc $report_dir/8_route.drc.rpt -top_routing_layer M7 -verbose 1
check_supplies 8_route
save_stage 8_route

# timing on extracted wires, after the database is written because extraction drops the router's patches
read_extracted 8_route
report_corner_timing 8_route none
