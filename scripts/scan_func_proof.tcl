# Proof that the scan ports carry no data in the func mode, for the false
# paths of the func SDCs. With scan_en tied to 0 and the netlist flattened
# into the cells' Liberty functions, no logic may read scan_in (at the top,
# only the partitions' own scan_in pins), and at the top the partitions'
# scan_out pins may drive nothing but the top's scan_out ports.
# Run as: yosys -c scripts/scan_func_proof.tcl with PROOF_NETLIST,
# PROOF_TOP, PROOF_WORK and, at the top, PROOF_BLOCKS (Liberty views).
yosys -import

foreach name {PROOF_NETLIST PROOF_TOP PROOF_WORK} {
  if {![info exists ::env($name)]} { error "scan_func_proof: $name is not set" }
}
set top $::env(PROOF_TOP)
set work $::env(PROOF_WORK)
set blocks [expr {[info exists ::env(PROOF_BLOCKS)] ? $::env(PROOF_BLOCKS) : ""}]
file mkdir $work

# CELL FUNCTIONS
# Every cell is read as a black box first, and then with its function where
# Liberty gives one. The clock gates keep their black box, since yosys reads
# no latch of a statetable.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set dates [dict create AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120]
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set name asap7sc7p5t_${group}_${vt}VT_TT_nldm_[dict get $dates $group].lib
    if {$group ne "SEQ"} { append name .gz }
    if {![file exists $lib_dir/$name]} { error "scan_func_proof: no Liberty $name" }
    read_liberty -lib $lib_dir/$name
    read_liberty -overwrite -ignore_miss_func $lib_dir/$name
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty -lib $lib_dir/$macro.lib
}
set block_types {}
foreach view $blocks {
  if {![file exists $view]} { error "scan_func_proof: no view $view" }
  read_liberty -lib $view
  set handle [open $view]
  set text [read $handle]
  close $handle
  if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} { error "scan_func_proof: no cell in $view" }
  lappend block_types $cell
}

# NETLIST
# Fill, decap and tap cells have no pins and no Liberty function.
set handle [open $::env(PROOF_NETLIST)]
set text [read $handle]
close $handle
regsub -all -line {^\s*(FILLER|DECAP|TAPCELL)\w* \S+ \(\);$} $text {} text
set handle [open $work/netlist.v w]
puts $handle $text
close $handle
read_verilog $work/netlist.v
hierarchy -check -top $top
flatten
opt_clean

# The chains must exist, or the proof below would hold on nothing.
select -assert-min 1 w:scan_en
select -assert-min 1 w:scan_in
select -assert-min 1 w:scan_in %co1 t:* %i

# FUNC MODE
# A scan flop's function holds SI in terms that only cancel once the logic
# is rewritten, so ABC rebuilds the combinational logic before the cone is
# read. The rewrite keeps the function, so a pin left in the cone is a real
# dependence or a redundancy that ABC kept, and either fails the proof.
connect -set scan_en 1'b0
opt -full
techmap
opt -fast
abc -g AND,OR,XOR,MUX
opt_clean -purge

# SCAN_IN
set allowed [join [lmap type $block_types { string cat "t:$type" }] " "]
if {$allowed eq ""} {
  select -assert-none w:scan_in %co1 t:* %i
} else {
  select -assert-none w:scan_in %co1 t:* %i {*}$allowed {*}[lrepeat [expr {[llength $block_types] - 1}] %u] %d
}

# SCAN_OUT
# A partition's scan_out goes only to the top's scan_out ports.
if {$allowed ne ""} {
  select -assert-min 1 {*}$allowed {*}[lrepeat [expr {[llength $block_types] - 1}] %u] {%co1:+[scan_out]} w:* %i
  select -assert-none {*}$allowed {*}[lrepeat [expr {[llength $block_types] - 1}] %u] {%co1:+[scan_out]} w:* %i %co1 t:* %i
}
puts "scan_func_proof: PASS $top"
