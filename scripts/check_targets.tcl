source [file join [file dirname [info script]] .. flow $::env(DESIGN) setup.tcl]

set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set failures 0

proc fail {target figure limit} {
  incr ::failures
  puts [format "FAIL %-28s %-14s limit %s" $target $figure $limit]
}

proc pass {target figure limit} {
  puts [format "ok   %-28s %-14s limit %s" $target $figure $limit]
}

proc report {target figure note} {
  puts [format "info %-28s %-14s %s" $target $figure $note]
}

proc microns {value} {
  return [expr {double($value) / $::units}]
}

if {![file readable $def_file]} {
  fail "$design layout" missing $def_file
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# standard cells and blocks
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set blocks {}
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock]} {
    lappend blocks $inst
  } elseif {[$master getType] ni $physical_types && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend logic_cells $inst
  }
}
if {[llength $logic_cells] == 0} {
  fail "$design cells" 0 "a layout with cells"
  exit 1
}

# slice utilization outside the macros
# A DEF keeps no core box, so it is taken from the die and the flow's margins.
if {$design eq "ltr_slice"} {
  lassign $die_margin margin_bottom margin_top margin_left margin_right
  set core_area [expr {([microns [$die getDX]] - $margin_left - $margin_right)
    * ([microns [$die getDY]] - $margin_bottom - $margin_top)}]
  set macro_area 0.0
  foreach inst $blocks {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  set cell_area 0.0
  foreach inst $logic_cells {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set figure [format "%.1f%%" $utilization]
  set target [expr {100.0 * $target_utilization}]
  if {$stage ne "floorplan"} {
    report "utilization $stage" $figure "([format %.0f $target]% at the floorplan)"
  } elseif {abs($utilization - $target) > 1.0} {
    fail "utilization floorplan" $figure "[format %.0f $target]% +- 1"
  } else {
    pass "utilization floorplan" $figure "[format %.0f $target]% +- 1"
  }
}
if {$stage eq "floorplan"} {
  exit [expr {$failures > 0}]
}

# SLVT share of the logic cells
set slvt 0
foreach inst $logic_cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / [llength $logic_cells]}]
set figure [format "%.1f%%" $share]
if {$share > 32.0} {
  fail "SLVT share" $figure "32%"
} else {
  pass "SLVT share" $figure "32%"
}

# pins on their edges, in the order of the pin file
set order [read_pin_order $pin_order_file]
set listed {}
dict for {edge ports} $order {
  set previous -1
  set misplaced {}
  set unordered {}
  # an edge written as north:u_slice_3 holds the pins over that instance
  lassign [split $edge :] side over
  set span {}
  if {$over ne ""} {
    set inst [$block findInst $over]
    if {$inst eq "NULL"} {
      fail "pins $edge" "no instance $over" "all [llength $ports] in file order"
      continue
    }
    set span [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  if {$side ni {south north west east}} {
    fail "pins $edge" "unknown edge $side" "all [llength $ports] in file order"
    continue
  }
  foreach port $ports {
    lappend listed $port
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend misplaced $port
      continue
    }
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    switch $side {
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
      north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
      west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
      east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
    }
    if {$span ne "" && ([$box xMin] < [lindex $span 0] || [$box xMax] > [lindex $span 1])} {
      set on_edge 0
    }
    if {!$on_edge} {
      lappend misplaced $port
    }
    if {$along <= $previous} {
      lappend unordered $port
    }
    set previous $along
  }
  set figure "[llength $misplaced] off, [llength $unordered] unordered"
  if {[llength $misplaced] || [llength $unordered]} {
    fail "pins $edge" $figure "all [llength $ports] in file order"
    foreach port [lrange [concat $misplaced $unordered] 0 4] {
      puts "     $port"
    }
  } else {
    pass "pins $edge" "[llength $ports] in order" "all [llength $ports] in file order"
  }
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $listed [$bterm getName]] < 0} {
    lappend unlisted [$bterm getName]
  }
}
if {[llength $unlisted]} {
  fail "pins outside the pin file" [llength $unlisted] "0 ([lrange $unlisted 0 3])"
}

# top: channels between neighbouring slices, and the outline
if {$design eq "ltr_top"} {
  set slices {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  if {[llength $slices] != $slice_count} {
    fail "slices" [llength $slices] $slice_count
  }

  # the central region between slices 3 and 4 is no channel
  set widest 0.0
  set widest_pair ""
  for {set i 1} {$i < [llength $slices]} {incr i} {
    if {$i == $slice_count / 2} {
      continue
    }
    set gap [microns [expr {[lindex $slices $i 0] - [lindex $slices $i-1 1]}]]
    if {$gap > $widest} {
      set widest $gap
      set widest_pair "[lindex $slices $i-1 2] [lindex $slices $i 2]"
    }
  }
  set figure [format "%.2f um" $widest]
  if {$widest > $slice_channel_max} {
    fail "channel between slices" $figure "$slice_channel_max um ($widest_pair)"
  } else {
    pass "channel between slices" $figure "$slice_channel_max um"
  }

  set width [microns [$die getDX]]
  set height [microns [$die getDY]]
  report "outline ratio" [format "%.2f:1" [expr {$width / $height}]] \
    [format "about 2.5:1 (%.1f x %.1f um)" $width $height]
}

# routing layers: signals up to the top signal layer, supply up to its own
if {$stage ne "final"} {
  exit [expr {$failures > 0}]
}
set signal_top [lindex [split $signal_layers -] 1]
set supply_top [dict get {ltr_slice M6 ltr_top M9} $design]
set tech [ord::get_db_tech]
set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
set signal_high 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $supply_level} {
        incr signal_high
      }
    }
  }
}

# signal wire layers, from the NETS section of the DEF
set stream [open $def_file]
set text [read $stream]
close $stream
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS" $text]
set highest 0
set signal_wires 0
if {$first >= 0 && $last > $first} {
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} [string range $text $first $last]] {
    incr signal_wires
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > $highest} {
      set highest $level
    }
  }
}
unset text
if {$signal_wires == 0} {
  fail "signal routing" "no wires" "a routed layout"
} elseif {$highest > $signal_level} {
  fail "signal routing" "up to M$highest" "M1-$signal_top"
} else {
  pass "signal routing" "up to M$highest" "M1-$signal_top"
}
if {$signal_high} {
  fail "supply routing" "$signal_high shapes" "none above $supply_top"
}

exit [expr {$failures > 0}]
