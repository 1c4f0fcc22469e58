include = ["signoff/kasai_nc.limits.toml", "signoff/kasai_nc.bumps.toml"]
design = "designs/kasai_nc.json"

[files]
synth = "build/flow_top/results/asap7/kasai_nc/base/1_2_yosys.v"
def = "build/flow_top/results/asap7/kasai_nc/base/6_final.def"
gds = "build/flow_top/results/asap7/kasai_nc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kasai_nc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kasai_nc_shift.sdc"]

# Scan ports, idle in functional mode, at no less than the event ports' budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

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

[[macro]]
name = "neuron_core"
lef = "build/flow/neuron_core/views/neuron_core.lef"
gds = "build/flow/neuron_core/results/asap7/neuron_core/base/6_final.gds"
lib = { slow = "build/flow/neuron_core/views/neuron_core_SS.lib", typical = "build/flow/neuron_core/views/neuron_core_TT.lib", fast = "build/flow/neuron_core/views/neuron_core_FF.lib" }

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
text = ["if (request_live_q && live_q) begin", "if (launch_q && !core_running) begin"]
reason = "each needs the core clock domain to enter reset while an access is still open in the ring node, with a request up or a launch waiting behind one; the reset runs reset a core in every byte of a transfer at ring periods of 5 and 10 ns, where an access is open for only a few ring_clk cycles, the ring_miss run keeps accesses open longer but resets nothing, and the ring node's unit bench resets the core in each phase of a read at three core cycles a ring cycle"

[[coverage.exclude]]
module = "core_control"
text = ["if (!request_seen) begin", "if (abandon_q || !request_seen) begin"]
reason = "the request falls during an access only when a ring reset drops it, and it stays high for at least one ring_clk period of 10 ns, longer than the longest access of about 10 clk cycles; at the faster ring clocks of some top bench runs a ring reset in one exact cycle could reach these lines, and no case does; the core bench's ring_reset_open run reaches both"

[power]
workload = "+test=workload +ring_ns=10"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1_q", "u_rst_sync.stage2_q"]
modes = ["func"]
reason = "core-clock reset of the top, asserted asynchronously and released by the synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage1_q", "u_ring_rst_sync.stage2_q"]
modes = ["func"]
reason = "ring-clock reset of the top, asserted asynchronously and released by the synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_core*.rst_n", "u_core*.ring_rst_n"]
modes = ["func"]
reason = "each core synchronizes its own resets in each of its clock domains; those synchronizers are checked by the core's own run"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "scan_en is held at 0 in functional operation, so no flop captures a scan input; shift mode times them against the clocks"

[[crossing]]
scheme = "static"
from = ["u_core*.event_out_data[18]", "u_core*.event_out_data[19]", "u_core*.event_out_data[20]", "u_core*.event_out_data[40]", "u_core*.event_out_data[41]", "u_core*.event_out_data[42]", "u_core*.event_out_data[44]", "u_core*.event_out_data[45]", "u_core*.event_out_data[46]", "u_core*.event_out_data[47]", "u_core*.event_out_data[48]", "u_core*.event_out_data[49]", "u_core*.event_out_data[50]", "u_core*.event_out_data[51]", "u_core*.event_out_data[52]", "u_core*.event_out_data[53]", "u_core*.event_out_data[54]", "u_core*.event_out_data[55]", "u_core*.event_out_data[56]", "u_core*.event_out_data[57]", "u_core*.event_out_data[58]", "u_core*.event_out_data[59]", "u_core*.event_out_data[60]", "u_core*.event_out_data[61]", "u_core*.event_out_data[62]"]
reason = "the cores drive their source-core field and reserved egress bits to a constant 0, so their views give these pins no clock"
