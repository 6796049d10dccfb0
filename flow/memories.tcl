#!/usr/bin/env tclsh
set platform [lindex $argv 0]
set out_dir [lindex $argv 1]
if {$platform eq "" || $out_dir eq ""} {
    puts stderr "usage: memories.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}

# withdrawn by the memory release that the design is built on
set withdrawn {fakeram_256x128}

# installed macros
set lefs [lsort [glob -nocomplain -directory $platform/lef fakeram*.lef]]
if {![llength $lefs]} {
    puts stderr "memories: no fakeram LEF under $platform/lef"
    exit 1
}

set macros {}
foreach lef $lefs {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn} {
        puts "memories: $name dropped, withdrawn shape"
        continue
    }

    # the kit gives fakeram a single typical view, which then stands for every corner
    set views {}
    foreach {corner tag} {slow SS typical TT fast FF} {
        set found [glob -nocomplain $platform/lib/*/${name}_${tag}.lib $platform/lib/*/${name}_${tag}.lib.gz]
        if {![llength $found]} {
            set found [glob -nocomplain $platform/lib/*/${name}.lib $platform/lib/*/${name}.lib.gz]
        }
        if {[llength $found] != 1} {
            break
        }
        dict set views $corner [lindex $found 0]
    }
    if {[dict size $views] != 3} {
        puts "memories: $name skipped, no single Liberty view for each corner"
        continue
    }
    set typical_only [expr {[dict get $views slow] eq [dict get $views fast]}]
    dict set macros $name [dict create lef $lef typical_only $typical_only {*}$views]
}

# list for the Tcl scripts and for make
file mkdir $out_dir
set tcl [open $out_dir/memories.tcl.new w]
set mk [open $out_dir/memories.mk.new w]
puts $tcl "set memory_macros [list [dict keys $macros]]"
puts $mk "MEMORY_MACROS := [dict keys $macros]"
foreach key {lef slow typical fast} variable {MEMORY_LEFS MEMORY_LIBS_SLOW MEMORY_LIBS_TYPICAL MEMORY_LIBS_FAST} {
    set files [lmap name [dict keys $macros] {dict get $macros $name $key}]
    puts $tcl "set [string tolower $variable] [list $files]"
    puts $mk "$variable := $files"
}
puts $tcl "set memory_views [list $macros]"
close $tcl
close $mk

# files are replaced only when the list changes, so their dates say when it last did
foreach name {memories.tcl memories.mk} {
    set old ""
    if {[file exists $out_dir/$name]} {
        set channel [open $out_dir/$name]
        set old [read $channel]
        close $channel
    }
    set channel [open $out_dir/$name.new]
    set new [read $channel]
    close $channel
    if {$new eq $old} {
        file delete $out_dir/$name.new
    } else {
        file rename -force $out_dir/$name.new $out_dir/$name
    }
}
puts "memories: [dict size $macros] macros listed in $out_dir"
