source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set view_dir [file normalize $::env(VIEW_DIR)]

# A session writes either the timing views of one corner or the constraints of one mode.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set corner slow
  set ::env(SIGNOFF_MODE) $mode
} else {
  set mode ""
  # One corner a session, because with several loaded every view takes the slow
  # corner's clock-to-output, which hides hold at the top.
  set corner $::env(CORNER)
  # The views must not carry the slow library's driving cell, which would add its delay to every arc.
  set ::env(LTR_SDC_NO_DRIVERS) 1
}

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $pnr_dir/final.odb
set ::clock_tree_built 1

if {$mode ne ""} {
  # constraints of the mode
  # The parasitics come first, as in sign-off, so that the port delays count from the same reference registers.
  read_spef $pnr_dir/final.spef
  read_constraints
  set_propagated_clock [all_clocks]
  write_sdc $view_dir/ltr_slice_$mode.sdc
} else {
  # timing views of the corner
  read_constraints
  set_propagated_clock [all_clocks]

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/ltr_slice_$corner.spef
  read_spef $view_dir/ltr_slice_$corner.spef
  report_checks -path_delay max -digits 3
  report_checks -path_delay min -digits 3

  write_timing_model -library_name ltr_slice_$corner $view_dir/ltr_slice_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/ltr_slice.lef
    write_sdc $view_dir/ltr_slice.sdc
    write_verilog -include_pwr_gnd $view_dir/ltr_slice_lvs.v
  }
}
