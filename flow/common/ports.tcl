# PORT BUFFERS
# Every port that switches gets a buffer next to its pin, except one whose
# pin lies farther than port_buffer_reach from any row: at the top a buffer
# for a pin over a partition stood 51 um away and its net ran round fusion
# (-587.9 ps, record 074). The pred_* pins have a strip of rows above fusion
# for theirs. Nets listed in keep (such as a net that already has root
# buffers) are left alone too. The caller frees scan_en from case analysis
# first, since buffer_ports skips an input under case analysis.
proc buffer_ports_near_rows {buffer {keep {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straight {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0} continue
    if {[$net getName] in $keep} {
      lappend straight [get_nets [$net getName]]
      continue
    }
    set box [$bterm getBBox]
    set reach 1e9
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      set dx [expr {max([$rbox xMin] - [$box xMax], [$box xMin] - [$rbox xMax], 0)}]
      set dy [expr {max([$rbox yMin] - [$box yMax], [$box yMin] - [$rbox yMax], 0)}]
      set reach [expr {min($reach, double($dx + $dy) / $dbu)}]
    }
    if {[info exists ::port_buffer_reach] && $reach > $::port_buffer_reach} {
      lappend straight [get_nets [$net getName]]
    }
  }
  if {[llength $straight]} { set_dont_touch $straight }
  set before [llength [$block getInsts]]
  buffer_ports -inputs -outputs -buffer_cell $buffer
  if {[llength $straight]} { unset_dont_touch $straight }
  puts "ports: [expr {[llength [$block getInsts]] - $before}] port buffers, [llength $straight] port nets kept"
}
