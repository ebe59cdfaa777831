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
ECO_SPEF_DIR ?= $(ROOT)/build/signoff/dpm/parasitics

.PHONY: eco-sources eco-synth eco-synth-after-top eco-round eco eco-signoff eco-checks eco-bench arb-check

eco-sources:
	rm -rf $(ECO_WORK)/rtl $(ECO_WORK)/tb
	mkdir -p $(ECO_WORK)
	cp -r rtl tb $(ECO_WORK)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_WORK) < $$patch || exit 1; \
	done
	python3 flow/scripts/eco_design.py design.json $(ECO_WORK) > $(ECO_WORK)/design.json

# The changed RTL, synthesised as the base was; equivalence compares the
# ECO database with this netlist
eco-synth: eco-sources
	$(TOP_FLOW) FLOW_VARIANT=eco VERILOG_FILES="$(ECO_RTL)" synth

# The synthesis once the top is routed and repaired, beside its sign-off
# (make signoff); the round then runs with ECO_SYNTH_DONE=1
eco-synth-after-top: top-closure
	$(MAKE) --no-print-directory eco-synth

# ECO A, then ECO B, on a copy of the signed-off top's database
eco-round: $(if $(ECO_SYNTH_DONE),,eco-synth)
	cp $(ECO_BASE_DIR)/6_final.odb $(ECO_RESULT)/6_0_routed.odb
	cp $(ECO_BASE_DIR)/6_final.sdc $(ECO_RESULT)/6_0_routed.sdc
	rm -f $(ECO_RESULT)/no_access_pins.txt
	for attempt in 1 2 3 4; do \
	  if $(TOP_FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/flow/scripts/eco_round.tcl \
	       ECO_SCRIPTS="$(ROOT)/eco/eco_a.tcl $(ROOT)/eco/eco_b.tcl" ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	       RUN_LOG_NAME_STEM=6_0_eco run; then break; fi; \
	  pins=$$(cat $(ECO_RESULT)/no_access_pins.txt 2>/dev/null | wc -l); \
	  if [ $$pins -lt $$attempt ] || [ $$attempt = 4 ]; then exit 1; fi; \
	done
	cp $(ECO_RESULT)/6_1_fill.sdc $(ECO_RESULT)/6_final.sdc
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds

eco: eco-round

# The bench on the ECO revision's RTL, in CI
eco-bench: eco-sources
	signoff run signoff/dpm_eco.toml --only lock,design,bench --out $(ROOT)/build/signoff/dpm_eco_bench

# Unit check of the arbiter's channel priority, and its fault test
arb-check: eco-sources
	tests/eco/run_arb.sh $(ECO_WORK)/rtl
	tests/eco/run_arb_fault.sh

# With ECO_BUILT=1 (make signoff) it judges the revision already built
eco-signoff: $(if $(ECO_BUILT),,eco)
	mkdir -p $(VERDICTS)
	signoff run signoff/dpm_eco.toml -j $(SIGNOFF_THREADS) --record > $(VERDICTS)/dpm_eco.log 2>&1 || true
	$(call verdict,dpm_eco)
	tail -3 $(VERDICTS)/dpm_eco.log

# The project's own checks on the ECO revision, with their rows in
# signoff/pending under eco-. Those in ECO_DB_CHECKS read only the ECO
# database and the flow's files, so make signoff runs them beside the
# ECO revision's sign-off; those in ECO_VIEW_CHECKS read its report,
# netlist and extraction, and arb-check copies the ECO sources again,
# which that sign-off reads.
ECO_DB_CHECKS   = scan-sim reset-sim idle-power utilization gated-flat
ECO_VIEW_CHECKS = flat-timing flat-clock ir-total arb-check
ECO_CHECKS     ?= $(ECO_DB_CHECKS) $(ECO_VIEW_CHECKS)

eco-checks:
	OWN_PREFIX=eco- FLAT_TOP_VIEWS=$(ROOT)/build/signoff/dpm_eco FLAT_WORK=$(ROOT)/build/flat_eco \
	TARGET_TOP_DIR=$(ECO_RESULT) TOP_REPORT=$(ROOT)/build/signoff/dpm_eco/report.json \
	TARGETS_WORK=$(ROOT)/build/targets_eco GATE_TOP_NETLIST=$(ECO_RESULT)/6_final.v GATE_WORK=$(ROOT)/build/gate_sim_eco \
	OWN_JOBS=$(OWN_JOBS) OWN_LOGS=$(ROOT)/build/own_checks/eco-$(word 1,$(ECO_CHECKS)) \
	  flow/scripts/own_checks.sh $(ECO_CHECKS)
