source [file join [file dirname [info script]] setup.tcl]
open_stage 6_detail_place

# one global route for the congestion map of the strip and the central region
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion_overflow.rpt
set messages [utl::teeStringEnd]

set stream [open $report_dir/congestion.rpt w]
set table [string first "Final congestion report" $messages]
if {$table < 0} {
  utl::error FLW 73 "global route printed no congestion report"
}
puts $stream [string trim [string range $messages $table end]]
close $stream
