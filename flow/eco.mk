# ------------------------------------------------------------------
# eco.mk
# ECO revision on the routed top
# ------------------------------------------------------------------

# The frozen sources stay as they are. The ECO's RTL and bench changes
# (eco/*.patch) are applied to a copy in build/eco, which its synthesis,
# sign-off configuration and benches read. The database change is the
# ECO scripts, run on the signed-off top (variant closure) in the flow
# variant eco.

ECO_WORK     = $(ROOT)/build/eco
ECO_PATCHES  = eco/eco_a.patch eco/eco_b.patch eco/eco_bench.patch
ECO_RESULT   = $(TOP_WORK)/results/sky130hd/dpm/eco
ECO_RTL      = $(filter-out $(ECO_WORK)/rtl/dpm_chan%, $(sort $(wildcard $(ECO_WORK)/rtl/*.sv)))
ECO_BASE_DIR = $(TOP_WORK)/results/sky130hd/dpm/closure

# ECO A alone: its sources, synthesis and routed database (flow variant
# eco_a), from which ECO B starts
ECO_A_WORK   = $(ROOT)/build/eco_a
ECO_A_RESULT = $(TOP_WORK)/results/sky130hd/dpm/eco_a
ECO_A_RTL    = $(filter-out $(ECO_A_WORK)/rtl/dpm_chan%, $(sort $(wildcard $(ECO_A_WORK)/rtl/*.sv)))

.PHONY: eco-margins eco-sources eco-synth eco-base-spef eco-budget-view eco-round eco-round-a eco-round-b eco-step eco eco-a-signoff eco-signoff eco-checks eco-bench arb-check

eco-sources:
	rm -rf $(ECO_WORK)/rtl $(ECO_WORK)/tb $(ECO_A_WORK)/rtl $(ECO_A_WORK)/tb
	mkdir -p $(ECO_WORK) $(ECO_A_WORK)
	cp -r rtl tb $(ECO_WORK)/
	cp -r rtl tb $(ECO_A_WORK)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_WORK) < $$patch || exit 1; \
	done
	patch -s -p1 -d $(ECO_A_WORK) < eco/eco_a.patch
	python3 flow/scripts/eco_design.py design.json $(ECO_WORK) > $(ECO_WORK)/design.json
	python3 flow/scripts/eco_design.py design.json $(ECO_A_WORK) > $(ECO_A_WORK)/design.json

# The changed RTL, synthesised as the base was; equivalence compares the
# ECO database with this netlist. ECO A's RTL alone is synthesised too, for
# the proof of the database after ECO A.
eco-synth: eco-sources $(if $(ECO_AFTER_TOP),top-synth)
	$(TOP_FLOW) FLOW_VARIANT=eco VERILOG_FILES="$(ECO_RTL)" synth
	$(TOP_FLOW) FLOW_VARIANT=eco_a VERILOG_FILES="$(ECO_A_RTL)" synth

# Each round starts from its start's extraction at both corners, made
# here with the PDK's RC rules, so that the ECO does not wait for the
# top's sign-off. With ECO_AFTER_TOP=1 (make signoff) the rounds follow the
# top's repair round, beside its sign-off.
eco-base-spef: $(if $(ECO_AFTER_TOP),top-closure)
	ODB=$(ECO_BASE_DIR)/6_final.odb OUT=$(ECO_BASE_DIR)/parasitics \
	  openroad -no_init -exit -threads $(THREADS) flow/scripts/extract_corners.tcl > $(ECO_BASE_DIR)/extract_corners.log 2>&1 \
	  || { tail -20 $(ECO_BASE_DIR)/extract_corners.log; exit 1; }

# The partition's slow view with its input budgets as setup arcs and its
# output budgets as the least clock-to-output delays, and its fast view
# with its earliest input arrivals as hold arcs and its earliest output
# arrivals as the most clock-to-output delays (budget_view.py). The rounds
# time the top with both, so that their repair holds each partition pin to
# its budget, not only to the slack left inside the partition. In R022 the
# grant reached channel 1 after its budget while the path still met
# timing; in R029 scan_in[2] reached u_chan1/scan_in[0] 7 ps before it.
ECO_BUDGET_DIR  = $(ECO_WORK)/budget_view
ECO_BUDGET_VIEW = $(ECO_BUDGET_DIR)/dpm_chan_slow.lib
ECO_HOLD_VIEW   = $(ECO_BUDGET_DIR)/dpm_chan_fast.lib

eco-budget-view: $(if $(ECO_AFTER_TOP),top-synth)
	mkdir -p $(ECO_BUDGET_DIR)
	ODB=$(CHAN_RESULT)/6_final.odb SPEF=$(CHAN_RESULT)/6_final.spef LIB=$(SC_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  OUT=$(ECO_BUDGET_DIR)/arrivals.txt openroad -no_init -exit flow/scripts/budget_view.tcl > $(ECO_BUDGET_DIR)/budget_view.log 2>&1 \
	  || { tail -20 $(ECO_BUDGET_DIR)/budget_view.log; exit 1; }
	python3 flow/scripts/budget_view.py $(CHAN_WORK)/abstract/dpm_chan_slow.lib $(ECO_BUDGET_DIR)/arrivals.txt 0.4 1.05 $(ECO_BUDGET_VIEW)
	ODB=$(CHAN_RESULT)/6_final.odb SPEF=$(CHAN_RESULT)/6_final.spef LIB=$(SC_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib SIDE=min \
	  OUT=$(ECO_BUDGET_DIR)/earliest.txt openroad -no_init -exit flow/scripts/budget_view.tcl > $(ECO_BUDGET_DIR)/budget_view_fast.log 2>&1 \
	  || { tail -20 $(ECO_BUDGET_DIR)/budget_view_fast.log; exit 1; }
	python3 flow/scripts/budget_view.py --hold $(CHAN_WORK)/abstract/dpm_chan_fast.lib $(ECO_BUDGET_DIR)/earliest.txt 0.05 0.95 $(ECO_HOLD_VIEW)

# ECO A on a copy of the signed-off top's database, then ECO B on ECO A's
# routed result. Round A extracts its result at both corners, for round B's
# timing.
eco-round: eco-round-a eco-round-b

eco-round-a: eco-synth eco-base-spef eco-budget-view
	$(MAKE) --no-print-directory eco-step ECO_VARIANT=eco_a ECO_FROM=$(ECO_BASE_DIR) \
	  ECO_SCRIPTS=$(ROOT)/eco/eco_a.tcl ECO_SPEF_DIR=$(ECO_BASE_DIR)/parasitics
	ODB=$(ECO_A_RESULT)/6_final.odb OUT=$(ECO_A_RESULT)/parasitics \
	  openroad -no_init -exit -threads $(THREADS) flow/scripts/extract_corners.tcl > $(ECO_A_RESULT)/extract_corners.log 2>&1 \
	  || { tail -20 $(ECO_A_RESULT)/extract_corners.log; exit 1; }

eco-round-b: eco-round-a
	$(MAKE) --no-print-directory eco-step ECO_VARIANT=eco ECO_FROM=$(ECO_A_RESULT) \
	  ECO_SCRIPTS=$(ROOT)/eco/eco_b.tcl ECO_SPEF_DIR=$(ECO_A_RESULT)/parasitics

# One round. It runs again, up to four times, while each run finds a new
# pin without access (route_retry.tcl).
ECO_STEP_RESULT = $(TOP_WORK)/results/sky130hd/dpm/$(ECO_VARIANT)

eco-step:
	mkdir -p $(ECO_STEP_RESULT)
	cp $(ECO_FROM)/6_final.odb $(ECO_STEP_RESULT)/6_0_routed.odb
	cp $(ECO_FROM)/6_final.sdc $(ECO_STEP_RESULT)/6_0_routed.sdc
	rm -f $(ECO_STEP_RESULT)/no_access_pins.txt
	for attempt in 1 2 3 4; do \
	  if $(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(ROOT)/flow/scripts/eco_round.tcl \
	       ECO_SCRIPTS="$(ECO_SCRIPTS)" ECO_SPEF_DIR=$(ECO_SPEF_DIR) PARTITION_SLOW_LIB=$(ECO_BUDGET_VIEW) PARTITION_FAST_LIB=$(ECO_HOLD_VIEW) \
	       RUN_LOG_NAME_STEM=6_0_eco run; then break; fi; \
	  pins=$$(cat $(ECO_STEP_RESULT)/no_access_pins.txt 2>/dev/null | wc -l); \
	  if [ $$pins -lt $$attempt ] || [ $$attempt = 4 ]; then exit 1; fi; \
	done
	cp $(ECO_STEP_RESULT)/6_1_fill.sdc $(ECO_STEP_RESULT)/6_final.sdc
	$(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) PARTITION_SLOW_LIB=$(ECO_BUDGET_VIEW) PARTITION_FAST_LIB=$(ECO_HOLD_VIEW) do-6_report do-gds

eco: eco-round

# The bench on the ECO revision's RTL, in CI
eco-bench: eco-sources
	signoff run signoff/dpm_eco.toml --only lock,design,bench --out $(ROOT)/build/signoff/dpm_eco_bench

# Unit check of the arbiter's channel priority, and its fault test
arb-check: eco-sources
	tests/eco/run_arb.sh $(ECO_WORK)/rtl
	tests/eco/run_arb_fault.sh

# With ECO_BUILT=1 (make signoff) it judges the revision already built
ECO_SIGNOFF_THREADS ?= 8

eco-signoff: $(if $(ECO_BUILT),,eco)
	mkdir -p $(VERDICTS)
	signoff run signoff/dpm_eco.toml -j $(ECO_SIGNOFF_THREADS) --record > $(VERDICTS)/dpm_eco.log 2>&1 || true
	$(call verdict,dpm_eco)
	tail -3 $(VERDICTS)/dpm_eco.log

# ECO A alone: the proof of its database against ECO A's RTL, the frozen
# items against the base, its placement and bench, and its bounds. The verdict is SIGNOFF PARTIAL
# when every check that ran passed.
ECO_A_THREADS ?= 3

# In make signoff (ECO_AFTER_TOP=1) it follows round A and the base's own
# checks, beside round B
eco-a-signoff: $(if $(ECO_AFTER_TOP),eco-round-a base-checks)
	mkdir -p $(VERDICTS)
	signoff run signoff/dpm_eco_a.toml --only logic,placement,bench,goals -j $(ECO_A_THREADS) --record \
	  --out $(ROOT)/build/signoff/dpm_eco_a > $(VERDICTS)/dpm_eco_a.log 2>&1 || true
	$(call verdict,dpm_eco_a)
	tail -3 $(VERDICTS)/dpm_eco_a.log

# Flat setup margin at ss of the paths through the ECO's cells and into
# each partition copy, against the whole design's (eco_margins.tcl), from
# the sign-off views of both revisions; a measurement for the run records
ECO_VIEWS ?= $(ROOT)/build/signoff/dpm_eco

eco-margins:
	mkdir -p $(ROOT)/build/flat_eco
	CORNER=slow DPM_MODE=func TOP_NETLIST=$(ECO_VIEWS)/layout/final.v TOP_SPEF=$(ECO_VIEWS)/parasitics/ss_100C_1v60.spef \
	  CHAN_NETLIST=$(ROOT)/build/signoff/dpm_chan/layout/final.v \
	  CHAN_SPEF=$(ROOT)/build/signoff/dpm_chan/parasitics/ss_100C_1v60.spef \
	  BASE_NETLIST=$(ROOT)/build/signoff/dpm/layout/final.v \
	  sta -no_init -no_splash -threads 1 -exit flow/scripts/eco_margins.tcl > $(ROOT)/build/flat_eco/eco_margins.log 2>&1 \
	  || { tail -20 $(ROOT)/build/flat_eco/eco_margins.log; exit 1; }
	sed -n '/^eco_margins:/p; /^ECO MARGINS/,$$p' $(ROOT)/build/flat_eco/eco_margins.log

# The project's own checks on the ECO revision, with their rows in
# signoff/pending under eco-. Those in ECO_DB_CHECKS read only the ECO
# database and the flow's files, so make signoff runs them beside the
# ECO revision's sign-off; those in ECO_VIEW_CHECKS read its report,
# netlist and extraction, and arb-check copies the ECO sources again,
# which that sign-off reads.
ECO_DB_CHECKS   = scan-sim reset-sim idle-power utilization gated-flat macros-final pin-stubs
ECO_VIEW_CHECKS = flat-timing budget-check view-compare flat-clock ir-total arb-check
ECO_CHECKS     ?= $(ECO_DB_CHECKS) $(ECO_VIEW_CHECKS)

eco-checks:
	OWN_PREFIX=eco- FLAT_TOP_VIEWS=$(ROOT)/build/signoff/dpm_eco FLAT_WORK=$(ROOT)/build/flat_eco \
	TARGET_TOP_DIR=$(ECO_RESULT) TOP_REPORT=$(ROOT)/build/signoff/dpm_eco/report.json \
	TARGETS_WORK=$(ROOT)/build/targets_eco GATE_TOP_NETLIST=$(ECO_RESULT)/6_final.v GATE_WORK=$(ROOT)/build/gate_sim_eco \
	OWN_JOBS=$(OWN_JOBS) OWN_LOGS=$(ROOT)/build/own_checks/eco-$(word 1,$(ECO_CHECKS)) \
	  flow/scripts/own_checks.sh $(ECO_CHECKS)
