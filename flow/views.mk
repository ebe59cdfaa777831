# ------------------------------------------------------------------
# views.mk
# Sign-off timing views of the routed partition
# ------------------------------------------------------------------

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VIEWS_OUT  ?= $(VIEWS_ROOT)/build/dpm_chan/views
VIEWS_JOBS ?= 2

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# Sign-off's netlist of the routed partition and its extraction at each
# corner; the netlist holds the antenna diodes that the SPEF connects
VIEWS_SIGNOFF    ?= $(VIEWS_ROOT)/build/signoff/dpm_chan
VIEWS_NETLIST    ?= $(VIEWS_SIGNOFF)/layout/final.v
VIEWS_PARASITICS ?= $(VIEWS_SIGNOFF)/parasitics
VIEWS_CELLS      ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

VIEW_CORNERS        = slow fast typ
VIEW_CORNER_slow    = ss_100C_1v60
VIEW_CORNER_fast    = ff_n40C_1v95
VIEW_CORNER_typ     = tt_025C_1v80

VIEWS_STA = sta -no_init -no_splash -threads 1 -exit

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: chan-views $(addprefix chan-view-,$(VIEW_CORNERS))

# Each corner is its own session, VIEWS_JOBS of them side by side
chan-views:
	$(MAKE) --no-print-directory -f $(VIEWS_ROOT)/flow/views.mk -j $(VIEWS_JOBS) \
	  VIEWS_OUT=$(VIEWS_OUT) $(addprefix chan-view-,$(VIEW_CORNERS))

# The model and the measured tables stay in measured/ beside the view
$(addprefix chan-view-,$(VIEW_CORNERS)): chan-view-%:
	mkdir -p $(VIEWS_OUT)/measured
	rm -f $(VIEWS_OUT)/dpm_chan_$*.lib $(VIEWS_OUT)/measured/dpm_chan_$*.tsv $(VIEWS_OUT)/measured/dpm_chan_$*_model.lib
	cd $(VIEWS_ROOT) && DESIGN=dpm_chan NETLIST=$(VIEWS_NETLIST) \
	  SPEF=$(VIEWS_PARASITICS)/$(VIEW_CORNER_$*).spef SDC=constraints/dpm_chan.sdc \
	  LIB=$(VIEWS_CELLS)/sky130_fd_sc_hd__$(VIEW_CORNER_$*).lib CORNER=$* OUT=$(VIEWS_OUT)/measured \
	  $(VIEWS_STA) flow/scripts/signoff_views.tcl > $(VIEWS_OUT)/measured/$*.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/measured/$*.log; exit 1; }
	python3 $(VIEWS_ROOT)/flow/scripts/view_liberty.py $(VIEWS_OUT)/measured/dpm_chan_$*_model.lib \
	  $(VIEWS_OUT)/measured/dpm_chan_$*.tsv $(VIEWS_OUT)/dpm_chan_$*.lib
