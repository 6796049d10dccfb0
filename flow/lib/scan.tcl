# SDFH has only QN, so a Q flop takes an inverter behind it and chains invert
proc scan_master_for {master_name} {
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    return [list SDFH${size}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    return [list SDFHx4_ASAP7_75t_$vt 1]
  }
  return {}
}

proc master_area {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
}

proc scan_area_growth {} {
  set db [ord::get_db]
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set mapping [scan_master_for [[$inst getMaster] getName]]
    if {$mapping eq ""} {
      continue
    }
    set scan_master [$db findMaster [lindex $mapping 0]]
    set growth [expr {$growth + [master_area $scan_master] - [master_area [$inst getMaster]]}]
    if {[lindex $mapping 1]} {
      set growth [expr {$growth + [master_area [$db findMaster INVx3_ASAP7_75t_L]]}]
    }
  }
  return $growth
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 30 "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# until the chains are stitched each SI is tied to its own QN, which
# keeps every data pin driven without adding wire
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $enable_port]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || ![$master isSequential]} {
      continue
    }
    set mapping [scan_master_for [$master getName]]
    if {$mapping eq ""} {
      if {![string match ICG* [$master getName]]} {
        lappend kept "[$inst getName] ([$master getName])"
      }
      continue
    }
    lassign $mapping scan_name invert
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] ${name}_scan]
    foreach pin {CLK D} {
      [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    if {$invert} {
      set q_net [[$inst findITerm Q] getNet]
      set qn_net [odb::dbNet_create $block ${name}_QN]
      [$scan_inst findITerm QN] connect $qn_net
      set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_L] ${name}_q_inv]
      [$inverter findITerm A] connect $qn_net
      if {$q_net ne "NULL"} {
        [$inverter findITerm Y] connect $q_net
      }
    } else {
      set qn_net [[$inst findITerm QN] getNet]
      if {$qn_net eq "NULL"} {
        set qn_net [odb::dbNet_create $block ${name}_QN]
      }
      [$scan_inst findITerm QN] connect $qn_net
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect $qn_net
    incr swapped
  }
  puts "scan swap: $swapped flops replaced, [llength $kept] sequential cells left as they are"
  foreach cell $kept {
    puts "  not on scan: $cell"
  }
  return $swapped
}

proc snake_key {x y band} {
  set row [expr {int($y / $band)}]
  if {$row % 2} {
    return [list $row [expr {-$x}]]
  }
  return [list $row $x]
}

proc snake_sort {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list {*}[snake_key $x $y $band] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# the clock gate that a flop sits behind, or the clock port
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set stage [$driver getInst]
    if {[string match ICG* [[$stage getMaster] getName]]} {
      return [$stage getName]
    }
    set input [$stage findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Flops behind different clock gates sit on branches of the tree whose latency
# differs by up to the skew bound, and a scan link between them needs hold
# buffers. Each chain therefore runs through one gate's flops at a time.
# Entries are {position inst}; the groups come sorted by mean position.
proc domain_groups {entries} {
  set groups [dict create]
  foreach entry $entries {
    dict lappend groups [clock_domain [lindex $entry 1]] $entry
  }
  set keyed {}
  dict for {domain members} $groups {
    set sum 0.0
    foreach entry $members {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set ordered {}
  foreach group [lsort -real -index 0 $keyed] {
    lappend ordered [lindex $group 1]
  }
  return $ordered
}

# chains take equal strips of the die, sorted by x, and run out from the
# pin edge through every other clock domain of their strip and back through
# the rest, so both ends of every chain sit near the scan pins
proc stitch_scan_chains {in_ports out_ports sync_pattern {edge south}} {
  set block [ord::get_db_block]
  set keyed {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    if {$edge eq "north"} {
      set y [expr {-$y}]
    }
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set chains [llength $in_ports]
  set total [llength $keyed]
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set strip {}
    foreach entry [lrange $keyed [expr {$k * $total / $chains}] [expr {($k + 1) * $total / $chains - 1}]] {
      lappend strip [lrange $entry 1 2]
    }
    set outward {}
    set inward {}
    set index 0
    foreach group [domain_groups $strip] {
      if {$index % 2 == 0} {
        lappend outward {*}[lsort -integer -index 0 $group]
      } else {
        set inward [concat [lsort -integer -decreasing -index 0 $group] $inward]
      }
      incr index
    }
    set chain {}
    foreach entry [concat $outward $inward] {
      lappend chain [lindex $entry 1]
    }

    # a chain must not end on a synchronizer's first stage
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [string match $sync_pattern [[lindex $chain $end] getName]]} {
      set chain [lreplace $chain [expr {$end - 1}] $end [lindex $chain $end] [lindex $chain [expr {$end - 1}]]]
      incr end -1
    }

    set previous_net [port_net [lindex $in_ports $k]]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [output_net $inst QN]
    }

    set out_bterm [$block findBTerm [lindex $out_ports $k]]
    set tie_net [$out_bterm getNet]
    $out_bterm disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set iterms [$tie_net getITerms]
      if {[llength $iterms] == 1} {
        set driver [[lindex $iterms 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
          set iterms {}
        }
      }
      if {[llength $iterms] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    $out_bterm connect $previous_net
    lappend lengths [llength $chain]
  }
  puts "scan chains: $lengths flops"
  return $lengths
}

# the enable gets a buffer tree of its own, loads grouped in snake order,
# and repairs keep out of it
proc build_enable_tree {port leaf_buffer leaf_fanout trunk_buffer trunk_fanout band} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $leaf_buffer]
  set fanout $leaf_fanout
  set root [port_net $port]
  set tree {}
  set level 0
  while {[llength [$root getITerms]] > 1} {
    set loads {}
    foreach iterm [$root getITerms] {
      lappend loads [$iterm getInst]
    }
    set loads [snake_sort $loads [expr {round($band * $units)}]]
    set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $loads [expr {$g * [llength $loads] / $groups}] [expr {($g + 1) * [llength $loads] / $groups - 1}]]
      set name ${port}_tree_${level}_$g
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $master $name]
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq $root} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend tree $buffer $net
    }
    puts "$port tree level $level: $groups [$master getName]"
    set master [[ord::get_db] findMaster $trunk_buffer]
    set fanout $trunk_fanout
    incr level
  }
  foreach object $tree {
    $object setDoNotTouch 1
  }
}
