set stage $::env(STAGE)
set corner $::env(CORNER)
define_corners $corner
foreach lib [corner_libraries $corner] {
  read_liberty -corner $corner $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $pnr_dir/$stage.odb
set ::clock_tree_built 1
if {[info exists ::env(SIGNOFF_MODE)]} {
  read_constraints
  set_propagated_clock [all_clocks]
} else {
  load_constraints
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# hold slack of register inputs and clock arrival at registers, in ps
set out [open $::env(OUT) w]
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  set name [get_full_name $pin]
  if {![regexp {/(D|SI|SE|addr_in\[\d+\]|wd_in\[\d+\]|we_in|ce_in)$} $name]} {
    continue
  }
  set slack [get_property $pin slack_min]
  puts $out "slack\t$name\t$slack"
}
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  puts $out "sink\t[get_full_name $pin]\t$arrival"
}
close $out
