source [file join [file dirname [info script]] setup.tcl]
open_stage 3_scan_swap
require_constrained 4_global_place

# scan_en gets its own tree once the chains are stitched, so the placer
# must neither buffer it nor chase its setup paths here
set scan_enable_net [get_nets -of_objects [get_ports $scan_enable_port]]
set_dont_touch $scan_enable_net
set_false_path -setup -from [get_ports $scan_enable_port]

global_placement -timing_driven -density $place_density -random_seed $place_seed

check_macros
check_supplies 4_global_place 0
report_stage_timing 4_global_place
save_stage 4_global_place
