source flow/common/load.tcl
source flow/common/backend.tcl
if {[file exists flow/$level/detail.tcl]} { source flow/$level/detail.tcl }
read_db $out/eco/6_3_edit.odb
source $platform/setRC.tcl
source flow/common/layer_rc.tcl
set block [ord::get_db_block]

set_route_layers

# PINS WITHOUT ACCESS
# The detailed router stops with DRT-1231 where a kept wire meets a cell pin
# in a routing window that does not hold the pin's access point. The stage
# then lists the pin in eco/no_access.txt and runs this script again, and
# the nets of the listed pins lose their wires and keep their guides. On
# fusion such a stop came in the third pass, on an SI pin that the wire met
# 2 nm past a grid line, 93 nm from the access point.
set no_access {}
if {[file exists $out/eco/no_access.txt]} {
  set handle [open $out/eco/no_access.txt]
  foreach pin [split [string trim [read $handle]] "\n"] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set no_access [$net getName] 1
  }
  close $handle
}
puts "eco: [dict size $no_access] nets routed again for a pin without access"

# GUIDES
# The detailed router routes every net that has a guide, over any wire
# that the net still has: with every guide in place, fusion's first pass
# in record 090 stood at 1.57 million violations and broke 2,738 kept nets.
# Nets that keep their wires therefore lose their guides, and the router
# only mends their wires where new cells or wires meet them.
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  incr kept
}
puts "eco: $kept nets keep their wires"

# DETAILED ROUTE
# As many passes as the level's own detailed route.
detailed_route -droute_end_iter $route_end_iteration -output_drc $out/reports/eco_drc.rpt -verbose 1
check_supply {VDD VSS}
write_db $out/6_3_eco.odb

# ROUTED TIMING
# Read after the database is written, since extraction drops the router's
# patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco/6_3_eco.spef
foreach corner $corners { read_spef -corner $corner $out/eco/6_3_eco.spef }
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
puts "eco: after [timing_line]"
