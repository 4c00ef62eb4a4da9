# One view a session (LEF, a corner or a mode). With two corners loaded,
# the FF model would get the SS clock-to-output.
set view $::env(VIEW)
set handoff $::env(HANDOFF_DIR)
set corners [expr {$view in {SS TT FF} ? [list $view] : {SS}}]
source flow/common/load.tcl
set_thread_count 2
read_db $out/6_final.odb

# ABSTRACT
if {$view eq "LEF"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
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
