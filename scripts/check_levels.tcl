#!/usr/bin/env tclsh
package require json

lassign $argv slice_report top_report flat_dir top_ir_summary
if {$flat_dir eq ""} {
  puts stderr "usage: check_levels.tcl SLICE_REPORT.json TOP_REPORT.json FLAT_DIR \[TOP_IR_SUMMARY\]"
  exit 2
}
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

proc signoff_drop {path} {
  set stream [open $path]
  set figures [dict get [json::json2dict [read $stream]] figures]
  close $stream
  return [dict get $figures ir_drop_pct]
}

# the summary of the project's own check, which is read only when it has a verdict
proc own_drop {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp -line {^result (PASS|FAIL)$} $text]
      || ![regexp -line {^ir_drop_pct ([0-9.]+)$} $text -> drop]} {
    error "no figure and verdict in $path"
  }
  return $drop
}

# static IR drop of both levels, which add
# Given a summary of the project's own analysis of the top's grid, it stands in where the top's report has no drop.
set total 0.0
set complete 1
foreach {level path} [list slice $slice_report top $top_report] {
  if {![catch {signoff_drop $path} drop]} {
    set source "sign-off report $path"
  } elseif {$level eq "top" && $top_ir_summary ne "" && ![catch {own_drop $top_ir_summary} drop]} {
    set source "IR check of the top's grid $top_ir_summary"
  } else {
    set wanted "ir_drop_pct in $path"
    if {$level eq "top" && $top_ir_summary ne ""} {
      append wanted " or $top_ir_summary"
    }
    fail "IR drop $level" missing $wanted
    set complete 0
    continue
  }
  report "IR drop $level" [format "%.2f%%" $drop] "from the $source"
  set total [expr {$total + $drop}]
}
if {$complete} {
  set figure [format "%.2f%%" $total]
  if {$total > 3.0} {
    fail "IR drop of both levels" $figure "3%"
  } else {
    pass "IR drop of both levels" $figure "3%"
  }
}

# core clock across the levels, from the flat runs
# The mean arrival of the slice registers must stay within the sign-off's port-register window (5% of the
# period) of the top's, because the paths between the levels are budgeted from one mean arrival.
set window [expr {0.05 * 1.111}]
foreach corner {slow fast} {
  set path [file join $flat_dir func_$corner.txt]
  set figures {}
  if {[file readable $path]} {
    set stream [open $path]
    foreach line [split [string trim [read $stream]] "\n"] {
      if {[llength $line] < 2} {
        fail "flat timing $corner" unreadable $line
        continue
      }
      dict set figures [lindex $line 0] [lrange $line 1 end]
    }
    close $stream
  }
  if {![dict exists $figures clock_level_offset_ns]} {
    fail "clock across levels $corner" missing "clock figures of a routed top in $path"
    continue
  }
  set offset [dict get $figures clock_level_offset_ns]
  set figure [format "%.1f ps" [expr {1000 * $offset}]]
  if {abs($offset) > $window} {
    fail "clock level offset $corner" $figure [format "%.1f ps" [expr {1000 * $window}]]
  } else {
    pass "clock level offset $corner" $figure [format "%.1f ps" [expr {1000 * $window}]]
  }
  report "clock skew $corner" [format "%.1f ps" [expr {1000 * [dict get $figures clock_skew_ns]}]] "all registers"
  report "clock insertion $corner" [format "%.1f ps" [expr {1000 * [dict get $figures clock_insertion_ns]}]] \
    "latest register"
}

exit [expr {$failures > 0}]
