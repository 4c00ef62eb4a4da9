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
foreach ram $partition_rams { read_liberty -lib [macro_lib $ram] }

set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }

# ELABORATION
# The partitions are hardened blocks. Their RTL is read for the ports alone,
# with their macros' Liberty so that it elaborates, and they stay black-box
# instances in the top netlist.
set blackbox_args {}
foreach block $macros { lappend blackbox_args --blackboxed-module $block }
read_slang -D SYNTHESIS --best-effort-hierarchy --top $top {*}$blackbox_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
# A black-box instance keeps the block's own parameters, which the netlist
# readers downstream don't accept, so they are taken off.
foreach block $macros {
  if {[llength [tee -q -s result.string select -list t:$block]] == 0} { error "synth: no $block instance in $top" }
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } [tee -q -s result.string dump t:$block]] {
    if {$name ni $names} { lappend names $name }
  }
  foreach name $names { setparam -unset $name t:$block }
}

# GENERIC SYNTHESIS
# abc sees no arrival times. It spreads the late redirect_valid into the
# fetch address folds, whose gates then sit at the fetch pins, and the late
# fetch fold and lookup_taken deep into the logic of a2 and of bank 0's fold
# bit. The folds and the selects of those late inputs are therefore mapped
# as modules of their own and flattened after abc.
setattr -mod -set keep_hierarchy 1 address_fold* taken_mux* fold_load*
synth -top $top -flatten -noabc
yosys rename -wire
opt -purge
if {[llength [tee -q -s result.string select -list t:\$dlatch* t:\$_DLATCH*]]} { error "synth: latch in $top" }

# CLOCK GATES
# Groups of 8 flops or more, as in the partitions.
clockgate -pos ICGx2_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
yosys cd $top
foreach cell [tee -q -s result.string select -list t:ICGx2_ASAP7_75t_R] {
  connect -port [lindex [split $cell /] end] SE scan_en
}
yosys cd ..

# MAPPING
dfflibmap -liberty [lindex [kit_libs SS [lindex $synth_vt 0]] 3] {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -D $abc_delay_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
setattr -mod -unset keep_hierarchy address_fold* taken_mux* fold_load*
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# SCAN FLOP SWAP
yosys cd $top
foreach {plain scan} $scan_swap {
  foreach cell [tee -q -s result.string select -list t:$plain] {
    set name [lindex [split $cell /] end]
    chtype -set $scan $name
    connect -port $name SE scan_en
    connect -port $name SI 1'b0
  }
}
yosys cd ..
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean
if {[llength [tee -q -s result.string select -list t:DFF*]]} { error "synth: flops left without a scan twin" }

# REPORTS
check -assert -mapped
tee -q -o $out/reports/synth_stat.json stat -json {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
