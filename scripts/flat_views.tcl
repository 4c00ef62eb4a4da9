set corners SS
source flow/common/load.tcl

set design_db $::env(DB)
set view_dir $::env(FLAT_DIR)
if {![file exists $design_db]} { error "flat_views: no database $design_db" }
file mkdir $view_dir
read_db $design_db

# CLOCK STAGE
# Before the tree the clock port drives the flops and clock gates directly.
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
set direct 0
foreach iterm [$port_net getITerms] {
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} { incr direct }
}
set stage [expr {$direct ? "ideal" : "propagated"}]
set clock_tree_built [expr {!$direct}]
set handle [open $view_dir/$level.clock w]
puts $handle $stage
close $handle

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# PARASITICS
# A routed database is extracted with the kit's rules. Before routing the
# placement estimate stands in, which is only good enough to test the flat
# run itself.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $view_dir/$level.spef
} else {
  estimate_parasitics -placement -spef_file $view_dir/$level.spef
}

# NETLIST
# Taps and fill have no timing and no Liberty cell.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $view_dir/$level.v
puts "flat_views $level: [expr {$routed ? "extracted" : "placement estimate"}] parasitics, $stage clock ($direct registers on the clock port), netlist in $view_dir"
