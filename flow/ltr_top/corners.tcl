# The fast simple-gate group has two releases in the kit, and the older one is
# taken, as for the slice views.
proc corner_libraries {corner} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set libs {}
  foreach vt {L SL R} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend libs [lindex [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]] 0]
    }
  }
  lappend libs $::slice_view_dir/ltr_slice_$corner.lib
  return $libs
}

# from the clock tree on, setup and hold are repaired with both corners loaded
proc open_corners {stage corners {tree_built 1}} {
  set ::env(LTR_SDC_IDEAL_HOLD_DRIVERS) 1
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
# constraints are read again after the tree.
proc load_constraints {} {
  read_constraints
  set_wire_rc -clock -layer M5
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  # No setup from the test controls at the func period. Both sign-off modes hold them by case analysis, so their
  # setup paths never exist there. Their hold paths are still repaired.
  set_false_path -setup -from [get_ports [list $::scan_enable_port test_mode]]
}

# The reserved update bits (mig_update[63:34]) are read by nothing. Once port
# delays follow the tree, the timer lists such an input as its own endpoint,
# so unloaded inputs are left out of the check and every other finding stops the run.
proc require_constrained_ports {stage} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set findings [split [string trim [utl::teeStringEnd]] "\n"]
  set unread {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]] == 0} {
      lappend unread [$bterm getName]
    }
  }
  set left {}
  foreach line $findings {
    set name [string trim $line]
    if {[lsearch -exact $unread $name] < 0 && ![regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
      lappend left $line
    }
  }
  set stream [open $::report_dir/$stage.check_setup.rpt w]
  puts $stream [join $findings "\n"]
  puts $stream "unread inputs left out: [llength $unread]"
  close $stream
  if {[llength $left]} {
    utl::error FLW 11 "$stage: check_setup reports unconstrained or unclocked pins, see $stage.check_setup.rpt"
  }
}

proc corner_slack {corner side} {
  set paths [find_timing_paths -corner $corner -path_delay $side -sort_by_slack]
  if {![llength $paths]} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

# extracted wires reach the timer through a SPEF of the stage
proc read_extracted {stage} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::pnr_dir/$stage.spef
  read_spef $::pnr_dir/$stage.spef
}

# setup at the slow corner, hold at the fast one
proc report_corner_timing {stage parasitics} {
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  set report $::report_dir/$stage.timing.rpt
  report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $report
  report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report
  report_clock_skew -digits 3 >> $report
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
  return [list $setup $hold]
}

# the router's own hold repair options come from its hook
set hold_repair_options {}
set hook [file join $flow_dir .. tools hooks hold_repair.tcl]
if {[file exists $hook]} {
  source $hook
}

# Functional paths and the scan links into SI pins get margins of their own, each the largest difference between
# this flow's hold slack and sign-off's measured on the same layout (see the specification, section Hold margins).
# The delay cells' drive is weak, so slews are repaired again behind them.
# worst hold slack in ns at the fast and slow corners on the paths from the ports
proc input_hold_slack {} {
  set worst 1e9
  foreach corner {fast slow} {
    foreach path [find_timing_paths -corner $corner -path_delay min -from [all_inputs] -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return [expr {$worst * [sta::unit_scale time] / 1e-9}]
}

# Hold repair with the input budgets moved earlier. The functional paths already meet the margin, so the paths from
# the ports take the buffers, and the scan links the few that their margin lies under this one. The repair took the
# worst setup from +73 to +27 ps in the flow (ing7_valid, run feeds-1), with or without the setup margin given here.
proc repair_input_hold {margin setup_margin} {
  unset_dont_use [get_lib_cells $::delay_cells]
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent 30 \
    {*}$::hold_repair_options
  set_dont_use [get_lib_cells $::delay_cells]
  repair_design
}

proc repair_hold {margin scan_margin} {
  unset_dont_use [get_lib_cells $::delay_cells]
  set scan_flops [get_lib_cells -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"]]
  set_disable_timing -from CLK -to SI $scan_flops
  repair_timing -hold -hold_margin $margin -max_buffer_percent 30 {*}$::hold_repair_options
  unset_disable_timing -from CLK -to SI $scan_flops
  repair_timing -hold -hold_margin $scan_margin -max_buffer_percent 30 {*}$::hold_repair_options
  set_dont_use [get_lib_cells $::delay_cells]
  repair_design
}
