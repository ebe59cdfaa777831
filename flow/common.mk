# ------------------------------------------------------------------
# common.mk
# Flow settings shared by both levels
# ------------------------------------------------------------------

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PLATFORM      = sky130hd
export PLATFORM_COPY = $(PROJECT_ROOT)/build/platform

# ------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------

SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_NAME  = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF   = $(PLATFORM_COPY)/$(SRAM_NAME).lef
SRAM_LIB   = $(PLATFORM_COPY)/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_GDS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds

# Synthesis maps against the slow corner, where setup is closed
override export LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(FAST_MACRO_LIBS)
export TYP_LIB_FILES  = $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(TYP_MACRO_LIBS)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1
export ADDER_MAP_FILE     =

# ------------------------------------------------------------------
# Placement, repair and routing
# ------------------------------------------------------------------

export NUM_CORES          ?= 8
export HOLD_SLACK_MARGIN   = 0.15
export SETUP_SLACK_MARGIN  = 0.05
export TNS_END_PERCENT     = 100
export MIN_ROUTING_LAYER   = met1

# Scan: flops swapped to their scan twins after the floorplan, chains
# stitched by location once the pins are placed
export POST_FLOORPLAN_TCL    = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export POST_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/scan_after_pins.tcl

# The flow's own supply check after the grid is turned off; this one stops it
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/check_supplies.tcl

# Clock tree, then repair with the constraints read again (post_cts.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl
export DPM_SDC                = $(SDC_FILE)
