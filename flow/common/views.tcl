# One session writes the abstract, and one session for each corner writes
# its timing model. With both corners loaded, the FF model would get the SS
# clock-to-output and hide hold misses at the top.
set view $::env(VIEW_CORNER)
if {$view ne "LEF"} { set corners [list $view] }
source flow/common/load.tcl
read_db $out/4_place.odb

# ABSTRACT
if {$view eq "LEF"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}

# TIMING MODEL
# The SDC leaves out the input driving cell here, which write_timing_model
# would add into every arc.
set timing_model 1
read_sdc_strict $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$view -cell_name $top $out/${level}_$view.lib
