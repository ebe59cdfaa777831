# ------------------------------------------------------------------
# config.mk
# Flow settings for the top level
# ------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = dpm
export DESIGN_NICKNAME = dpm

PARTITION_DIR = $(PROJECT_ROOT)/build/dpm_chan/abstract

export VERILOG_FILES = $(filter-out $(wildcard $(PROJECT_ROOT)/rtl/dpm_chan*.sv), \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/dpm.sdc

# ------------------------------------------------------------------
# Macros and the partition
# ------------------------------------------------------------------

export ADDITIONAL_LEFS = $(SRAM_LEF) $(PARTITION_DIR)/dpm_chan.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PARTITION_DIR)/dpm_chan_slow.lib
export ADDITIONAL_GDS  = $(SRAM_GDS) $(PROJECT_ROOT)/build/dpm_chan/results/sky130hd/dpm_chan/base/6_final.gds
# Setup is timed through the partition's budget view, so that repair holds
# each partition pin to its budget. Through the plain view, R025's top took
# 0.43 ns more after u_chan1/lane_req_bank[1] than the partition allows
# while its own timing passed.
# Hold is timed through the partition's fast budget view, whose hold arcs
# and least clock-to-output delays state the hold budgets. Through the
# plain fast view, R029's top delivered scan_in[2] to u_chan1/scan_in[0]
# 7 ps before the partition's budget while its own hold passed.
PARTITION_SLOW_LIB ?= $(PARTITION_DIR)/budget/dpm_chan_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_DIR)/budget/dpm_chan_fast.lib
SLOW_MACRO_LIBS = $(SRAM_LIB) $(PARTITION_SLOW_LIB)
FAST_MACRO_LIBS = $(SRAM_LIB) $(PARTITION_FAST_LIB)

TYP_MACRO_LIBS  = $(SRAM_LIB) $(PARTITION_DIR)/dpm_chan_typ.lib

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline from flow/dpm/floorplan.py size: core width from the bank row,
# height from 44% utilization
-include $(PROJECT_ROOT)/build/dpm/floorplan.mk
export IO_CONSTRAINTS         = $(PROJECT_ROOT)/build/dpm/pins.tcl
export TAPCELL_TCL            = $(PROJECT_ROOT)/flow/dpm/tapcell.tcl
export PDN_TCL                = $(PROJECT_ROOT)/flow/dpm/pdn.tcl
export POST_PDN_TCL           = $(PROJECT_ROOT)/flow/dpm/supply_pins.tcl
export MAX_ROUTING_LAYER      = met5

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY = 0.55

# The channel blockages are soft: logic that global placement leaves in a
# channel is moved out before detailed placement; the test_mode net is
# buffered there too (global_place.tcl)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/dpm/global_place.tcl

# Repair aims under the limits: without margins, R010 ended with five nets
# over their capacitance limit (372 fF of 353 on one output, 30.7 fF of 27.6
# on SRAM outputs) and antenna diodes lifted eight nets over 1.5 ns of slew
export CAP_MARGIN  = 20
export SLEW_MARGIN = 50

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Trunk, root and gates are placed ahead of the tree builder, which builds
# only the leaf trees below the gates (clock_trunk.tcl); the partition
# branches, SRAM clock pins and gates are then balanced (clock_balance.tcl)
export CTS_CLUSTER_SIZE     = 40
export CTS_CLUSTER_DIAMETER = 120
export PRE_CTS_TCL          = $(PROJECT_ROOT)/flow/dpm/clock_trunk.tcl
export POST_CTS_TCL         = $(PROJECT_ROOT)/flow/dpm/clock_balance.tcl

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# A second antenna repair after global routing, with margin
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/dpm/global_route.tcl
