#!/usr/bin/env tclsh
# Copies a flat netlist with one output port turned into an internal wire, so that a comparison can leave that
# output out on both sides. A port that is not found exactly once in the header and once as an output is an error.

lassign $argv source port target
if {$target eq ""} {
    puts stderr "usage: drop_port.tcl NETLIST.v PORT OUT.v"
    exit 2
}
if {![file readable $source] || [file size $source] == 0} {
    puts stderr "drop_port: $source missing or empty"
    exit 1
}
set channel [open $source]
set text [read $channel]
close $channel

# header
if {![regexp -indices {\mmodule\s+[A-Za-z_][A-Za-z0-9_$]*\s*\(([^;]*)\);} $text -> header]} {
    puts stderr "drop_port: $source has no module header"
    exit 1
}
lassign $header first last
set names [regexp -all -inline {[A-Za-z_\\][^\s,]*} [string range $text $first $last]]
if {[llength [lsearch -all -exact $names $port]] != 1} {
    puts stderr "drop_port: port $port not in the header of $source"
    exit 1
}
set kept [lsearch -all -inline -not -exact $names $port]
set text [string replace $text $first $last [join $kept ",\n    "]]

# declaration
set pattern "\\n(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;"
set found [regsub -all $pattern $text "\n\\1wire\\2 $port;" text]
if {$found != 1} {
    puts stderr "drop_port: $found output declarations of $port in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
