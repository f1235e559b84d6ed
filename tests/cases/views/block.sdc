current_design rsu
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max [get_ports {din}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {din}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max [get_ports {dout}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {dout}]
set_load -pin_load 4.0000 [get_ports {dout}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
