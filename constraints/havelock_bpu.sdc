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
# In shift every port keeps half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc budget {direction func_ps patterns} {
    set ports [get_ports $patterns]
    set max [expr {$::mode eq "func" ? $func_ps : 0.5 * $::period}]
    set_${direction}_delay {*}$::outside -max $max $ports
    set_${direction}_delay {*}$::outside -min 0 $ports
}

# FETCH AND PREDICTION
budget input 430 {fetch_valid fetch_addr*}
budget output 480 {pred_valid pred_taken* pred_slot* pred_snapshot*}

# REDIRECT AND UPDATE
budget input 530 {redirect_valid redirect_addr* redirect_hist*}
budget input 580 {update_valid update_addr* update_hist* update_branch* update_taken* update_snapshot*}
budget output 530 update_ready

# RESET AND SCAN
budget input [expr {0.5 * $period}] {rst_n scan_en scan_in*}
budget output [expr {0.5 * $period}] scan_out*
# In func, scan_en holds every scan flop on its functional input, and
# scan_out is defined in shift only, so setup is not checked on the scan
# data ports there. Shift checks it at its own period, and hold stays in
# both modes (proof on the final netlists: make scan-proof).
# The chains are stitched at placement, so in a synthesized netlist no
# pin hangs on scan_in and the exceptions would match nothing.
set chained [llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]
if {$mode eq "func" && $chained} {
    # scan_en at 0 holds every scan flop on D, so scan_in is read in shift only
    set_false_path -setup -from [get_ports scan_in*]
    # scan_out is defined in shift only
    set_false_path -setup -to [get_ports scan_out*]
}
