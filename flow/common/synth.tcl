yosys -import

set level $::env(LEVEL)
set top $::env(TOP)
set out $::env(LEVEL_DIR)
source flow/common/kit.tcl
source flow/$level/settings.tcl

# LIBRARIES
set cell_libs {}
foreach vt $synth_vt { lappend cell_libs {*}[kit_libs SS $vt] }
foreach lib $cell_libs { read_liberty -lib $lib }
foreach macro $macros { read_liberty -lib [macro_lib $macro] }

set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }

# ELABORATION
read_slang -D SYNTHESIS --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top
foreach macro $macros {
  if {[llength [tee -q -s result.string select -list t:$macro]] == 0} { error "synth: no $macro instance in $top" }
}

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc
yosys rename -wire
opt -purge
if {[llength [tee -q -s result.string select -list t:\$dlatch* t:\$_DLATCH*]]} { error "synth: latch in $top" }

# CLOCK GATES
# Only groups of 8 flops or more get an ICG. An ICGx2 is about the area of two
# enable muxes and adds a clock branch that the tree must balance, and below 8
# flops the clock power it saves does not pay for that branch.
clockgate -pos ICGx2_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
yosys cd $top
foreach cell [tee -q -s result.string select -list t:ICGx2_ASAP7_75t_R] {
  connect -port [lindex [split $cell /] end] SE scan_en
}
yosys cd ..

# MAPPING
set flop_lib [lsearch -inline [kit_libs SS [lindex $synth_vt 0]] *_SEQ_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -D $abc_delay_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

# SCAN FLOP SWAP
# SDFH equals DFFHQN while SE is low. SI stays tied low until the chains are
# stitched, and the floorplan splits the tie net.
yosys cd $top
foreach {plain scan} $scan_swap {
  set cells [tee -q -s result.string select -list t:$plain]
  chtype -map $plain $scan
  foreach cell $cells {
    set name [lindex [split $cell /] end]
    connect -port $name SE scan_en
    connect -port $name SI 1'b0
  }
}
yosys cd ..
if {[llength [tee -q -s result.string select -list t:DFF*]]} { error "synth: flops left without a scan twin" }

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# REPORTS
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
