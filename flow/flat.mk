# ------------------------------------------------------------------
# flat.mk
# Flat timing and clock insertion of both levels
# ------------------------------------------------------------------

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_WORK ?= $(FLAT_ROOT)/build/flat

# ------------------------------------------------------------------
# Final netlists and parasitics
# ------------------------------------------------------------------

# The views that sign-off exports from each level's 6_final.odb, with its
# extraction at each corner (maximum RC slow, minimum RC fast). The flow's
# own 6_final.v leaves out the antenna diodes that 6_final.spef connects,
# so their nets would go without parasitics.
FLAT_TOP_VIEWS  ?= $(FLAT_ROOT)/build/signoff/dpm
FLAT_CHAN_VIEWS ?= $(FLAT_ROOT)/build/signoff/dpm_chan

FLAT_TOP_NETLIST    ?= $(FLAT_TOP_VIEWS)/layout/final.v
FLAT_CHAN_NETLIST   ?= $(FLAT_CHAN_VIEWS)/layout/final.v
TOP_SPEF_SLOW  ?= $(FLAT_TOP_VIEWS)/parasitics/ss_100C_1v60.spef
TOP_SPEF_FAST  ?= $(FLAT_TOP_VIEWS)/parasitics/ff_n40C_1v95.spef
CHAN_SPEF_SLOW ?= $(FLAT_CHAN_VIEWS)/parasitics/ss_100C_1v60.spef
CHAN_SPEF_FAST ?= $(FLAT_CHAN_VIEWS)/parasitics/ff_n40C_1v95.spef

FLAT_STA = sta -no_init -no_splash -threads 1 -exit

# The partition's own constraints, against which the port budgets are read
CHAN_SDC    ?= $(FLAT_ROOT)/constraints/dpm_chan.sdc
BUDGET_JOBS ?= 2

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: flat-timing flat-clock budget-check

# Every mode and corner runs, the four side by side, and the target fails
# at the end if any did; the fault test then runs on the same inputs
flat-timing:
	mkdir -p $(FLAT_WORK)
	status=0; pids=; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then top_spef=$(TOP_SPEF_SLOW); chan_spef=$(CHAN_SPEF_SLOW); \
	  else top_spef=$(TOP_SPEF_FAST); chan_spef=$(CHAN_SPEF_FAST); fi; \
	  for mode in func shift; do \
	    log=$(FLAT_WORK)/timing_$${mode}_$$corner.log; \
	    CORNER=$$corner DPM_MODE=$$mode TOP_NETLIST=$(FLAT_TOP_NETLIST) CHAN_NETLIST=$(FLAT_CHAN_NETLIST) \
	      TOP_SPEF=$$top_spef CHAN_SPEF=$$chan_spef \
	      $(FLAT_STA) $(FLAT_ROOT)/flow/scripts/flat_timing.tcl > $$log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    log=$(FLAT_WORK)/timing_$${mode}_$$corner.log; \
	    grep -E '^(PASS|FAIL|NONE|FLAT TIMING) ' $$log || tail -5 $$log; \
	  done; \
	done; \
	cd $(FLAT_ROOT) && tests/flat_timing_fault.sh timing $(FLAT_TOP_NETLIST) $(FLAT_CHAN_NETLIST) $(TOP_SPEF_SLOW) $(CHAN_SPEF_SLOW) \
	  || status=1; \
	exit $$status

flat-clock:
	mkdir -p $(FLAT_WORK)
	status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then top_spef=$(TOP_SPEF_SLOW); chan_spef=$(CHAN_SPEF_SLOW); \
	  else top_spef=$(TOP_SPEF_FAST); chan_spef=$(CHAN_SPEF_FAST); fi; \
	  log=$(FLAT_WORK)/clock_$$corner.log; \
	  CORNER=$$corner DPM_MODE=func TOP_NETLIST=$(FLAT_TOP_NETLIST) CHAN_NETLIST=$(FLAT_CHAN_NETLIST) \
	    TOP_SPEF=$$top_spef CHAN_SPEF=$$chan_spef \
	    $(FLAT_STA) $(FLAT_ROOT)/flow/scripts/flat_clock.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO|FLAT CLOCK) ' $$log || { tail -5 $$log; status=1; }; \
	done; \
	cd $(FLAT_ROOT) && tests/flat_timing_fault.sh clock $(FLAT_TOP_NETLIST) $(FLAT_CHAN_NETLIST) $(TOP_SPEF_SLOW) $(CHAN_SPEF_SLOW) \
	  || status=1; \
	exit $$status

# Each mode and corner times the partition alone for its budgets, then the
# design flat against them; the four run side by side, at most BUDGET_JOBS
# at once, and the fault test follows on the same inputs
budget-check:
	mkdir -p $(FLAT_WORK)
	status=0; pids=; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then top_spef=$(TOP_SPEF_SLOW); chan_spef=$(CHAN_SPEF_SLOW); \
	  else top_spef=$(TOP_SPEF_FAST); chan_spef=$(CHAN_SPEF_FAST); fi; \
	  for mode in func shift; do \
	    run=$${mode}_$$corner; \
	    ( export CORNER=$$corner DPM_MODE=$$mode CHAN_NETLIST=$(FLAT_CHAN_NETLIST) CHAN_SPEF=$$chan_spef \
	        CHAN_SDC=$(CHAN_SDC) BUDGET_FILE=$(FLAT_WORK)/partition_$$run.tsv; \
	      $(FLAT_STA) $(FLAT_ROOT)/flow/scripts/budget_partition.tcl && \
	      TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$$top_spef BUDGET_TABLE=$(FLAT_WORK)/budget_$$run.tsv \
	        $(FLAT_STA) $(FLAT_ROOT)/flow/scripts/budget_check.tcl ) > $(FLAT_WORK)/budget_$$run.log 2>&1 & \
	    pids="$$pids $$!"; \
	    set -- $$pids; \
	    if [ $$# -ge $(BUDGET_JOBS) ]; then wait $$1 || status=1; shift; pids="$$*"; fi; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    log=$(FLAT_WORK)/budget_$${mode}_$$corner.log; \
	    echo "$$log:"; \
	    grep -m 10 -E '^(PASS|FAIL|NONE) +-?[0-9]' $$log || true; \
	    grep -E '^(FAIL|NONE) +- ' $$log || true; \
	    grep -E '^BUDGET CHECK ' $$log || tail -5 $$log; \
	  done; \
	done; \
	cd $(FLAT_ROOT) && tests/budget_check_fault.sh $(FLAT_TOP_NETLIST) $(FLAT_CHAN_NETLIST) $(TOP_SPEF_SLOW) $(CHAN_SPEF_SLOW) \
	  $(CHAN_SDC) $(FLAT_WORK) || status=1; \
	exit $$status
