# ------------------------------------------------------------------
# gate.mk
# Gate-level scan shift and reset simulations
# ------------------------------------------------------------------

GATE_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GATE_CHAN_NETLIST ?= $(GATE_ROOT)/build/dpm_chan/results/sky130hd/dpm_chan/base/6_final.v
GATE_TOP_NETLIST  ?= $(GATE_ROOT)/build/dpm/results/sky130hd/dpm/closure/6_final.v
GATE_WORK         ?= $(GATE_ROOT)/build/gate_sim

.PHONY: scan-sim reset-sim

# The fault tests run first, so that they also run when the design fails.
# Scan shift covers every chain of the partition, of the top level with the
# partition seen as its chain lengths, and of the whole design.
scan-sim:
	$(GATE_ROOT)/tests/scan_sim_fault.sh $(GATE_CHAN_NETLIST) $(GATE_TOP_NETLIST) $(GATE_WORK)/scan_fault
	$(GATE_ROOT)/tb/gate/gate_sim.sh scan $(GATE_CHAN_NETLIST) $(GATE_TOP_NETLIST) $(GATE_WORK)

reset-sim:
	$(GATE_ROOT)/tests/reset_sim_fault.sh $(GATE_CHAN_NETLIST) $(GATE_TOP_NETLIST) $(GATE_WORK)/reset_fault
	$(GATE_ROOT)/tb/gate/gate_sim.sh reset $(GATE_CHAN_NETLIST) $(GATE_TOP_NETLIST) $(GATE_WORK)
