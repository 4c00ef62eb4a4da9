yosys -import

source flow/common/kit.tcl
set views $::env(VIEWS)
set work $::env(WORK_DIR)
file mkdir $work

# CELLS
# Logic cells come from the kit's Liberty. Taps, fill and decaps have none,
# and the kit models them for RVT alone, so the other flavours are renamed
# copies.
foreach vt {R L SL} {
  foreach lib [kit_libs SS $vt] { read_liberty -lib $lib }
}
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} { read_liberty -lib [macro_lib $ram] }
set handle [open $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v]
set physical [read $handle]
close $handle
foreach vt {R L SL} {
  set handle [open $work/physical_$vt.v w]
  puts $handle [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] $physical]
  close $handle
  read_verilog -lib $work/physical_$vt.v
}

# NETLISTS
# The top's partition instances bind to the partitions' own netlists.
foreach level {seg_bank fusion havelock_bpu} { read_verilog $views/$level/$level.v }
hierarchy -check -top havelock_bpu

foreach level {seg_bank fusion havelock_bpu} {
  set text [tee -q -s result.string stat $level]
  if {![regexp {(\d+)\s+cells} $text -> cells]} { error "readback: no cell count for $level" }
  set blocks [expr {[regexp {(\d+)\s+submodules} $text -> count] ? ", $count partition instances" : ""}]
  puts "readback netlist $level: $cells cells$blocks"
}
