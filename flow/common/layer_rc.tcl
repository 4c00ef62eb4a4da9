# ROUTING LAYERS
# The kit's values were fitted on other designs. These come from a least
# squares fit of fusion's extracted nets in run 091 over each net's routed
# length per layer, and each line gives the extracted value over the kit's.
# M1 carries no signal wire and M7 was not measured, so both keep the kit's.
set_layer_rc -layer M2 -resistance 2.996E-02 -capacitance 1.924E-01 ;# R 0.65, C 1.04
set_layer_rc -layer M3 -resistance 3.135E-02 -capacitance 1.769E-01 ;# R 0.86, C 1.15
set_layer_rc -layer M4 -resistance 1.800E-02 -capacitance 2.020E-01 ;# R 0.89, C 1.07
set_layer_rc -layer M5 -resistance 1.898E-02 -capacitance 1.909E-01 ;# R 0.98, C 1.11
set_layer_rc -layer M6 -resistance 1.188E-02 -capacitance 1.646E-01 ;# R 1.00, C 0.93

# VIAS
set_layer_rc -via V1 -resistance 1.739E-02 ;# 1.01
set_layer_rc -via V2 -resistance 1.768E-02 ;# 1.03
set_layer_rc -via V3 -resistance 1.778E-02 ;# 1.03
set_layer_rc -via V4 -resistance 1.223E-02 ;# 1.04
set_layer_rc -via V5 -resistance 1.223E-02 ;# 1.04

# PLACEMENT ESTIMATE
# The placement estimate has no vias, so its resistance per micron carries
# theirs. The ratios are the extracted totals of every signal net over the
# estimate's on the same placement.
set_wire_rc -signal -resistance 4.482E-02 -capacitance 1.969E-01 ;# R 1.39, C 1.14
