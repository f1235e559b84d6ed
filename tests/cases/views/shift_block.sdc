current_design rsu
create_clock -name core_clk -period 10000.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
create_clock -name ring_clk -period 10000.0000 [get_ports {ring_clk}]
set_propagated_clock [get_clocks {ring_clk}]
set_max_delay -ignore_clock_latency -from [get_clocks {core_clk}] -through [get_ports {scan_en}] -to [get_clocks {ring_clk}] 5000.0000
set_max_delay -ignore_clock_latency -from [get_clocks {ring_clk}] -through [get_ports {scan_en}] -to [get_clocks {core_clk}] 5000.0000
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n}] 909.0000
set_false_path -hold -from [get_clocks {core_clk}] -through [get_ports {scan_en}] -to [get_clocks {ring_clk}]
set_false_path -hold -from [get_clocks {ring_clk}] -through [get_ports {scan_en}] -to [get_clocks {core_clk}]
set_false_path -hold -from [get_ports {core_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {core_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {scan_en}]
set_input_delay 365.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay [get_ports {scan_en}]
set_input_delay 365.0000 -clock [get_clocks {ring_clk}] -max -add_delay [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {scan_in[0]}]
set_input_delay 365.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay [get_ports {scan_in[1]}]
set_input_delay 2250.0000 -clock [get_clocks {ring_clk}] -max -add_delay [get_ports {scan_in[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {scan_out[0]}]
set_output_delay 455.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay [get_ports {scan_out[1]}]
set_output_delay 2250.0000 -clock [get_clocks {ring_clk}] -max -add_delay [get_ports {scan_out[1]}]
set_load -pin_load 4.0000 [get_ports {scan_out[0]}]
set_load -pin_load 4.0000 [get_ports {scan_out[1]}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
