source flow/common/load.tcl
source flow/common/backend.tcl
read_db $out/6_1_grt.odb

# DETAILED ROUTE
set top_layer [lindex $route_layers 1]
detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_end_iteration -output_drc $out/reports/route_drc.rpt -verbose 1
write_db $out/6_2_route.odb
