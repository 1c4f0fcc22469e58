# Latency counts of the cluster testbench on the routed top with its eight routed cores

LATENCY_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LATENCY_REPO_DIR := $(abspath $(LATENCY_FLOW_DIR)/..)
LATENCY_TOP_NETLIST ?= $(LATENCY_REPO_DIR)/build/flow_top/results/asap7/kasai_nc/base/6_final.v
LATENCY_CORE_NETLIST ?= $(LATENCY_REPO_DIR)/build/flow/neuron_core/results/asap7/neuron_core/base/6_final.v
LATENCY_INGRESS_BOUND ?= 6
LATENCY_EGRESS_BOUND ?= 6
LATENCY_THREADS ?= 8

.PHONY: flat-latency

flat-latency:
	$(LATENCY_REPO_DIR)/tb/run_flat_latency.sh --top $(LATENCY_TOP_NETLIST) --core $(LATENCY_CORE_NETLIST) \
	    --ingress-bound $(LATENCY_INGRESS_BOUND) --egress-bound $(LATENCY_EGRESS_BOUND) --jobs $(LATENCY_THREADS)
