source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir

# A session writes either the timing views of one corner or the constraints of one mode.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set corner slow
  set ::env(SIGNOFF_MODE) $mode
} else {
  set mode ""
  # One corner a session, because with several loaded every view takes the slow
  # corner's clock-to-output, which hides hold misses outside the top.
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

# The parasitics come first, as in sign-off, so that the port delays count from the same reference registers.
if {$mode ne ""} {
  # constraints of the mode
  read_spef $pnr_dir/final.spef
  read_constraints
  set_propagated_clock [all_clocks]
  write_sdc $view_dir/ltr_top_$mode.sdc
} else {
  # timing views of the corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/ltr_top_$corner.spef
  read_spef $view_dir/ltr_top_$corner.spef
  read_constraints
  set_propagated_clock [all_clocks]

  report_checks -path_delay max -digits 3
  report_checks -path_delay min -digits 3

  write_timing_model -library_name ltr_top_$corner $view_dir/ltr_top_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/ltr_top.lef
    write_verilog -include_pwr_gnd $view_dir/ltr_top_lvs.v
  }

  # routed slack at the worst port of each interface, which the model is timed against
  set interfaces {
    ingress_input {ing*_valid ing*_task*}
    ingress_ready {ing*_ready}
    dispatch_output {disp*_valid disp*_task*}
    dispatch_credit {disp*_credit}
    migration_input {mig_valid mig_update*}
    migration_ready {mig_ready}
    ring_input {ring_in_valid ring_in_flit*}
    ring_output {ring_out_valid ring_out_flit*}
  }
  set stream [open $report_dir/views_$corner.ports.txt w]
  foreach {interface patterns} $interfaces {
    set ports [get_ports $patterns]
    set direction [get_property [lindex $ports 0] direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set path [lindex [find_timing_paths -from $ports -path_delay $side -sort_by_slack] 0]
        set port [get_property $path startpoint]
      } else {
        set path [lindex [find_timing_paths -to $ports -path_delay $side -sort_by_slack] 0]
        set port [get_property $path endpoint]
      }
      set start [get_property [lindex [get_property $path points] 0] arrival]
      puts $stream [list $interface $side [get_full_name $port] $direction $start [get_property $path arrival] \
        [get_property $path required] [get_property $path slack]]
    }
  }
  close $stream
}
