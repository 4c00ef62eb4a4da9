# One session writes the abstract, and one session for each corner writes
# its timing model. With both corners loaded, the FF model would get the SS
# clock-to-output and hide hold misses at the top.
set view $::env(VIEW_CORNER)
if {$view ne "LEF"} { set corners [list $view] }
source flow/common/load.tcl
read_db $out/6_final.odb

# ABSTRACT
if {$view eq "LEF"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}

# TIMING MODEL
# The clock is propagated through the routed tree, so every clk arc holds
# the partition's own insertion and the top times the block from its clk
# pin. The SDC leaves out the input driving cell here, which
# write_timing_model would add into every arc.
set timing_model 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
read_spef $out/6_final.spef
write_timing_model -library_name ${level}_$view -cell_name $top $out/${level}_$view.lib
report_clock_latency -clock clk

# CLOCK INSERTION
# The model gives only the earliest and latest register, so the mean
# register arrival from an ideal edge at clk goes beside it for the top's
# clock tree.
lassign [::clock_arrival::measure clk] name pins means
if {![dict exists $means $view]} { error "views: no propagated clock at the registers" }
set handle [open $out/${level}_$view.clock w]
puts $handle [format "insertion_ps %.2f" [expr {1e12 * [dict get $means $view]}]]
puts $handle "registers [dict size $pins]"
close $handle
