create_clock -name core_clk -period 909 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay -clock core_clk -max 150 $inputs

# Only the crossbar bus has an output delay, so skid_next and empty are untimed
set_output_delay -clock core_clk -max 400 [get_ports {xbar_*}]
