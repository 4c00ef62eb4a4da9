source flow/common/load.tcl
source flow/common/backend.tcl
if {[file exists flow/$level/detail.tcl]} { source flow/$level/detail.tcl }
read_db $out/6_1_grt.odb

# Detailed routing is most of the back end's time, so it runs on eight
# threads, pinned like every other stage so that it repeats exactly.
set_thread_count 8

# DETAILED ROUTE
set top_layer [lindex $route_layers 1]
set_routing_layers -signal $signal_min_layer-$top_layer -clock $clock_min_layer-$top_layer
detailed_route -droute_end_iter $route_end_iteration -output_drc $out/reports/route_drc.rpt -verbose 1
write_db $out/6_2_route.odb
