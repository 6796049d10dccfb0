#!/usr/bin/env tclsh
source [file join [file dirname [info script]] netlist.tcl]

lassign $argv path limit
if {$path eq "" || ![string is double -strict $limit]} {
    puts stderr "usage: vt_share.tcl NETLIST.v MAX_SLVT_PERCENT"
    exit 2
}
if {[catch {netlist_cell_counts $path} counts]} {
    puts "FAIL $counts"
    exit 1
}

# standard cells by flavour
set flavours {L 0 R 0 SL 0}
dict for {type count} $counts {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $type -> flavour]} {
        dict incr flavours $flavour $count
    }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
if {$total == 0} {
    puts "FAIL $path: no standard cell"
    exit 1
}
set share [expr {100.0 * [dict get $flavours SL] / $total}]
puts [format "cells %d  LVT %d  RVT %d  SLVT %d  slvt_pct %.1f" $total \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $share]
if {$share > $limit} {
    puts [format "FAIL %s: SLVT share %.1f%% above %s%%" $path $share $limit]
    exit 1
}
exit 0
