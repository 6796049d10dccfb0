# Instances of each cell or module type in a structural netlist. A file that is missing, empty or cut short is
# an error, never an empty count.
proc netlist_cell_counts {path} {
    if {![file readable $path] || [file size $path] == 0} {
        error "$path: missing or empty"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel

    # comments and attributes
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text
    regsub -all {\mendmodule\M} $text "; endmodule ;" text

    set counts {}
    set module ""
    set modules 0
    set keywords {input output inout wire reg tri supply0 supply1 assign parameter localparam specify endspecify}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        regexp {^(\S+)} $statement -> word
        if {$word eq "module"} {
            if {$module ne ""} {
                error "$path: module inside $module"
            }
            regexp {^module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $statement -> module
            incr modules
        } elseif {$word eq "endmodule"} {
            if {$module eq ""} {
                error "$path: endmodule without module"
            }
            set module ""
        } elseif {$module eq ""} {
            error "$path: text outside a module: [string range $statement 0 60]"
        } elseif {$word ni $keywords} {
            if {![regexp {^\\?([^\s(#]+)\s*(#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(.*\)$} $statement -> type]} {
                error "$path: unreadable statement in $module: [string range $statement 0 60]"
            }
            dict incr counts $type
        }
    }
    if {$module ne ""} {
        error "$path: module $module has no endmodule"
    }
    if {$modules == 0} {
        error "$path: no module"
    }
    return $counts
}
