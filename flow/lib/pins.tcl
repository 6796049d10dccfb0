proc read_pin_order {path} {
  set order [dict create]
  set edge ""
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "edge"} {
      set edge [lindex $line 1]
      continue
    }
    if {$edge eq ""} {
      utl::error FLW 20 "$path: port $line comes before any edge line"
    }
    if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $line -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend order $edge "$base\[$bit\]"
      }
    } else {
      dict lappend order $edge $line
    }
  }
  close $stream
  return $order
}

proc track_origin_and_step {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

# pins are spread evenly over each edge in file order, and alternate
# between the layers given so that neighbours sit on different layers
proc place_ordered_pins {path vertical_layers horizontal_layers {corner_keepout 0.5}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lx [expr {double([$die xMin]) / $units}]
  set ly [expr {double([$die yMin]) / $units}]
  set ux [expr {double([$die xMax]) / $units}]
  set uy [expr {double([$die yMax]) / $units}]

  set order [read_pin_order $path]
  set placed {}
  dict for {edge ports} $order {
    switch $edge {
      south { set layers $vertical_layers; set start $lx; set end $ux; set fixed $ly }
      north { set layers $vertical_layers; set start $lx; set end $ux; set fixed $uy }
      west { set layers $horizontal_layers; set start $ly; set end $uy; set fixed $lx }
      east { set layers $horizontal_layers; set start $ly; set end $uy; set fixed $ux }
      default { utl::error FLW 21 "$path: unknown edge $edge" }
    }
    set count [llength $ports]
    set pitch [expr {($end - $start - 2 * $corner_keepout) / $count}]
    set index 0
    foreach port $ports {
      if {[$block findBTerm $port] eq "NULL"} {
        utl::error FLW 22 "$path: $port is no port of [$block getName]"
      }
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      lassign [track_origin_and_step $layer] origin step
      set along [expr {$start + $corner_keepout + ($index + 0.5) * $pitch}]
      set track [expr {round(($along * $units - $origin) / double($step))}]
      set along [expr {($origin + $track * $step) / double($units)}]
      if {$edge eq "south" || $edge eq "north"} {
        place_pin -pin_name $port -layer $layer -location [list $along $fixed] -force_to_die_boundary
      } else {
        place_pin -pin_name $port -layer $layer -location [list $fixed $along] -force_to_die_boundary
      }
      lappend placed $port
      incr index
    }
  }

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
      utl::error FLW 23 "port [$bterm getName] is missing from $path"
    }
  }
  return [llength $placed]
}
