source flow/common/load.tcl
source flow/common/backend.tcl
# The ECO's database where the level runs the ECO, else the detailed route.
read_db $out/$::env(FINAL_IN)

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply {VDD VSS}

# NAMES
# Verilog keeps nets and instances in one name space, and insert_buffer
# appends the same number to the buffer and to the net that it makes (the
# top's clock chain, clock_delay_*), so a net that shares an instance's name
# gets another. In run 076 the top's netlist failed to compile in the scan
# shift for 14 such names.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { append new _ }
  $net rename $new
  incr renamed
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { error "final: net [$net getName] still shares an instance's name" }
}
puts "final: $renamed nets renamed apart from instances"

# OUTPUTS
# Written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# PARASITICS
# The SDC is read after them, so that its port delays count from the
# register that is at the mean clock arrival with the extracted wires.
source $platform/setRC.tcl
source flow/common/layer_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners { read_spef -corner $corner $out/6_final.spef }
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
check_constrained

# REPORTS
source flow/scripts/reports.tcl
placement_report $out/reports/final.txt
report_clock_arrivals $out/reports/final_clock.txt

# STREAM LIST
# A fakeram has no layout in the kit and stays an empty cell.
set handle [open $out/stream.txt w]
puts $handle "lef $tech_lef"
foreach vt $place_vt {
  puts $handle "lef [cell_lef $vt]"
  puts $handle "gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
}
foreach macro $macros {
  puts $handle "lef [macro_lef $macro]"
  set layout [file rootname [macro_lef $macro]].gds
  if {[file exists $layout]} { puts $handle "gds $layout" } else { puts $handle "empty $macro" }
}
puts $handle "empty fakeram.*"
close $handle
