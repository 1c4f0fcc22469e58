rtl/common/clock_gate.v
rtl/common/reset_sync.v
rtl/common/sync_bit.v
rtl/core/bank_arbiter.v
rtl/core/bank_pipe.v
rtl/core/bank_ram.v
rtl/core/core_control.v
rtl/core/event_input.v
rtl/core/event_output.v
rtl/core/lane_product.v
rtl/core/lane_queue.v
rtl/core/last_sent_ram.v
rtl/core/lookup_ram.v
rtl/core/multiply_lanes.v
rtl/core/neuron_core.v
rtl/core/ring_node.v
rtl/core/row_lookup.v
rtl/core/scatter_add.v
rtl/core/sweep.v
rtl/core/synapse_fetch.v
rtl/core/synapse_ram.v
rtl/core/target_sums.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/AO21x1_ASAP7_75t_R.v
tb/models/fakeram7_128x64.v
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_64x64.v
tb/neuron_core_tb.sv
tb/macro_clock_check.sv
tb/reset_bypass_check.sv
