# MODE
# RSU_MODE (Tcl or environment variable) selects func or shift, func when unset
if {[info exists ::RSU_MODE]} {
    set mode $::RSU_MODE
} elseif {[info exists ::env(RSU_MODE)]} {
    set mode $::env(RSU_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "rsu.sdc: unknown mode $mode"
}

# SPEED GRADE
# The grade's design file states the core clock's period, and is the only place that does: the bench,
# the layout, sign-off and the hand-off views read it from there. RSU_DESIGN (Tcl or environment
# variable) names the file, design.json (the 1.1 GHz grade) when unset.
if {[info exists ::RSU_DESIGN]} {
    set design_file $::RSU_DESIGN
} elseif {[info exists ::env(RSU_DESIGN)]} {
    set design_file $::env(RSU_DESIGN)
} else {
    set design_file design.json
}
set design_channel [open $design_file r]
set design_text [read $design_channel]
close $design_channel
if {![regexp {"port":\s*"core_clk",\s*"period_ns":\s*([0-9.]+)} $design_text -> grade_period_ns]} {
    error "rsu.sdc: no core_clk period_ns in $design_file"
}
set grade_period [expr {round($grade_period_ns * 1000.0)}]

# CLOCKS
if {$mode eq "shift"} {
    set core_period 10000
    set ring_period 10000
} else {
    set core_period $grade_period
    set ring_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CLOCK-PATH TRANSITION
# Leaf buffers of BUFx8 to BUFx16f drive clusters of at most 30 clock pins within 50 um, which the tree
# builds to about 52 ps at TT and 65 ps at SS. The cell libraries are 1.25 times slower at SS than at
# TT on these paths, so 70 ps at every corner keeps the typical transition below 56 ps.
set_max_transition -clock_path 70 [all_clocks]

# TEST CONTROLS
# test_mode holds the reset synchronisers released in shift mode. Functional mode holds scan_en at 0,
# while shift mode times it as an input, since it must settle at every scan flop's and clock gate's
# SE pin between the last shift edge and capture, and back.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports test_mode]
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT LOADS AND DRIVERS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it takes twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Chains 0 to 6 shift on core_clk and chain 7 on ring_clk, and take the budgets of their clock's ports
set core_chains   {0 1 2 3 4 5 6}
set core_scan_in  [get_ports [lmap bit $core_chains { string cat scan_in \[ $bit \] }]]
set core_scan_out [get_ports [lmap bit $core_chains { string cat scan_out \[ $bit \] }]]

# Record input, west edge, and packet output, east edge
set core_inputs  [concat [get_ports {rec_valid rec_data[*] pkt_ready}] $core_scan_in]
set core_outputs [concat [get_ports {rec_ready pkt_valid pkt_data[*] pkt_header[*] pkt_last}] $core_scan_out]
set_input_delay {*}$core_outside -max 365 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 455 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# The scan enable comes from the chip's test controller, and takes the budget of the core inputs against
# both clocks, as chain 7 shifts on ring_clk
if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max 365 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    set_input_delay {*}$ring_outside -max 365 -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
    # The clocks are asynchronous, so the paths from scan_en against one clock to the other clock's pins
    # are crossings. They are bounded by half the shift period, since scan_en changes only between
    # edges, and have no hold check against the other clock.
    foreach {launch capture} {ring_clk core_clk core_clk ring_clk} {
        set_max_delay 5000 -ignore_clock_latency -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
    }
}

# Ring input, north edge, and ring output, south edge
set ring_inputs  [get_ports {ring_in_valid ring_in_sof ring_in_data[*] scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring_outside -max 2250 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2250 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ASYNCHRONOUS RESETS
# Each reset pin feeds only the first stage of its own synchroniser. The input delay makes the pin
# a start point for the timer, and the bound of one functional period of that clock then replaces
# its setup check, which keeps assertion within the edges that the interface specification counts.
# The bound is the functional period in both modes, as the pin is a functional input.
# The pin has no hold check because it may change at any time.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay $grade_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CORE AND RING HANDSHAKES
# The transfer and snapshot handshakes are the only paths between the two clocks. Requests and
# acknowledges pass two-flop synchronisers, and the held data is stable for two cycles of the
# receiving clock before it is taken. Every crossing path is bounded by one functional core_clk period, so
# data never arrives later than its request, and has no hold check as the clocks are asynchronous.
set ring_launch [get_cells {u_ring.transfer_req* u_ring.transfer_data* u_ring.snapshot_req*}]
set core_launch [get_cells {u_ring.u_core.transfer_ack* u_ring.u_core.snapshot_ack* u_ring.u_core.snapshot_data*}]
set_max_delay $grade_period -ignore_clock_latency -from $ring_launch -to [get_clocks core_clk]
set_false_path -hold -from $ring_launch -to [get_clocks core_clk]
set_max_delay $grade_period -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]
