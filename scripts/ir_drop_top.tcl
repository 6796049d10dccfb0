set top $::env(IR_TOP)
set out_dir [file normalize $::env(IR_DIR)]
set summary_path [file normalize $::env(IR_SUMMARY)]
set platform_dir $::env(PLATFORM_DIR)
file mkdir $out_dir
file delete -force $summary_path

proc stop {message} {
  puts "FAIL IR drop $::top: $message"
  exit 1
}

proc need {kind path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    stop "$kind missing: $path"
  }
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# limit and supply
need "limits" $::env(IR_LIMITS)
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)\s*$} [read_text $::env(IR_LIMITS)] -> limit]} {
  stop "no ir_drop_pct in $::env(IR_LIMITS)"
}
set supply $::env(IR_SUPPLY_V)
set activity $::env(IR_INPUT_ACTIVITY)
set source_size $::env(IR_SOURCE_SIZE)
foreach value [list $supply $activity $source_size] {
  if {![string is double -strict $value] || $value <= 0} {
    stop "setting not a positive number: '$value'"
  }
}

# typical corner views
foreach vt {L SL R} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]] 0]
  }
}
set block_master $::env(IR_BLOCK_MASTER)
need "typical view of $block_master" $::env(IR_BLOCK_LIB)
read_liberty $::env(IR_BLOCK_LIB)

# routed top
need "database of $top" $::env(IR_DB)
read_db $::env(IR_DB)
need "parasitics of $top" $::env(IR_SPEF)
read_spef $::env(IR_SPEF)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]

# layer resistance
# The platform gives M8 and M9 no resistance, and the solver refuses a layer without one, so they take the values
# of the power-grid stage, in the units of the platform's other layers.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# power of the top's own cells
set_power_activity -input -activity $activity -duty 0.5
utl::teeStringBegin
report_power
set text [utl::teeStringEnd]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)} $text -> top_power]} {
  stop "no total in the power report"
}
set top_mw [expr {1000.0 * $top_power}]

# power of each block copy, from its own sign-off run
set table $::env(IR_POWER_TABLE)
need "run table" $table
set block_mw ""
foreach line [split [read_text $table] "\n"] {
  lassign [split $line ,] name figure value
  if {$name eq $block_master && $figure eq "power_mw"} {
    set block_mw $value
  }
}
if {![string is double -strict $block_mw] || $block_mw <= 0} {
  stop "no power_mw of $block_master in $table"
}
set blocks [get_cells -filter "ref_name == $block_master" *]
if {![llength $blocks]} {
  stop "no instance of $block_master in $top"
}
set block_names {}
foreach instance $blocks {
  dict set block_names [get_full_name $instance] 1
  set_pdnsim_inst_power -inst [get_full_name $instance] -power [expr {$block_mw / 1000.0}]
}
set expected_mw [expr {$top_mw + [llength $blocks] * $block_mw}]

# feed points, as the sign-off configuration lists them
set config $::env(IR_SOURCES)
need "sign-off configuration" $config
set text [read_text $config]
foreach net {VDD VSS} voltage [list $supply 0.0] {
  if {![regexp "\nsources\\.$net = \\\[(.*?)\n\\\]" $text -> entries]} {
    stop "no sources.$net in $config"
  }
  set points [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $entries]
  if {![llength $points]} {
    stop "no M9 point in sources.$net of $config"
  }
  set stream [open $out_dir/$net.vsrc w]
  foreach {match x y} $points {
    puts $stream "$x, $y, $source_size, $voltage"
  }
  close $stream
  dict set feed_points $net [expr {[llength $points] / 3}]
  set_pdnsim_net_voltage -net $net -voltage $voltage
}

# static drop of each net
foreach net {VDD VSS} {
  set error_file $out_dir/$net.connectivity.rpt
  set voltage_file $out_dir/$net.voltage.csv
  file delete -force $error_file $voltage_file
  utl::teeStringBegin
  set status [catch {
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -error_file $error_file -voltage_file $voltage_file
  } message]
  set text [utl::teeStringEnd]
  if {$status} {
    stop "analysis of $net ended with: $message"
  }
  if {[file exists $error_file] && [file size $error_file] > 0} {
    stop "$net has unconnected shapes, see $error_file"
  }
  if {![regexp -line {^Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $text -> worst]} {
    stop "no worst-case drop of $net in the analysis report"
  }
  if {![regexp -line {^Total power\s*:\s*([0-9.eE+-]+)\s*W} $text -> total]} {
    stop "no total power of $net in the analysis report"
  }
  # every block copy and the top's cells must have reached the solver
  if {abs(1000.0 * $total - $expected_mw) > 0.01 * $expected_mw} {
    stop [format "analysis of %s took %.1f mW, against %.1f mW set" $net [expr {1000.0 * $total}] $expected_mw]
  }

  # worst pin of a block copy and of the top's own cells
  need "voltages of $net" $voltage_file
  set stream [open $voltage_file]
  gets $stream
  set worst_block {"" -1.0}
  set worst_cell {"" -1.0}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set group [expr {[dict exists $block_names $instance] ? "worst_block" : "worst_cell"}]
    if {$drop > [lindex [set $group] 1]} {
      set $group [list $instance $drop]
    }
  }
  close $stream
  dict set block_pins $net $worst_block
  dict set cell_pins $net $worst_cell

  # The report rounds to three digits, so the pins' worst drop is taken and held to it.
  set pin_worst [expr {max([lindex $worst_block 1], [lindex $worst_cell 1])}]
  if {abs($pin_worst - $worst) > 0.006 * $worst + 1e-6} {
    stop [format "worst drop of %s %.5f V at the pins, %.5f V in the report" $net $pin_worst $worst]
  }
  dict set drops $net [expr {100.0 * $pin_worst / $supply}]
}

# summary
set worst_pct [tcl::mathfunc::max {*}[dict values $drops]]
set verdict [expr {$worst_pct > $limit ? "FAIL" : "PASS"}]
set stream [open $summary_path w]
foreach net {VDD VSS} {
  puts $stream [format "ir_drop_pct_%s %.3f" $net [dict get $drops $net]]
}
puts $stream [format "ir_drop_pct %.3f" $worst_pct]
puts $stream [format "limit_pct %s" $limit]
foreach net {VDD VSS} {
  lassign [dict get $block_pins $net] instance drop
  puts $stream [format "worst_block_pin_%s %s %.3f" $net $instance [expr {100.0 * $drop / $supply}]]
  lassign [dict get $cell_pins $net] instance drop
  puts $stream [format "worst_cell_pin_%s %s %.3f" $net $instance [expr {100.0 * $drop / $supply}]]
}
puts $stream "supply_v $supply"
puts $stream [format "power_top_cells_mw %.2f" $top_mw]
puts $stream "power_${block_master}_mw $block_mw"
puts $stream "${block_master}_copies [llength $blocks]"
puts $stream [format "power_total_mw %.2f" $expected_mw]
puts $stream "input_activity $activity"
puts $stream "feed_points_VDD [dict get $feed_points VDD]"
puts $stream "feed_points_VSS [dict get $feed_points VSS]"
puts $stream "source_size_um $source_size"
puts $stream "result $verdict"
close $stream

set figures [format "VDD %.2f%%, VSS %.2f%%, limit %s%% of %s V" [dict get $drops VDD] [dict get $drops VSS] $limit \
  $supply]
set currents [format "%d copies of %s at %s mW, %.1f mW in the top's cells" [llength $blocks] $block_master \
  $block_mw $top_mw]
puts "$verdict IR drop $top: $figures, $currents"
exit [expr {$verdict ne "PASS"}]
