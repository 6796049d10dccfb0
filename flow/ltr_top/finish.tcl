source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 9_eco {slow fast}

# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
# Every flavour's fillers are offered, because a gap takes the implant of the cells beside it.
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $report_dir/final.placement.rpt
check_macros
check_supplies final

estimate_parasitics -placement
require_constrained_ports final
save_stage final

read_extracted final
report_corner_timing final none
