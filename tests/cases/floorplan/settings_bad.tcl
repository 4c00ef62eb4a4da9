set utilization 0.56
set growth 0.20
set row_halo_x 1.0
set row_halo_y 0.24
set route_layers {M1 M7}
