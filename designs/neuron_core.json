{
 "top": "neuron_core",
 "files": [
  "rtl/common/clock_gate.v",
  "rtl/common/reset_sync.v",
  "rtl/common/sync_bit.v",
  "rtl/core/bank_arbiter.v",
  "rtl/core/bank_pipe.v",
  "rtl/core/bank_ram.v",
  "rtl/core/core_control.v",
  "rtl/core/event_input.v",
  "rtl/core/event_output.v",
  "rtl/core/lane_product.v",
  "rtl/core/lane_queue.v",
  "rtl/core/last_sent_ram.v",
  "rtl/core/lookup_ram.v",
  "rtl/core/multiply_lanes.v",
  "rtl/core/neuron_core.v",
  "rtl/core/ring_node.v",
  "rtl/core/row_lookup.v",
  "rtl/core/scatter_add.v",
  "rtl/core/sweep.v",
  "rtl/core/synapse_fetch.v",
  "rtl/core/synapse_ram.v",
  "rtl/core/target_sums.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.68,
   "target_ns": 0.68
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "neuron_core_tb",
  "files": [
   "tb/neuron_core_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=rows",
   "+test=ring",
   "+test=stall",
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=reset_min",
   "+test=ring_reset_open"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/nc_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_64x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/neuron_core/config.mk",
  "sdc": [
   "constraints/neuron_core_func.sdc",
   "constraints/neuron_core_shift.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
