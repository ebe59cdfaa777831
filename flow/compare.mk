# ------------------------------------------------------------------
# compare.mk
# Partition pin slack, Liberty views against flat timing
# ------------------------------------------------------------------

COMPARE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_WORK    ?= $(COMPARE_ROOT)/build/flat
COMPARE_WORK ?= $(FLAT_WORK)/compare

# ------------------------------------------------------------------
# Netlists, parasitics and views
# ------------------------------------------------------------------

FLAT_TOP_VIEWS  ?= $(COMPARE_ROOT)/build/signoff/dpm
FLAT_CHAN_VIEWS ?= $(COMPARE_ROOT)/build/signoff/dpm_chan
VIEW_SLOW       ?= $(COMPARE_ROOT)/build/dpm_chan/views/dpm_chan_slow.lib
VIEW_FAST       ?= $(COMPARE_ROOT)/build/dpm_chan/views/dpm_chan_fast.lib

COMPARE_TOP_NETLIST   = $(FLAT_TOP_VIEWS)/layout/final.v
COMPARE_CHAN_NETLIST  = $(FLAT_CHAN_VIEWS)/layout/final.v
COMPARE_TOP_SPEF_SLOW  = $(FLAT_TOP_VIEWS)/parasitics/ss_100C_1v60.spef
COMPARE_TOP_SPEF_FAST  = $(FLAT_TOP_VIEWS)/parasitics/ff_n40C_1v95.spef
COMPARE_CHAN_SPEF_SLOW = $(FLAT_CHAN_VIEWS)/parasitics/ss_100C_1v60.spef
COMPARE_CHAN_SPEF_FAST = $(FLAT_CHAN_VIEWS)/parasitics/ff_n40C_1v95.spef

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

COMPARE_MODES    ?= func shift
COMPARE_JOBS     ?= 2
COMPARE_SESSIONS  = $(foreach mode,$(COMPARE_MODES),$(mode)_slow $(mode)_fast)
COMPARE_STA       = sta -no_init -no_splash -threads 1 -exit
COMPARE_SCRIPT    = $(COMPARE_ROOT)/flow/scripts/view_compare.tcl

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: view-compare

# One view and one flat session per mode and corner, COMPARE_JOBS at a
# time; the join then fails on a missing table or an unexplained pin, and
# never on a slack
view-compare:
	mkdir -p $(COMPARE_WORK)
	cd $(COMPARE_WORK) && rm -f view_*.tsv flat_*.tsv compare_*.tsv view_*.log flat_*.log compare.log summary.txt
	status=0; started=$$(date +%s); \
	for session in $(COMPARE_SESSIONS); do \
	  case $$session in \
	    *_slow) files="$(VIEW_SLOW) $(COMPARE_TOP_SPEF_SLOW) $(COMPARE_CHAN_SPEF_SLOW)" ;; \
	    *)      files="$(VIEW_FAST) $(COMPARE_TOP_SPEF_FAST) $(COMPARE_CHAN_SPEF_FAST)" ;; \
	  esac; \
	  for side in flat view; do echo $$side $$session $$files; done; \
	done | xargs -P $(COMPARE_JOBS) -L 1 sh -c ' \
	  side=$$0; session=$$1; log=$(COMPARE_WORK)/$${side}_$$session.log; \
	  SIDE=$$side DPM_MODE=$${session%_*} CORNER=$${session#*_} VIEW=$$2 TOP_SPEF=$$3 CHAN_SPEF=$$4 \
	    TOP_NETLIST=$(COMPARE_TOP_NETLIST) CHAN_NETLIST=$(COMPARE_CHAN_NETLIST) \
	    TABLE=$(COMPARE_WORK)/$${side}_$$session.tsv \
	    $(COMPARE_STA) $(COMPARE_SCRIPT) > $$log 2>&1 \
	  || { echo "FAIL $$side session $$session: $$(grep -m1 ^Error $$log)"; exit 1; }' \
	  || status=1; \
	SIDE=compare COMPARE_WORK=$(COMPARE_WORK) SESSIONS="$(COMPARE_SESSIONS)" \
	  $(COMPARE_STA) $(COMPARE_SCRIPT) > $(COMPARE_WORK)/compare.log 2>&1 || status=1; \
	grep -E '^(MISSING|UNEXPLAINED) ' $(COMPARE_WORK)/compare.log || true; \
	sed -n '/^VIEW COMPARE SUMMARY/,$$p' $(COMPARE_WORK)/compare.log; \
	grep -q '^VIEW COMPARE SUMMARY' $(COMPARE_WORK)/compare.log || { tail -5 $(COMPARE_WORK)/compare.log; status=1; }; \
	echo "view-compare: $(COMPARE_SESSIONS) in $$(( $$(date +%s) - started )) s, worst pins in $(COMPARE_WORK)/compare.log"; \
	exit $$status
