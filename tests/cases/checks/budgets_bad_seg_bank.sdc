current_design seg_bank
create_clock -name clk -period 1066.6000 [get_ports {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {lookup_index[0]}]
set_input_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {lookup_index[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {lookup_select[0]}]
set_output_delay 736.6000 -clock [get_clocks {clk}] -max -add_delay [get_ports {lookup_select[0]}]
