# ------------------------------------------------------------------
# targets.mk
# Checks of the targets that sign-off does not measure
# ------------------------------------------------------------------

TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TARGETS_WORK ?= $(TARGETS_ROOT)/build/targets
FLOW_HOME    ?= /opt/orfs/flow

# ------------------------------------------------------------------
# Inputs, the final results of both levels (the top's after its repair round)
# ------------------------------------------------------------------

TARGET_TOP_DIR   ?= $(TARGETS_ROOT)/build/dpm/results/sky130hd/dpm/closure
TARGET_CHAN_DIR  ?= $(TARGETS_ROOT)/build/dpm_chan/results/sky130hd/dpm_chan/base

TOP_FINAL_V      ?= $(TARGET_TOP_DIR)/6_final.v
TOP_FINAL_ODB    ?= $(TARGET_TOP_DIR)/6_final.odb
TOP_FINAL_SPEF   ?= $(TARGET_TOP_DIR)/6_final.spef
TOP_FLOORPLAN    ?= $(TARGETS_ROOT)/build/dpm/results/sky130hd/dpm/base/2_floorplan.odb
TOP_REPORT       ?= $(TARGETS_ROOT)/build/signoff/dpm/report.json

CHAN_FINAL_V     ?= $(TARGET_CHAN_DIR)/6_final.v
CHAN_FINAL_ODB   ?= $(TARGET_CHAN_DIR)/6_final.odb
CHAN_FINAL_SPEF  ?= $(TARGET_CHAN_DIR)/6_final.spef
CHAN_FLOORPLAN   ?= $(TARGET_CHAN_DIR)/2_floorplan.odb
CHAN_REPORT      ?= $(TARGETS_ROOT)/build/signoff/dpm_chan/report.json

.PHONY: idle-power ir-total utilization gated-flat macros-final pin-stubs

# ------------------------------------------------------------------
# Checks, each followed by its fault test
# ------------------------------------------------------------------

idle-power:
	python3 $(TARGETS_ROOT)/flow/scripts/idle_power.py run $(TARGETS_WORK)/idle_power \
	  $(TOP_FINAL_V) $(CHAN_FINAL_V) $(TOP_FINAL_SPEF) $(CHAN_FINAL_SPEF)
	$(TARGETS_ROOT)/tests/idle_power_fault.sh $(TARGETS_WORK)/idle_power

ir-total:
	python3 $(TARGETS_ROOT)/flow/scripts/ir_total.py $(TOP_REPORT) $(TOP_FINAL_ODB) $(CHAN_REPORT) $(CHAN_FINAL_ODB)
	$(TARGETS_ROOT)/tests/ir_total_fault.sh

utilization:
	openroad -python -no_init -exit $(TARGETS_ROOT)/flow/scripts/utilization.py $(TOP_FLOORPLAN) $(CHAN_FLOORPLAN)
	$(TARGETS_ROOT)/tests/utilization_fault.sh $(TOP_FLOORPLAN) $(CHAN_FLOORPLAN)

gated-flat:
	openroad -python -no_init -exit $(TARGETS_ROOT)/flow/scripts/gated_share.py $(TOP_FINAL_ODB) 90 $(CHAN_FINAL_ODB)
	FLOW_HOME=$(FLOW_HOME) $(TARGETS_ROOT)/tests/gated_flat_fault.sh $(TOP_FINAL_ODB)

# Floorplan items on the final database: macro places and orientations,
# keep-outs and pins, as at placement
macros-final:
	openroad -python -no_init -exit $(TARGETS_ROOT)/flow/scripts/check_floorplan.py $(dir $(TOP_FLOORPLAN)) \
	  $(TARGETS_ROOT)/flow/dpm/pin_order.cfg $(TARGETS_ROOT)/signoff/pending $(CHAN_FLOORPLAN) $(TOP_FINAL_ODB)
	$(TARGETS_ROOT)/tests/macros_final_fault.sh $(dir $(TOP_FLOORPLAN)) $(CHAN_FLOORPLAN) $(TOP_FINAL_ODB)

# The top's own metal on each pin's net, which its hand-off LEF states
# (handoff_build.sh): the first cell on each port's net within the limits
# beside its pin, and no metal on an unread input's net
pin-stubs:
	mkdir -p $(TARGETS_WORK)
	openroad -python -no_init -exit $(TARGETS_ROOT)/flow/scripts/pin_stubs.py $(TOP_FINAL_ODB) \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(TARGETS_WORK)/dpm.stubs $(PIN_STUB_LIMITS) clk apb_pclk
	$(TARGETS_ROOT)/tests/pin_stubs_fault.sh $(TOP_FINAL_ODB) clk apb_pclk
