set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set library $::env(VIEW_LIB)
set routed_table $::env(VIEW_PORTS)
set report $::env(VIEW_REPORT)
file mkdir [file dirname $report]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach {kind path} [list "timing model" $library "routed port table" $routed_table] {
  if {![file readable $path] || [file size $path] == 0} {
    fail "$design $corner: $kind missing: $path"
  }
}

# the model as the only cell of a wrapper with the same ports
read_liberty $library
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
  fail "$design $corner: no cell $design in $library"
}
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  set bit -1
  regexp {^(.+)\[(\d+)\]$} $name -> name bit
  dict set directions $name [get_property $pin direction]
  if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$bit + 1}]
  }
}
set wrapper [file rootname $report].v
set stream [open $wrapper w]
puts $stream "module ${design}_model ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $stream "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
puts $stream "  $design u_model ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design ${design}_model

# the constraints that the model was written with
set ::env(LTR_SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The routed port delays count from a reference register inside the design and the model's from its clock pin,
# so that register's arrival is taken out of the routed slack before the two are compared.
set stream [open $routed_table]
set rows [split [string trim [read $stream]] "\n"]
close $stream
set lines {}
lappend lines [format "%-16s %-5s %-20s %10s %10s %10s %10s" interface check port routed model offset difference]
foreach row $rows {
  lassign $row interface side port direction start arrival required slack
  set objects [get_ports -quiet $port]
  if {[llength $objects] != 1} {
    fail "$design $corner: port $port of the routed table is not a port of the model"
  }
  if {$direction eq "input"} {
    set path [lindex [find_timing_paths -from $objects -path_delay $side -sort_by_slack] 0]
  } else {
    set path [lindex [find_timing_paths -to $objects -path_delay $side -sort_by_slack] 0]
  }
  if {$path eq ""} {
    fail "$design $corner: the model has no $side path at $port"
  }
  set model_start [get_property [lindex [get_property $path points] 0] arrival]
  set model_slack [get_property $path slack]
  set sign [expr {$side eq "max" ? 1 : -1}]
  if {$direction eq "input"} {
    set offset [expr {$start - $model_start}]
    set routed [expr {$slack + $sign * $offset}]
  } else {
    set offset [expr {$required - [get_property $path required]}]
    set routed [expr {$slack - $sign * $offset}]
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  lappend lines [format "%-16s %-5s %-20s %10.1f %10.1f %10.1f %10.1f" $interface $check $port $slack $model_slack \
    $offset [expr {$model_slack - $routed}]]
}

set stream [open $report w]
puts $stream "$design $corner: slack in ps, routed against the timing model; difference is the model's slack less the"
puts $stream "routed slack with the reference register's arrival (offset) taken out, positive where the model is optimistic"
foreach line $lines {
  puts $stream $line
}
close $stream
foreach line $lines {
  puts "view timing $line"
}
puts "view timing: [llength $rows] ports compared"
