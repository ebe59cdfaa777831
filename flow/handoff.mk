# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of the base and ECO revisions
# ------------------------------------------------------------------

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_DIR  ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_JOBS ?= 3
FLOW_HOME    ?= /opt/orfs/flow

# Run name in the manifest; the commit when empty
RUN ?=

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# Each level's routed database and GDS from the flow, and the extraction
# that sign-off timed it with, one SPEF a corner
HANDOFF_CHAN_RESULT     ?= $(HANDOFF_ROOT)/build/dpm_chan/results/sky130hd/dpm_chan/base
HANDOFF_CHAN_PARASITICS ?= $(HANDOFF_ROOT)/build/signoff/dpm_chan/parasitics

HANDOFF_BASE_RESULT     ?= $(HANDOFF_ROOT)/build/dpm/results/sky130hd/dpm/closure
HANDOFF_BASE_PARASITICS ?= $(HANDOFF_ROOT)/build/signoff/dpm/parasitics

HANDOFF_ECO_RESULT      ?= $(HANDOFF_ROOT)/build/dpm/results/sky130hd/dpm/eco
HANDOFF_ECO_PARASITICS  ?= $(HANDOFF_ROOT)/build/signoff/dpm_eco/parasitics

HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/base

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: handoff handoff-base handoff-eco handoff-check handoff-fault

# Views of one revision, then the check of its folder
handoff_build = RUN=$(RUN) HANDOFF_JOBS=$(HANDOFF_JOBS) FLOW_HOME=$(FLOW_HOME) \
	$(HANDOFF_ROOT)/flow/scripts/handoff_build.sh $(1) $(HANDOFF_DIR)/$(1) $(2) $(3) \
	  $(HANDOFF_CHAN_RESULT) $(HANDOFF_CHAN_PARASITICS) \
	&& HANDOFF_JOBS=$(HANDOFF_JOBS) $(HANDOFF_ROOT)/flow/scripts/handoff_check.sh $(HANDOFF_DIR)/$(1)

handoff_fault = cd $(HANDOFF_ROOT) && HANDOFF_JOBS=$(HANDOFF_JOBS) tests/handoff_fault.sh $(1)

# The revisions one after the other, so that HANDOFF_JOBS bounds the threads
handoff:
	$(call handoff_build,base,$(HANDOFF_BASE_RESULT),$(HANDOFF_BASE_PARASITICS))
	$(call handoff_build,eco,$(HANDOFF_ECO_RESULT),$(HANDOFF_ECO_PARASITICS))
	$(call handoff_fault,$(HANDOFF_DIR)/base)

handoff-base:
	$(call handoff_build,base,$(HANDOFF_BASE_RESULT),$(HANDOFF_BASE_PARASITICS))

handoff-eco:
	$(call handoff_build,eco,$(HANDOFF_ECO_RESULT),$(HANDOFF_ECO_PARASITICS))

handoff-check:
	HANDOFF_JOBS=$(HANDOFF_JOBS) $(HANDOFF_ROOT)/flow/scripts/handoff_check.sh $(HANDOFF_CHECK_DIR)

handoff-fault:
	$(call handoff_fault,$(HANDOFF_CHECK_DIR))
