include = "signoff/neuron_core.limits.toml"
design = "designs/neuron_core.json"

[files]
synth = "build/flow/neuron_core/results/asap7/neuron_core/base/1_2_yosys.v"
def = "build/flow/neuron_core/results/asap7/neuron_core/base/6_final.def"
gds = "build/flow/neuron_core/results/asap7/neuron_core/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/neuron_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/neuron_core_shift.sdc"]

# Port budgets of the partition, derived from the station timing in the specification
[[timing.port]]
name = ["event_in_*", "event_out_*"]
modes = ["func"]
input_ns = [0.0, 0.408]
output_ns = [0.0, 0.408]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Scan ports, idle in functional mode, at no less than the event pins' budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.408]
output_ns = [0.0, 0.408]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

[[coverage.exclude]]
module = "ring_node"
text = ["end else if (index_q != 6'd63) begin"]
reason = "the byte index saturates only in a frame of 64 bytes or more, and every packet is 33 bytes followed by a cycle with the frame low"

[[coverage.exclude]]
module = "ring_node"
text = ["if (request_live_q && live_q) begin", "end else if (start) begin", "if (launch_q && !core_running) begin", "if (write_blocked) begin"]
reason = "each needs the next packet to reach the node while the core's answer to an earlier one is still missing, or a core reset while an access is open; no run of the core bench sends a packet right behind one whose answer is missing or resets the core during an open access, the top bench's ring_miss run reaches the launch that waits behind a missing answer and the blocked write in every core, and the ring node's unit bench resets the core in each phase of a read at three core cycles a ring cycle"

[[allow]]
what = "constant_output"
names = ["event_out_data[18]", "event_out_data[19]", "event_out_data[20]", "event_out_data[40]", "event_out_data[41]", "event_out_data[42]", "event_out_data[44]", "event_out_data[45]", "event_out_data[46]", "event_out_data[47]", "event_out_data[48]", "event_out_data[49]", "event_out_data[50]", "event_out_data[51]", "event_out_data[52]", "event_out_data[53]", "event_out_data[54]", "event_out_data[55]", "event_out_data[56]", "event_out_data[57]", "event_out_data[58]", "event_out_data[59]", "event_out_data[60]", "event_out_data[61]", "event_out_data[62]"]
reason = "the source-core field of each egress slot is driven 0 by the core and filled in by its station, and bits 62:44 are reserved and driven 0"

[[allow]]
what = "unread_input"
names = ["event_in_data[18]", "event_in_data[19]", "event_in_data[20]", "event_in_data[21]", "event_in_data[22]", "event_in_data[23]", "event_in_data[24]", "event_in_data[25]", "event_in_data[45]", "event_in_data[46]", "event_in_data[47]", "event_in_data[48]", "event_in_data[49]", "event_in_data[50]", "event_in_data[51]", "event_in_data[52]", "event_in_data[54]", "event_in_data[55]", "event_in_data[56]", "event_in_data[57]", "event_in_data[58]", "event_in_data[59]", "event_in_data[60]", "event_in_data[61]", "event_in_data[62]"]
reason = "the core ignores the mask field of each ingress slot, since the spine has already delivered by mask, and bits 62:54 are reserved"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1_q", "u_rst_sync.stage2_q"]
modes = ["func"]
reason = "core-clock reset, asserted asynchronously and released by the synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage1_q", "u_ring_rst_sync.stage2_q"]
modes = ["func"]
reason = "ring-clock reset, asserted asynchronously and released by the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_control.ring_acknowledge", "u_rst_sync.stage4_q"]
reason = "the four-phase request and acknowledge between the ring node and the core clock domain, and the core's reset state into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_target", "u_ring_node.request_command", "u_ring_node.request_offset", "u_ring_node.request_write_data", "u_control.ring_read_data", "u_control.ring_result"]
reason = "held from before the request rises until the acknowledge is seen, and the read data and result from before the acknowledge rises until the next request"
