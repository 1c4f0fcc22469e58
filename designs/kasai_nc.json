{
 "top": "kasai_nc",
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
  "rtl/core/target_sums.v",
  "rtl/top/egress_merge.v",
  "rtl/top/ingress_fork.v",
  "rtl/top/kasai_nc.v",
  "rtl/top/ring_head.v",
  "rtl/top/skid_buffer.v",
  "rtl/top/station.v"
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
  "top": "kasai_nc_tb",
  "files": [
   "tb/kasai_nc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +ring_ns=2.5",
   "+test=slots +ring_ns=5",
   "+test=drain +ring_ns=2.5",
   "+test=egress +ring_ns=2.5",
   "+test=ring +ring_ns=2.5",
   "+test=ring_miss +ring_ns=2.1",
   "+test=reset_core +ring_ns=10",
   "+test=reset_ring +ring_ns=5",
   "+test=reset_min +ring_ns=10",
   "+test=random_1 +ring_ns=2.5"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/nc_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_64x64",
  "fakeram7_128x64",
  "neuron_core"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/kasai_nc/config.mk",
  "sdc": [
   "constraints/kasai_nc_func.sdc",
   "constraints/kasai_nc_shift.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
