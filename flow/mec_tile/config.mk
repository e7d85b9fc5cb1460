export PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT)/flow/common/cells.mk

export DESIGN_NAME = mec_tile
export PLATFORM = asap7
export VERILOG_FILES = $(PROJECT)/rtl/mec_tile.sv
export SDC_FILE = $(PROJECT)/constraints/mec_tile.sdc
export CONSTRAINTS = $(SDC_FILE)

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
override export DONT_USE_CELLS = $(ASAP7_DONT_USE)

# floorplan
export DIE_AREA = 0 0 48.87 97.74
export CORE_AREA = 1.08 1.08 47.79 96.66
export FOOTPRINT_TCL = $(PROJECT)/flow/mec_tile/floorplan.tcl
export PIN_CORNER = 1.08
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
export TAPCELL_TCL = $(PROJECT)/flow/common/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/common/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/common/global_place_post.tcl
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk scan_in scan_out 0 4
export SCAN_MAX_LENGTH = 1050
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/detail_place_post.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT)/flow/common/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
