set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set corner $::env(CORNER)
set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir
set_thread_count 8

set process [dict get {slow SS typical TT fast FF} $corner]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  # the fast corner has a second, newer view of the simple gates, and the first is kept
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]] 0]
  }
}
source $::env(MEMORY_LIST)
foreach lef $memory_lefs {
  read_lef $lef
}
foreach lib [set memory_libs_$corner] {
  read_liberty $lib
}

read_db $::env(SLICE_DB)

# without the input driving cell, whose delay would go into every arc
set ::env(LTR_SDC_NO_DRIVERS) 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ltr_slice_$corner $view_dir/ltr_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ltr_slice.lef
}
puts "wrote the $corner view of [[ord::get_db_block] getName]"
