#!/usr/bin/env tclsh
source [file join [file dirname [info script]] netlist.tcl]

# fakeram_256x128 is withdrawn from the memory release, so no netlist may instantiate it
set withdrawn {fakeram_256x128}

if {![llength $argv]} {
    puts stderr "usage: check_macro_shape.tcl NETLIST.v .."
    exit 2
}
set failed 0
foreach path $argv {
    if {[catch {netlist_cell_counts $path} counts]} {
        puts "FAIL $counts"
        set failed 1
        continue
    }
    set macros {}
    dict for {type count} $counts {
        if {[string match fakeram* $type]} {
            lappend macros "$type $count"
        }
    }
    set found {}
    foreach type $withdrawn {
        if {[dict exists $counts $type]} {
            lappend found "$type ([dict get $counts $type] instances)"
        }
    }
    if {[llength $found]} {
        puts "FAIL $path: withdrawn shape [join $found {, }]"
        set failed 1
    } else {
        puts "PASS $path: macros [expr {[llength $macros] ? [join $macros {, }] : {none}}]"
    }
}
exit $failed
