set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "seg_bank.sdc: no mode $mode" }
set period [dict get {func 1066.6 shift 10000.0} $mode]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [get_clocks clk] }

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The fakeram has a typical view only, so it carries 10% in place of 5%.
# -cell_delay scales its arcs alone, and -cell_check its setup and hold
# checks, which OpenSTA scales by the early factor for hold.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# MODE
# scan_en is 0 in func and 1 in shift, where it also opens every clock gate.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# PORT LOADS AND DRIVERS
# Timing views are written without the driving cell, which write_timing_model
# would otherwise add to every arc.
set_load 10 [all_outputs]
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# BUDGETS
# A path across the boundary shares 1036.6 ps (the period less 30 ps of
# setup uncertainty) between its two ends and the top-level wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# An input that a register drives, in the top or in another partition,
# arrives no earlier than that register's clock to output: 27 ps for an LVT
# flop at FF with the lightest load, 24 ps with the early derate. Inputs
# from the top's pins keep 0.
set register_min 24
proc budget_in {delay ports {min 0}} {
  set_input_delay {*}$::outside -max $delay $ports
  set_input_delay {*}$::outside -min $min $ports
}
proc budget_out {delay ports} {
  set_output_delay {*}$::outside -max $delay $ports
  set_output_delay {*}$::outside -min 0 $ports
}

# Late select: the bank keeps 300 from its clock pin. Wire and skew 140 and
# fusion 596.6 lie outside.
budget_out 736.6 [get_ports {lookup_select lookup_valid}]

# h2 of the entry being filled ends at the row-buffer registers and leaves the
# top's history register like the index, so it takes the index's 450.
budget_in 450 [get_ports lookup_hist] $register_min

# Index: the top's 300 to its port and 150 of wire, so the bank keeps 586.6
# to the macro pins.
budget_in 450 [get_ports {lookup_index lookup_read lookup_entry}] $register_min

# Fetch copies: the top pin's 430, then 250 of top logic, wire and skew.
# The take also waits for redirect_valid and rst_n, so it starts from the
# reset pin's half period.
budget_in 680 [get_ports {fetch_parity fetch_addr5}]
budget_in [expr {$period / 2 + 250}] [get_ports fetch_valid]

# Commands from a top register: register 150, wire 200, skew 30.
budget_in 380 [get_ports {train_valid train_tag train_index train_select train_branch train_taken train_choice train_enable train_flush}] $register_min

# Segment lanes leave unregistered, from the counter select on the macro read
# data or from a held row's report, and fusion registers them. The bank keeps
# 550 for the macro clock to output and that select. Wire and skew 230 and
# fusion 256.6 lie outside.
budget_out 486.6 [get_ports {train_seg_valid train_seg_tag train_seg_bits}]

# Registered outputs keep 150 for the bank's register and output buffer.
budget_out 886.6 [get_ports {train_done train_idle}]

# Reset: from a top pin register to the entry register, as a command crosses
# (register 150, wire 200, skew 30).
budget_in 380 [get_ports rst_n] $register_min

# Scan: half the period at the top pins, then 200 of top wire, as for the
# reset.
budget_in [expr {$period / 2 + 200}] [get_ports {scan_en scan_in}]
budget_out [expr {$period / 2 + 200}] [get_ports scan_out]
# In func, scan_en holds every scan flop on its functional input and the top
# reads no partition's scan_out, so setup is not checked on the scan data
# ports there. Shift checks it at its own period, and hold stays in both
# modes (proof on the final netlists: make scan-proof).
# The chains are stitched at placement, so in a synthesized netlist no
# pin hangs on scan_in and the exceptions would match nothing.
set chained [llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]
if {$mode eq "func" && $chained} {
  # scan_en at 0 holds every scan flop on D, so scan_in is read in shift only
  set_false_path -setup -from [get_ports scan_in]
  # scan_out is defined in shift only
  set_false_path -setup -to [get_ports scan_out]
}
