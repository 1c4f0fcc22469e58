include = "signoff/kasai_nc.limits.toml"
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
lef = "build/flow/neuron_core/results/asap7/neuron_core/base/neuron_core.lef"
gds = "build/flow/neuron_core/results/asap7/neuron_core/base/6_final.gds"
lib = { slow = "build/flow/neuron_core/results/asap7/neuron_core/base/neuron_core_SS.lib", typical = "build/flow/neuron_core/results/asap7/neuron_core/base/neuron_core_TT.lib", fast = "build/flow/neuron_core/results/asap7/neuron_core/base/neuron_core_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"
