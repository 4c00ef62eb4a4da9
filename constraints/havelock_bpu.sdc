set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "havelock_bpu.sdc: unknown mode $mode"
}

# CLOCK
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 1066.6
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan enable is a constant in each mode: 0 in func, 1 in shift, where the chains and the clock gates' test enable are timed.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {0.5 * $period}]

set fetch_in    [get_ports {fetch_valid fetch_addr*}]
set redirect_in [get_ports {redirect_valid redirect_addr* redirect_hist*}]
set update_in   [get_ports {update_valid update_addr* update_hist* update_branch* update_taken* update_snapshot*}]
set pred_out    [get_ports {pred_valid pred_taken* pred_slot* pred_snapshot*}]
set ready_out   [get_ports update_ready]
set other_in    [get_ports {rst_n scan_en scan_in*}]
set other_out   [get_ports scan_out*]

if {$mode eq "func"} {
    set_input_delay {*}$outside -max 430 $fetch_in
    set_input_delay {*}$outside -max 530 $redirect_in
    set_input_delay {*}$outside -max 580 $update_in
    set_output_delay {*}$outside -max 480 $pred_out
    set_output_delay {*}$outside -max 530 $ready_out
    set_input_delay {*}$outside -max $half $other_in
    set_output_delay {*}$outside -max $half $other_out
} else {
    set_input_delay {*}$outside -max $half [concat $fetch_in $redirect_in $update_in $other_in]
    set_output_delay {*}$outside -max $half [concat $pred_out $ready_out $other_out]
}
set_input_delay {*}$outside -min 0 [concat $fetch_in $redirect_in $update_in $other_in]
set_output_delay {*}$outside -min 0 [concat $pred_out $ready_out $other_out]
