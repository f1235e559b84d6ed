# Settings of the ray sorting unit that every grade and every ECO shares. Each
# top configuration includes its grade's locked limits and this file, and sets
# [vars] grade_design, the design file whose core clock period the constraints
# read.

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rsu.sdc"]
vars = { RSU_MODE = "func", RSU_DESIGN = "$grade_design" }

[[mode]]
name = "shift"
sdc = ["constraints/rsu.sdc"]
vars = { RSU_MODE = "shift", RSU_DESIGN = "$grade_design" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Ports the specification gives no budget: scan ports, clocks, resets and
# test controls in func, and every port in shift, where the functional ports
# are held by case analysis and timed against the same budgets at 10 ns.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["rec_data[120]", "rec_data[121]", "rec_data[122]",
         "rec_data[248]", "rec_data[249]", "rec_data[250]",
         "rec_data[376]", "rec_data[377]", "rec_data[378]",
         "rec_data[504]", "rec_data[505]", "rec_data[506]"]
reason = "bits 122:120 of every record lane are ignored by the interface specification"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
gated_by = ["test_mode"]
reason = "asynchronous core reset pin into its two-flop synchroniser; test_mode holds it released"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
modes = ["func"]
gated_by = ["test_mode"]
reason = "asynchronous ring reset pin into its two-flop synchroniser; test_mode holds it released"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snapshot_req", "u_ring.transfer_req", "u_ring.u_core.snapshot_ack", "u_ring.u_core.transfer_ack"]
reason = "four-phase request and acknowledge of the transfer and snapshot handshakes, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_data"]
reason = "transfer register, written only while the handshake is idle and copied by the core on the synchronised request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core.snapshot_data"]
to = ["u_ring.counter_copy"]
reason = "snapshot register, written only on an edge at which the core's acknowledge rises (the take on the synchronised request's rising edge, or a core reset with the acknowledge low) and copied by the ring on the synchronised acknowledge's rising edge"
