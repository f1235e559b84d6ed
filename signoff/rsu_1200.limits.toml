# Ray sorting unit, 1.2 GHz speed grade, flat on ASAP7: the specification's
# limits at the faster core clock. The outline, pins, ring clock, scan shift,
# uncertainties and port budgets are those of the 1.1 GHz grade; the port
# budgets stay in picoseconds, since the neighbours' port paths do not shrink.

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2                    # static drop per rail

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                    # 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.150]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "rec_*"                     # record input, west edge
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pkt_*"                     # packet output, east edge
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"                 # ring input, north edge
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"                # ring output, south edge
modes = ["func"]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power on M8 and M9

[power]
from_ns = "workload_start_ns"      # the workload's steady window, as the bench prints it
to_ns = "workload_end_ns"
macro_mw.fakeregfile_128x64 = 3.3  # 3 mW at 1.1 GHz, scaled to 1.2 GHz; added to the view's own power

# PERIOD OF THE GRADE
[[goal]]
figure = "period_ns"
max = 0.8335                       # 1.2 GHz; a run timed at 0.909 ns fails

# THROUGHPUT
[[goal]]
figure = "bench_records_per_kcycle"
min = 3500                         # 3.5 records per cycle at FIFO depth 4

# OUTLINE, THE 1.1 GHz GRADE'S
[[goal]]
figure = "die_area_um2"
max = 19290                        # 170.100 x 113.400 um die, 1.5:1

# LATENCY
[[goal]]
figure = "bench_max_accept_to_write_cycles"
max = 11                           # record acceptance to bin write, no bank contention

# POWER ON THE WORKLOAD, TT
# Sign-off's power figure less the drop adder that [power] puts on each of the
# eight SRAMs, which is the block's own power at 1.2 GHz
[[goal]]
figure = "block_power_mw"
value = "power_mw - 8 * 3.3"
max = 44.0
