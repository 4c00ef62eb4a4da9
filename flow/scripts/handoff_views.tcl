# One view a session (LEF, a corner or a mode). With two corners loaded,
# the FF model would get the SS clock-to-output.
set view $::env(VIEW)
set handoff $::env(HANDOFF_DIR)
set corners [expr {$view in {SS TT FF} ? [list $view] : {SS}}]
source flow/common/load.tcl
set_thread_count 2
read_db $out/6_final.odb

# ABSTRACT
# write_abstract_lef gives a supply pin only where its straps meet the
# outline. The straps of each supply on its top layer (the top's M9 mesh,
# where the bumps land) are added to its pin.
if {$view eq "LEF"} {
  set lef $handoff/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle

  set block [ord::get_db_block]
  set micron [$block getDefUnits]
  foreach supply {VDD VSS} {
    set highest 0
    set rects {}
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $highest} {
          set highest [$layer getRoutingLevel]
          set mesh [$layer getName]
          set rects {}
        }
        if {[$layer getRoutingLevel] == $highest} {
          lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / double($micron)}] \
            [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
        }
      }
    }
    set pin [string first "  PIN $supply\n" $text]
    set port [string first "    PORT\n" $text $pin]
    if {$pin < 0 || $port < 0} { error "handoff: no pin $supply in $lef" }
    set at [expr {$port + [string length "    PORT\n"]}]
    set text [string cat [string range $text 0 [expr {$at - 1}]] "      LAYER $mesh ;\n" [join $rects "\n"] "\n" [string range $text $at end]]
    puts "handoff: $supply pin gets [llength $rects] $mesh straps"
  }

  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  exit
}

# PARASITICS
# Read before the SDC, so that the port delays count from the register at
# the mean clock arrival on the extracted wires, as in the final stage.
read_spef $out/6_final.spef
set ::clock_tree_built 1

# CONSTRAINTS BY MODE
# The SDC picks its mode from SIGNOFF_MODE. OpenSTA writes it out resolved,
# so the copy needs neither the mode switch nor the sign-off procedures.
if {$view in {func shift}} {
  if {$::env(SIGNOFF_MODE) ne $view} { error "handoff: SIGNOFF_MODE is $::env(SIGNOFF_MODE), not $view" }
  read_sdc_strict $::env(SDC_FILE)
  write_sdc -no_timestamp $handoff/${level}_$view.sdc
  exit
}

# TIMING MODEL
# MODEL_SDC has no set_driving_cell, which write_timing_model would add
# into every input arc.
set timing_model 1
read_sdc_strict $::env(MODEL_SDC)
write_timing_model -library_name ${level}_$view -cell_name $top $handoff/${level}_$view.lib
report_clock_latency -clock clk
