source flow/common/kit.tcl
source flow/scripts/checks.tcl
set views $::env(VIEWS)
set level $::env(LEVEL)
set mode $::env(MODE)

# LIBERTY
foreach vt {R L SL} {
  foreach lib [kit_libs SS $vt] { read_liberty $lib }
}
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} { read_liberty [macro_lib $ram] }
if {$level eq "havelock_bpu"} {
  foreach block {seg_bank fusion} { read_liberty $views/$block/${block}_SS.lib }
}

# NETLIST, PARASITICS, CONSTRAINTS
# Taps, fill and decaps have no Liberty cell and link as empty black boxes.
read_verilog $views/$level/$level.v
link_design $level
read_spef $views/$level/$level.spef
read_sdc_strict $views/$level/${level}_$mode.sdc

# RESULTS
# In shift some endpoints have no constrained path. They are counted
# here and judged by sign-off, which times both modes.
set unconstrained 0
foreach warning [sta::check_timing_cmd 0 0 0 0 1 0 0] { incr unconstrained [expr {[llength $warning] - 1}] }
set clocks [llength [all_clocks]]
if {$clocks != 1} { error "readback: $clocks clocks in ${level}_$mode.sdc" }
set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set period [format %.1f [get_property [get_clocks clk] period]]
puts "readback sdc $level $mode: clk $period ps, [llength [get_cells *]] instances, setup WNS $setup ps, hold WNS $hold ps at SS, $unconstrained unconstrained endpoints"
