# ------------------------------------------------------------------
# config.mk
# Flow settings for the channel port partition
# ------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = dpm_chan
export DESIGN_NICKNAME = dpm_chan

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/dpm_chan*.sv)) \
                       $(PROJECT_ROOT)/rtl/dpm_fifo.sv \
                       $(PROJECT_ROOT)/rtl/dpm_crc32.sv \
                       $(PROJECT_ROOT)/rtl/dpm_icg.sv
export SDC_FILE      = $(PROJECT_ROOT)/constraints/dpm_chan.sdc

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Taller than wide: formatter pins on the west edge, lane and ring pins on
# the east edge toward the die centre
export CORE_UTILIZATION  = 50
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN       = 4
export IO_CONSTRAINTS       = $(PROJECT_ROOT)/flow/dpm_chan/pins.tcl
export PDN_TCL           = $(PROJECT_ROOT)/flow/dpm_chan/pdn.tcl

# Signals on met1 to met4 so that the top routes over the partition on met5
export MAX_ROUTING_LAYER = met4

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY = 0.62

# Each port's buffer beside its pin, its net dont_touch: the top's antenna
# check sees none of the partition's metal on a pin's net (pin_cells.tcl)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/dpm_chan/pin_cells.tcl

# Setup repair after the tree and after global routing aims 0.25 ns above
# the limit: with the port buffers beside their pins, sign-off's extraction
# read the lane_gnt paths into u_ring's write data enables 0.216 ns slower
# than the flow's final report (-0.006 ns against +0.21 ns)
export SETUP_SLACK_MARGIN = 0.25

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The tree builder's leaf clusters stay; the gates move beside the clock pin
# and the levels above the leaves are rebuilt (clock.tcl, which then runs the
# shared post-tree repair), for the partition's 1.4 ns of the insertion budget
export CTS_CLUSTER_SIZE     = 40
export CTS_CLUSTER_DIAMETER = 120
export POST_CTS_TCL         = $(PROJECT_ROOT)/flow/dpm_chan/clock.tcl
