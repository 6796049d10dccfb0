source [file join [file dirname [info script]] setup.tcl]
open_stage 3_scan_swap

# the slices' scan inputs stay tied low until the chains are stitched
suppress_message STA 3793
require_constrained 4_global_place

# scan_en gets its own tree once the chains are stitched, so the placer
# must neither buffer it nor chase its setup paths here
set scan_enable_net [get_nets -of_objects [get_ports $scan_enable_port]]
set_dont_touch $scan_enable_net
set_false_path -setup -from [get_ports $scan_enable_port]

# Dispatch and credit nets are kept as plain wires from the slice pins to the edge below, because the placer
# would draw their buffers into the central region.
set straight_nets [port_to_block_nets $slice_master]
puts "[llength $straight_nets] nets run straight from a slice pin to a port"
set_dont_touch [get_nets $straight_nets]

global_placement -timing_driven -density $place_density -random_seed $place_seed

check_macros
check_supplies 4_global_place 0
report_placement_regions 4_global_place
report_stage_timing 4_global_place
save_stage 4_global_place
