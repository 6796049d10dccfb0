source [file join [file dirname [info script]] .. flow $::env(DESIGN) setup.tcl]

set def_file $::env(CHECK_DEF)
set limits_file [file join $flow_dir .. signoff $design.limits.toml]
set max_utilization 0.66
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# a DEF keeps no core box, so it is taken from the die and the flow's margins
lassign $die_margin margin_bottom margin_top margin_left margin_right
set core [odb::Rect]
$core init [expr {[$die xMin] + round($margin_left * $units)}] [expr {[$die yMin] + round($margin_bottom * $units)}] \
  [expr {[$die xMax] - round($margin_right * $units)}] [expr {[$die yMax] - round($margin_top * $units)}]

# routing layers against the limits
set stream [open $limits_file]
set limits [read $stream]
close $stream
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set flow_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
if {$flow_top ne $top_layer || $clock_top ne $top_layer} {
  fail "routing layers $signal_layers and $clock_layers, limit $top_layer"
} else {
  pass "signal and clock routing up to $top_layer"
}
if {$supply_pin_layer ne $top_supply_layer} {
  fail "supply pins on $supply_pin_layer, limit $top_supply_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
if {$high_shapes} {
  fail "$high_shapes supply shapes above $top_layer"
} else {
  pass "supply grid within $top_supply_layer"
}

# pins on their edges, in file order
set order [read_pin_order $pin_order_file]
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
        incr supply_pins
      }
    }
  }
}
if {$supply_pins == 0} {
  fail "no supply pins"
}
dict for {edge ports} $order {
  set previous -1
  set misplaced 0
  set unordered 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      fail "port $port has no pin"
      continue
    }
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    switch $edge {
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
      north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
      west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
      east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
    }
    if {!$on_edge} {
      incr misplaced
    }
    if {$along <= $previous} {
      incr unordered
    }
    set previous $along
  }
  if {$misplaced || $unordered} {
    fail "$edge edge: $misplaced pins off the edge, $unordered out of order"
  } else {
    pass "[llength $ports] pins on the $edge edge in order"
  }
}

# macros flush with the core sides, pin edges facing the channel, pairs in rows
set failures_before $failures
set srams {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend srams $inst
  }
}
set rows [dict create]
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] == [$core xMin]} {
    set expected MY
  } elseif {[$box xMax] == [$core xMax]} {
    set expected R0
  } else {
    fail "macro $name is not flush with a core side"
    continue
  }
  if {[$inst getOrient] ne $expected} {
    fail "macro $name is [$inst getOrient], its pins must face the channel ($expected)"
  }
  dict lappend rows [$box yMin] $name
}
set row_names {}
foreach y [lsort -integer [dict keys $rows]] {
  set pair [lsort [dict get $rows $y]]
  if {[llength $pair] != 2} {
    fail "row at [expr {$y / $units}] um holds $pair"
  }
  lappend row_names $pair
}
set expected_rows [list {u_dir_ram_0\. u_dir_ram_1\.}]
for {set engine 0} {$engine < $sram_rows - 1} {incr engine} {
  set queue [format {(u_queue_%d|engine\\?\[%d\\?\]\.u_queue)\.} $engine $engine]
  lappend expected_rows [list ${queue}u_ram_high ${queue}u_ram_low]
}
if {[llength $srams] != 2 * $sram_rows} {
  fail "[llength $srams] macros, expected [expr {2 * $sram_rows}]"
}
foreach pair $row_names patterns $expected_rows {
  if {![regexp [lindex $patterns 0] [lindex $pair 0]] || ![regexp [lindex $patterns 1] [lindex $pair 1]]} {
    fail "macro row holds $pair, expected $patterns"
  }
}
if {$failures == $failures_before} {
  pass "[llength $srams] macros in [llength $row_names] rows, flush and facing the channel"
}

# keep-outs around the macros, and utilization outside them
set halo [expr {round($sram_halo * $units)}]
set intruders 0
set cell_area 0.0
set sram_area 0.0
foreach inst $srams {
  set box [$inst getBBox]
  set sram_area [expr {$sram_area + double([$box getDX]) * [$box getDY]}]
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  foreach sram $srams {
    set keepout [$sram getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
        && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside the $sram_halo um keep-out of a macro"
} else {
  pass "no cell within $sram_halo um of a macro"
}
set free_area [expr {double([$core getDX]) * [$core getDY] - $sram_area}]
set utilization [expr {$cell_area / $free_area}]
set figure [format %.1f [expr {100 * $utilization}]]
if {$utilization < $target_utilization - 0.005 || $utilization > $max_utilization} {
  fail "utilization outside the macros $figure %, expected [expr {100 * $target_utilization}] to [expr {100 * $max_utilization}] %"
} else {
  pass "utilization outside the macros $figure %"
}

# scan chains from scan_in to scan_out through every scan flop
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
# repairs may have put buffers between a QN and the next SI
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

set visited [dict create]
set lengths {}
foreach in_port $scan_in_ports out_port $scan_out_ports {
  set net [[$block findBTerm $in_port] getNet]
  set out_net [[$block findBTerm $out_port] getNet]
  set length 0
  set last ""
  set closed 0
  while {$net ne "NULL"} {
    set reached [buffered_nets $net]
    if {[lsearch -exact $reached $out_net] >= 0} {
      set closed 1
      break
    }
    set next ""
    foreach reached_net $reached {
      foreach iterm [$reached_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "" || [dict exists $visited [$next getName]]} {
      break
    }
    dict set visited [$next getName] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$closed} {
    fail "chain $in_port breaks after $length flops"
  } elseif {$last ne "" && [string match $sync_first_stage_pattern [$last getName]]} {
    fail "chain $in_port ends on [$last getName], a synchronizer's first stage"
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {[dict size $visited] != $scan_total} {
  fail "chains hold [dict size $visited] of $scan_total scan flops"
} elseif {$longest - $shortest > 1} {
  fail "chains are unbalanced: $lengths"
} else {
  pass "[llength $lengths] chains of $lengths flops"
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFFH* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}

# scan_en reaches every test enable through buffers only
set enable_loads 0
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SE"} {
      incr enable_loads
    } elseif {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      fail "$scan_enable_port reaches [$inst getName]/$pin"
    }
  }
}
set test_enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL"} {
    incr test_enables
  }
}
if {$enable_loads != $test_enables} {
  fail "$scan_enable_port reaches $enable_loads of $test_enables test enables"
} else {
  pass "$scan_enable_port reaches all $test_enables test enables through its tree"
}

if {$failures} {
  puts "check_floorplan: $failures failures in $def_file"
  exit 1
}
puts "check_floorplan: passed $def_file"
