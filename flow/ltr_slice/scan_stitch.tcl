source [file join [file dirname [info script]] setup.tcl]
open_stage 4_global_place

unset_dont_touch [get_nets -of_objects [get_ports $scan_enable_port]]
stitch_scan_chains $scan_in_ports $scan_out_ports $sync_first_stage_pattern
build_enable_tree $scan_enable_port $scan_enable_leaf $scan_enable_leaf_fanout \
  $scan_enable_trunk $scan_enable_trunk_fanout 2.16
global_connect

require_constrained 5_scan_stitch
report_stage_timing 5_scan_stitch
save_stage 5_scan_stitch
