set corners SS
source flow/common/load.tcl

set design_db $::env(DB)
set limits_file signoff/$level.limits.toml
foreach path [list $design_db $limits_file] {
  if {![file exists $path]} { error "ir_power: no file $path" }
}
read_db $design_db
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# MACRO POWER
# Each macro draws the figure that the locked limits give its master.
set macro_mw {}
set handle [open $limits_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)\s*$} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $handle

set macros_mw 0.0
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $macro_mw $master]} { error "ir_power: $limits_file gives no macro_mw.$master" }
  set macros_mw [expr {$macros_mw + [dict get $macro_mw $master]}]
  dict incr counts $master
}
if {![dict size $counts]} { error "ir_power: no macros in $design_db" }

# LOGIC POWER
# Vectorless at SS with OpenSTA's default activity. The fakeram Liberty
# power is left out, since the limits give the macros' own figures.
set power [sta::design_power [sta::find_scene SS]]
if {[llength $power] != 24} { error "ir_power: design_power gave [llength $power] values, not 24" }
set logic_mw [expr {1e3 * ([lindex $power 3] - [lindex $power 19])}]

set handle [open $::env(OUT) w]
puts $handle [format "%s logic_mw %.3f macro_mw %.3f" $level $logic_mw $macros_mw]
close $handle
puts [format "ir_power %s: logic %.2f mW, macros %.2f mW (%s)" $level $logic_mw $macros_mw $counts]
