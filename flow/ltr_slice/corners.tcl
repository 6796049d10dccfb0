# The fast simple-gate group has two releases in the kit, and the older one is
# taken, as for the top's slice views.
proc corner_libraries {corner} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set libs {}
  foreach vt {L SL R} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend libs [lindex [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]] 0]
    }
  }
  return [concat $libs [set ::memory_libs_$corner]]
}

# from the clock tree on, setup and hold are repaired with both corners loaded
proc open_corners {stage corners {tree_built 1}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  set_dont_use $::dont_use_cells
  read_db $::pnr_dir/$stage.odb
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set ::clock_tree_built $tree_built
  load_constraints
}

# Port budgets count from the mean arrival of the tree once it is built, so the
# constraints are read again after the tree. Both sign-off modes hold scan_en by
# case analysis, so its setup paths never exist there and are left out here. Its
# hold paths are still repaired.
proc load_constraints {} {
  read_constraints
  clock_wire_rc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_false_path -setup -from [get_ports $::scan_enable_port]
}

# the platform's clock estimate is far more resistive than the M5 trunks that the tree gets
proc clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

proc corner_slack {corner side} {
  set paths [find_timing_paths -corner $corner -path_delay $side]
  if {![llength $paths]} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

# the timer takes extracted wires through a SPEF of the stage
proc read_extracted {stage} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::pnr_dir/$stage.spef
  read_spef $::pnr_dir/$stage.spef
}

# setup at the slow corner, hold at the fast one, with the worst paths kept in the log
proc report_corner_timing {stage parasitics} {
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  set report $::report_dir/$stage.timing.rpt
  report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $report
  report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report
  report_checks -corner slow -path_delay max -digits 3
  report_checks -corner fast -path_delay min -digits 3

  set scale [expr {[sta::unit_scale time] / 1e-9}]
  set setup [expr {[corner_slack slow max] * $scale}]
  set hold [expr {[corner_slack fast min] * $scale}]
  set tns [expr {[sta::total_negative_slack -max] * $scale}]
  set summary [format "%s wns_ns %.3f tns_ns %.3f hold_ns %.3f" $stage $setup $tns $hold]
  puts $summary
  set stream [open $::report_dir/$stage.summary.txt w]
  puts $stream $summary
  close $stream
  report_tns
  report_clock_skew -digits 3
  return [list $setup $hold]
}

# the router's own hold repair options come from its hook
set hold_repair_options {}
set hook [file join $flow_dir .. tools hooks hold_repair.tcl]
if {[file exists $hook]} {
  source $hook
}

# Only hold repair may take the delay cells. Their drive is weak, so slews are repaired again behind them.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells $::delay_cells]
  repair_timing -hold -hold_margin $margin -max_buffer_percent 30 {*}$::hold_repair_options
  set_dont_use [get_lib_cells $::delay_cells]
  repair_design
}
