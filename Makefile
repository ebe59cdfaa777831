# ------------------------------------------------------------------
# Makefile
# Bench, models and the flow for both levels
# ------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
ROOT      := $(CURDIR)
# signoff run on the top, beside the ECO revision's build
SIGNOFF_THREADS ?= 7

# Each flow runs its stages one at a time, also under make -j
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS)

TECH_LEF    = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# Each partition port's cell within this many um of its pin, and its net's
# wire inside the partition at most this long (pin_stubs.py); the hand-off
# views are held to the same
export PIN_STUB_LIMITS = 50 50

CHAN_WORK   = $(ROOT)/build/dpm_chan
CHAN_FLOW   = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/dpm_chan/config.mk WORK_HOME=$(CHAN_WORK)
CHAN_RESULT = $(CHAN_WORK)/results/sky130hd/dpm_chan/base
SC_LIB      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

TOP_WORK    = $(ROOT)/build/dpm
TOP_FLOW    = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/dpm/config.mk WORK_HOME=$(TOP_WORK)
TOP_RESULT  = $(TOP_WORK)/results/sky130hd/dpm/base

.PHONY: all test bench model-test early floorplan-check gated-check model platform \
        chan-place chan-cts chan-abstract chan-finish top-synth top-floorplan top-place place \
        top-cts top-route top-finish top-closure closure-round channel-check chan-signoff top-signoff signoff release \
        base-checks chan-release top-release chan-signoff-views triage triage-test antenna-test budget-view-test sram-hold \
        floorplan-check clean

all: place

# ------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------

# The CI test command
test: bench eco-bench arb-check model-test early floorplan-check gated-check triage-test antenna-test budget-view-test

# Before routing, the top's checks read the flow's own results, and the
# partition's planning views in place of sign-off's (make chan-views)
TOP_BASE = -D results=build/dpm/results/sky130hd/dpm/base -D views=build/dpm_chan/abstract

bench:
	signoff run signoff/dpm.toml $(TOP_BASE) --only lock,design,bench,coverage,mutants

model-test:
	python3 -m pytest -q tests/test_model.py

early: place
	signoff run signoff/dpm_chan.toml --early $(CHAN_RESULT)/3_place.odb
	signoff run signoff/dpm.toml $(TOP_BASE) --early $(TOP_RESULT)/3_3_place_gp.odb

floorplan-check: place
	openroad -python -no_init -exit flow/scripts/check_floorplan.py $(TOP_RESULT) flow/dpm/pin_order.cfg signoff/pending \
	  $(CHAN_RESULT)/2_1_floorplan.odb
	tests/check_floorplan_fault.sh $(TOP_RESULT) $(CHAN_RESULT)/2_1_floorplan.odb
	openroad -python -no_init -exit flow/scripts/check_scan.py $(CHAN_RESULT)/3_place.odb 2
	openroad -python -no_init -exit flow/scripts/check_scan.py $(TOP_RESULT)/3_3_place_gp.odb 16
	tests/run_check_scan_fault.sh $(CHAN_RESULT)/3_place.odb 2
	tests/pin_stubs_fault.sh $(CHAN_RESULT)/3_place.odb
	tests/pin_stubs_fault.sh $(TOP_RESULT)/3_3_place_gp.odb clk apb_pclk
	tests/check_supplies_fault.sh $(CHAN_RESULT)/2_4_floorplan_pdn.odb
	tests/check_supplies_fault.sh $(TOP_RESULT)/2_4_floorplan_pdn.odb sky130_sram_2kbyte_1rw1r_32x512_8

# Flops behind clock gates, at each level
gated-check: place
	openroad -python -no_init -exit flow/scripts/gated_share.py $(TOP_RESULT)/3_3_place_gp.odb
	openroad -python -no_init -exit flow/scripts/gated_share.py $(CHAN_RESULT)/4_1_cts.odb
	FLOW_HOME=$(FLOW_HOME) tests/gated_share_fault.sh

include model/model.mk

# ------------------------------------------------------------------
# Platform copies
# ------------------------------------------------------------------

platform: build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef

build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef: flow/scripts/prepare_platform.sh
	flow/scripts/prepare_platform.sh build/platform

# ------------------------------------------------------------------
# Partition dpm_chan
# ------------------------------------------------------------------

chan-place: platform
	$(CHAN_FLOW) place

chan-cts: chan-place
	$(CHAN_FLOW) cts

# Timing views and abstract of the partition for the top (write_views.tcl).
# CI places the top early, against the partition with its clock tree and
# placement parasitics; sign-off builds the top against the routed
# partition with VIEW_SOURCE=6_final. The budget views (budget_view.py)
# are the slow view with the setup budgets as its arcs and the fast view
# with the hold budgets as its arcs, which the top's flow and repair round
# time the partition with.
VIEW_SOURCE ?= 4_cts
VIEW_SPEF    = $(if $(filter 6_final,$(VIEW_SOURCE)),$(CHAN_RESULT)/6_final.spef,none)

ifeq ($(VIEW_SOURCE),6_final)
chan-abstract: chan-finish
else
chan-abstract: chan-cts
endif
	mkdir -p $(CHAN_WORK)/abstract
	for corner in slow fast typ; do \
	  case $$corner in \
	    slow) lib=$(SC_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib ;; \
	    fast) lib=$(SC_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib ;; \
	    typ)  lib=$(SC_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib ;; \
	  esac; \
	  ODB=$(CHAN_RESULT)/$(VIEW_SOURCE).odb SPEF=$(VIEW_SPEF) SDC=constraints/dpm_chan.sdc LIB=$$lib \
	    CORNER=$$corner OUT=$(CHAN_WORK)/abstract FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit flow/scripts/write_views.tcl > $(CHAN_WORK)/abstract/$$corner.log 2>&1 \
	    || { tail -20 $(CHAN_WORK)/abstract/$$corner.log; exit 1; }; \
	done
	openroad -python -no_init -exit flow/scripts/pin_stubs.py $(CHAN_RESULT)/$(VIEW_SOURCE).odb $(TECH_LEF) \
	  $(CHAN_WORK)/abstract/dpm_chan.stubs $(PIN_STUB_LIMITS) clk
	flow/scripts/pin_antenna.py $(CHAN_WORK)/abstract/dpm_chan.lef $(CHAN_WORK)/abstract/dpm_chan.loads \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --stubs $(TECH_LEF) $(CHAN_WORK)/abstract/dpm_chan.stubs
	mkdir -p $(CHAN_WORK)/abstract/budget
	ODB=$(CHAN_RESULT)/$(VIEW_SOURCE).odb SPEF=$(VIEW_SPEF) LIB=$(SC_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  OUT=$(CHAN_WORK)/abstract/budget/arrivals.txt FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit flow/scripts/budget_view.tcl > $(CHAN_WORK)/abstract/budget/budget_view.log 2>&1 \
	  || { tail -20 $(CHAN_WORK)/abstract/budget/budget_view.log; exit 1; }
	python3 flow/scripts/budget_view.py $(CHAN_WORK)/abstract/dpm_chan_slow.lib $(CHAN_WORK)/abstract/budget/arrivals.txt \
	  0.4 1.05 $(CHAN_WORK)/abstract/budget/dpm_chan_slow.lib
	ODB=$(CHAN_RESULT)/$(VIEW_SOURCE).odb SPEF=$(VIEW_SPEF) LIB=$(SC_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib SIDE=min \
	  OUT=$(CHAN_WORK)/abstract/budget/earliest.txt FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit flow/scripts/budget_view.tcl > $(CHAN_WORK)/abstract/budget/budget_view_fast.log 2>&1 \
	  || { tail -20 $(CHAN_WORK)/abstract/budget/budget_view_fast.log; exit 1; }
	python3 flow/scripts/budget_view.py --hold $(CHAN_WORK)/abstract/dpm_chan_fast.lib $(CHAN_WORK)/abstract/budget/earliest.txt \
	  0.05 0.95 $(CHAN_WORK)/abstract/budget/dpm_chan_fast.lib

chan-finish: chan-cts
	$(CHAN_FLOW) route finish

# ------------------------------------------------------------------
# Top level dpm
# ------------------------------------------------------------------

top-synth: chan-abstract
	$(TOP_FLOW) synth

top-floorplan: top-synth
	openroad -python -no_init -exit flow/dpm/floorplan.py size $(TOP_RESULT)/1_synth.odb $(CHAN_RESULT)/2_1_floorplan.odb \
	  flow/dpm/pin_order.cfg $(TOP_WORK)/floorplan.mk $(TOP_WORK)/pins.tcl
	$(TOP_FLOW) do-2_1_floorplan
	openroad -python -no_init -exit flow/dpm/floorplan.py place $(TOP_RESULT)/2_1_floorplan.odb $(TOP_RESULT)/2_2_floorplan_macro.odb
	$(TOP_FLOW) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement is where CI stops
top-place: top-floorplan
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: top-place

# Beyond placement, outside CI
top-cts: top-place
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts

top-route: top-cts
	$(TOP_FLOW) do-route

# The stock finish target would rebuild every stage whose inputs are newer,
# synthesis included, without the floorplan script: the GDS is streamed alone
top-finish: top-route
	$(TOP_FLOW) do-finish do-gds

# Repair round on the routed top (closure_eco.tcl) in the flow variant
# closure, against sign-off's own extraction of the routed top. Its result
# is the top that make signoff signs off.
CLOSURE_RESULT = $(TOP_WORK)/results/sky130hd/dpm/closure
CLOSURE_TIMING = $(ROOT)/build/signoff/dpm_before_closure

top-closure: top-finish
	$(MAKE) --no-print-directory closure-round

# The round alone, on the routed top that build/ holds. It runs again,
# up to four times, while each run finds a new pin without access
# (route_retry.tcl). A level's targets
# above rewrite the partition's views, and the flow then synthesises the
# top again, so a later round on a routed top starts here.
closure-round:
	signoff run signoff/dpm.toml $(TOP_BASE) --only slack \
	  --out $(CLOSURE_TIMING) -j $(THREADS) || true
	mkdir -p $(CLOSURE_RESULT)
	cp $(TOP_RESULT)/6_final.odb $(CLOSURE_RESULT)/6_0_routed.odb
	cp $(TOP_RESULT)/6_final.sdc $(CLOSURE_RESULT)/6_0_routed.sdc
	cp $(TOP_RESULT)/1_2_yosys.v $(TOP_RESULT)/1_2_yosys.sdc $(CLOSURE_RESULT)/
	rm -f $(CLOSURE_RESULT)/no_access_pins.txt
	for attempt in 1 2 3 4; do \
	  if $(TOP_FLOW) FLOW_VARIANT=closure ECO_SPEF_DIR=$(CLOSURE_TIMING)/parasitics \
	       RUN_SCRIPT=$(ROOT)/flow/scripts/closure_eco.tcl RUN_LOG_NAME_STEM=6_0_closure run; then break; fi; \
	  pins=$$(cat $(CLOSURE_RESULT)/no_access_pins.txt 2>/dev/null | wc -l); \
	  if [ $$pins -lt $$attempt ] || [ $$attempt = 4 ]; then exit 1; fi; \
	done
	cp $(CLOSURE_RESULT)/6_1_fill.sdc $(CLOSURE_RESULT)/6_final.sdc
	$(TOP_FLOW) FLOW_VARIANT=closure do-6_report do-gds

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Both levels to GDS, the sign-off command on each, then the project's own
# checks of what the command does not measure; then the ECO revision, its
# sign-off and the same checks on it. The partition is signed off
# while the top is built, and the base's own checks run while the ECO
# revision is built; the top's run reads the partition's report. A
# level's verdict other than SIGNOFF PASS is recorded and the run goes on,
# so that every check reports. Each run writes its figures to
# runs/signoff.csv, to be committed with the run's record.
OWN_CHECKS = scan-sim reset-sim flat-timing budget-check view-compare flat-clock idle-power ir-total utilization \
             gated-flat macros-final pin-stubs
VERDICTS   = $(ROOT)/build/verdicts


# A level's verdict is the last SIGNOFF line of its log in lower case (pass,
# open, fail), or error where there is none. The command's exit status alone
# does not tell SIGNOFF OPEN from SIGNOFF PASS.
verdict = sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' $(VERDICTS)/$(1).log | tail -1 | tr A-Z a-z | grep . > $(VERDICTS)/$(1) \
	  || echo error > $(VERDICTS)/$(1)

chan-signoff: chan-finish
	mkdir -p $(VERDICTS)
	signoff run signoff/dpm_chan.toml -j 4 --record > $(VERDICTS)/dpm_chan.log 2>&1 || true
	$(call verdict,dpm_chan)
	tail -3 $(VERDICTS)/dpm_chan.log

# The partition's sign-off views, from its sign-off extraction; the top's
# and the ECO revision's sign-off read them
chan-signoff-views: chan-signoff
	$(MAKE) --no-print-directory chan-views

top-signoff: top-closure chan-signoff chan-signoff-views
	mkdir -p $(VERDICTS)
	signoff run signoff/dpm.toml -j $(SIGNOFF_THREADS) --record > $(VERDICTS)/dpm.log 2>&1 || true
	$(call verdict,dpm)
	tail -3 $(VERDICTS)/dpm.log

# The base's own checks, once the top is signed off
# (pass or fail in build/verdicts/base_checks, so that make goes on)
base-checks: top-signoff
	OWN_JOBS=2 flow/scripts/own_checks.sh $(OWN_CHECKS) > $(VERDICTS)/own_checks.log 2>&1 \
	  && echo pass > $(VERDICTS)/base_checks || echo fail > $(VERDICTS)/base_checks

# A level under the release bars, on the build that make signoff made, into
# a folder of its own so that the recorded run's folder stays: nothing may
# be open, extra benches do not count, and the figures must lie within 2%
# of runs/signoff.csv. A top's bars read the partition's recorded run.
release_bar = signoff run signoff/$(1).toml --release -j $(2) --out $(ROOT)/build/signoff/release_$(1) \
	  > $(VERDICTS)/release_$(1).log 2>&1 || true; $(call verdict,release_$(1))

chan-release: chan-signoff
	$(call release_bar,dpm_chan,4)

top-release: top-signoff chan-signoff
	$(call release_bar,dpm,4)

# Both levels to GDS and the ECO revision on the top; each signed off, and
# the project's own checks on base and ECO revision. The ECO rounds follow
# the top's repair round, beside its sign-off and own checks and, in make
# release, the release bars of partition and top. Then the ECO revision's
# sign-off, its release bars in make release and the checks that read only
# its database run side by side, and the checks that read its sign-off's
# views after. arb-check copies the ECO sources again, which the ECO
# revision's runs read, so it comes last.
signoff:
	rm -rf $(VERDICTS)
	mkdir -p $(VERDICTS)
	status=0; \
	$(MAKE) --no-print-directory -k -j 6 chan-signoff top-signoff eco-round base-checks eco-a-signoff \
	  $(if $(RELEASE),chan-release top-release) ECO_AFTER_TOP=1 VIEW_SOURCE=6_final || status=1; \
	{ cat $(VERDICTS)/own_checks.log $(VERDICTS)/dpm_eco_a.log 2>/dev/null || true; } | tail -40; \
	$(MAKE) --no-print-directory eco-checks ECO_CHECKS="$(ECO_DB_CHECKS)" OWN_JOBS=2 \
	  > $(VERDICTS)/eco_db_checks.log 2>&1 & eco_checks=$$!; \
	$(if $(RELEASE),( $(call release_bar,dpm_eco,5) ) & eco_release=$$!;) \
	$(MAKE) --no-print-directory eco-signoff ECO_BUILT=1 VIEW_SOURCE=6_final || status=1; \
	$(MAKE) --no-print-directory eco-checks ECO_CHECKS="$(filter-out arb-check,$(ECO_VIEW_CHECKS))" OWN_JOBS=3 || status=1; \
	wait $$eco_checks || status=1; \
	$(if $(RELEASE),wait $$eco_release || status=1;) \
	cat $(VERDICTS)/eco_db_checks.log; \
	$(MAKE) --no-print-directory eco-checks ECO_CHECKS="arb-check" OWN_JOBS=1 || status=1; \
	echo "own checks of the base: $$(cat $(VERDICTS)/base_checks 2>/dev/null || echo missing)"; \
	grep -qx pass $(VERDICTS)/base_checks || status=1; \
	for level in dpm_chan dpm dpm_eco; do \
	  echo "$$level: sign-off $$(cat $(VERDICTS)/$$level 2>/dev/null || echo missing)"; \
	  grep -qx pass $(VERDICTS)/$$level || status=1; \
	done; \
	echo "dpm_eco_a: sign-off $$(cat $(VERDICTS)/dpm_eco_a 2>/dev/null || echo missing) (logic, placement, bench and goals only)"; \
	grep -qx partial $(VERDICTS)/dpm_eco_a || status=1; \
	exit $$status

# make signoff with the release bars of each level on its build, each as
# soon as that level's recorded run has ended, then the hand-off views of
# both revisions with their checks. The run fails unless every level gives
# SIGNOFF PASS under the bars and both hand-off folders pass, besides what
# make signoff asks.
release:
	status=0; \
	$(MAKE) --no-print-directory signoff RELEASE=1 || status=1; \
	$(MAKE) --no-print-directory handoff > $(VERDICTS)/handoff.log 2>&1 \
	  && echo pass > $(VERDICTS)/handoff || { echo fail > $(VERDICTS)/handoff; status=1; }; \
	tail -4 $(VERDICTS)/handoff.log; \
	for name in dpm_chan dpm dpm_eco; do \
	  echo "$$name: release $$(cat $(VERDICTS)/release_$$name 2>/dev/null || echo missing)"; \
	  grep -qx pass $(VERDICTS)/release_$$name || status=1; \
	done; \
	echo "hand-off views: $$(cat $(VERDICTS)/handoff)"; \
	echo "make release: $$([ $$status = 0 ] && echo passed || echo failed)"; \
	exit $$status

# Near-critical paths of a sign-off run, for the run records
# (NAME = dpm_chan, dpm, dpm_eco or dpm_before_closure)
NAME ?= dpm

triage:
	python3 flow/scripts/triage_paths.py build/signoff/$(NAME)

triage-test:
	tests/triage_paths_fault.sh

# Antenna areas of abstract pins (pin_antenna.py) on a small case
antenna-test:
	tests/pin_antenna_fault.sh

# The partition's setup and hold budget views (budget_view.py) on a small case
budget-view-test:
	tests/budget_view_fault.sh

include tb/gate/gate.mk
include flow/flat.mk
include flow/targets.mk
include flow/eco.mk
include flow/handoff.mk
include flow/views.mk
include flow/compare.mk

# dout0 hold of the SRAM after clk0 rises, in ngspice on the kit's netlist
# (specification, section 2.3; about 35 minutes on two cores, outside CI)
sram-hold:
	model/sram_hold/run.sh build/sram_hold

# Tracks used in the channels between banks, from a global route of the top
# (outside CI, which stops at global placement)
channel-check:
	openroad -python -no_init -exit flow/scripts/channel_tracks.py $(TOP_RESULT)/5_1_grt.odb $(TOP_RESULT)/route.guide
	tests/channel_tracks_fault.sh $(TOP_RESULT)/5_1_grt.odb

clean:
	rm -rf build/dpm build/dpm_chan build/platform build/signoff
