set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count 8

# libraries
# The first Liberty sets the units and gives the flops and clock buffers, so LVT leads and the macros come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
source $::env(MEMORY_LIST)
read_liberty {*}$memory_libs_slow

# DFFHQx4 and DFFLQx4 have no scan twin, so the flow could not swap them.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# design
set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top -include rtl {*}$defines {*}$boxes {*}$::env(SYNTH_RTL)

# register and polarity rules
# Registers keep their names and are never merged or inverted, so the rtl check and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates are kept even where an enable is constant, because scan_en must reach each of them.
set_dont_touch [get_cells -hierarchical *u_icg]
# The reset synchronizers' test-mode bypass cells are kept too, so that the reset pin does not fold into the
# synchronized reset's logic.
set_dont_touch [get_cells -hierarchical *u_bypass_*]

synthesize -stages $out/stages

# reports and netlist
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
write_netlist -flat $out/synth.v
