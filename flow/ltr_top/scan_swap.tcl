source [file join [file dirname [info script]] setup.tcl]
open_stage 2_pdn

swap_scan_flops $scan_enable_port
global_connect
save_stage 3_scan_swap
