set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# core clock
set core_period [expr {$shift ? 10000 : 1111}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# on-chip variation
# The memories sit inside the slice, whose own constraints give them the wider derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {[info exists ::env(SIGNOFF_MODE)]} {
    # the sign-off modes hold the test controls, which the flow leaves free so that shift paths get hold repair
    set_case_analysis $shift [get_ports scan_en]
    set_case_analysis $shift [get_ports test_mode]
}

# drivers and loads
# The layout flow sets LTR_SDC_IDEAL_HOLD_DRIVERS and repairs hold with ideal drivers, because the chip may drive
# an input through a stronger buffer than BUFx2, whose delay alone had covered the late clocks of the skid flops.
if {[info exists ::env(LTR_SDC_NO_DRIVERS)]} {
} elseif {[info exists ::env(LTR_SDC_IDEAL_HOLD_DRIVERS)]} {
    set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Input hold counts from 0 after the reference register's clock. The layout flow's last repair sets
# LTR_SDC_INPUT_HOLD_OFFSET (ps) to ask the input paths for more, because the top's Liberty gives an input's hold
# from the clock's shortest insertion delay, which comes before the mean arrival that these budgets use: without it,
# the first layouts of release 1.2 asked up to 9.7 ps beyond that insertion at SS (make check-liberty-input-hold).
set input_min 0
if {[info exists ::env(LTR_SDC_INPUT_HOLD_OFFSET)]} {
    set input_min [expr {-$::env(LTR_SDC_INPUT_HOLD_OFFSET)}]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ingress ports
# In shift every port takes 4000 ps of the 10 ns clock.
set budget [expr {$shift ? 4000 : 555}]
set_input_delay {*}$core_outside -max $budget [get_ports {ing*_valid ing*_task*}]
set_input_delay {*}$core_outside -min $input_min [get_ports {ing*_valid ing*_task*}]
set_output_delay {*}$core_outside -max $budget [get_ports ing*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ing*_ready]

# dispatch ports
set budget [expr {$shift ? 4000 : 444}]
set_output_delay {*}$core_outside -max $budget [get_ports {disp*_valid disp*_task*}]
set_output_delay {*}$core_outside -min 0 [get_ports {disp*_valid disp*_task*}]
set_input_delay {*}$core_outside -max $budget [get_ports disp*_credit]
set_input_delay {*}$core_outside -min $input_min [get_ports disp*_credit]

# migration-update port
set budget [expr {$shift ? 4000 : 500}]
set_input_delay {*}$core_outside -max $budget [get_ports {mig_valid mig_update*}]
set_input_delay {*}$core_outside -min $input_min [get_ports {mig_valid mig_update*}]
set_output_delay {*}$core_outside -max $budget [get_ports mig_ready]
set_output_delay {*}$core_outside -min 0 [get_ports mig_ready]

# register ring
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_flit*}]
set_input_delay {*}$ring_outside -min $input_min [get_ports {ring_in_valid ring_in_flit*}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_flit*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_flit*}]

# test ports
# They take 40% of the core period in func as in shift.
set budget [expr {$shift ? 4000 : 444}]
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max $budget $core_scan_inputs
set_input_delay {*}$core_outside -min $input_min $core_scan_inputs
# test_mode also reaches ring-clock registers, and the top's Liberty gives that hold arc too, so the flow's input
# repair times it against the ring clock as well.
if {[info exists ::env(LTR_SDC_INPUT_HOLD_OFFSET)]} {
    set_input_delay {*}$ring_outside -min $input_min -add_delay [get_ports test_mode]
}
# chain 5 starts on the ring node's registers, so its input counts from the ring clock
set_input_delay {*}$ring_outside -max $budget [get_ports {scan_in[5]}]
set_input_delay {*}$ring_outside -min $input_min [get_ports {scan_in[5]}]
set_output_delay {*}$core_outside -max $budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
# Chains 8 to 11 and the slice chains run between ports that the layout adds, so synthesis sees none of them. Their
# flops are all on the core clock.
set layout_scan_inputs [get_ports -quiet {top_scan_in* slice_scan_in*}]
set layout_scan_outputs [get_ports -quiet {top_scan_out* slice_scan_out*}]
if {[llength $layout_scan_inputs]} {
    set_input_delay {*}$core_outside -max $budget $layout_scan_inputs
    set_input_delay {*}$core_outside -min $input_min $layout_scan_inputs
}
if {[llength $layout_scan_outputs]} {
    set_output_delay {*}$core_outside -max $budget $layout_scan_outputs
    set_output_delay {*}$core_outside -min 0 $layout_scan_outputs
}

# resets
# Both resets assert asynchronously and are released through a synchronizer, so only their arrival is bounded.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# a synchronizer's first stage has no hold requirement against an asynchronous pin
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# core and ring crossings
# In shift both pins carry one 10 ns clock, so the two domains are timed as one clock there, the scan link through
# the lockup latch scan_lockup_5 included. In func the clocks are asynchronous and the crossings are bounded only.
if {!$shift} {
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # the two clocks have no fixed phase in func, so a hold check between them has no meaning
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
    # the same holds from the ring domain into the core domain
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
} else {
    # Shift holds scan_en high, so the core-clock flops behind each crossing from the ring take SI and never
    # capture their D pins. Those ring-side sources are cut for hold, and setup stays timed.
    set_false_path -hold -from [get_cells {u_ring_node.request* u_ring_node.ring_up*}] -to [get_clocks core_clk]
}
