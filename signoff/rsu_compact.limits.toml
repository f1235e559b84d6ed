# Ray sorting unit, compact derivative at the 1.1 GHz grade, flat on ASAP7: the
# specification's limits. Everything but the outline is the 1.1 GHz grade's.

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2                    # static drop per rail

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz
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
macro_mw.fakeregfile_128x64 = 3.0  # each SRAM taken at 3 mW for the drop

# THROUGHPUT
[[goal]]
figure = "bench_records_per_kcycle"
min = 3500                         # 3.5 records per cycle at FIFO depth 4

# OUTLINE OF THE DERIVATIVE
[[goal]]
figure = "die_area_um2"
max = 17360                        # the release's 19,289 um2 less 10%, die at 1.5:1

# LATENCY
[[goal]]
figure = "bench_max_accept_to_write_cycles"
max = 11                           # record acceptance to bin write, no bank contention

# POWER ON THE WORKLOAD, TT
# Sign-off's power figure less the drop adder that [power] puts on each of the
# eight SRAMs, which is the block's own power at 1.1 GHz
[[goal]]
figure = "block_power_mw"
value = "power_mw - 8 * 3.0"
max = 40.5

# HOLD AT FF, AS RELEASED
[[goal]]
figure = "hold_slack_ns"
min = 0.0093                       # release 1.3's floor, +9.3 ps
