export PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT)/flow/common/cells.mk

export DESIGN_NAME = mec_top
export PLATFORM = asap7
export VERILOG_FILES = $(PROJECT)/rtl/mec_top.sv
export SDC_FILE = $(PROJECT)/constraints/mec_top.sdc
export CONSTRAINTS = $(SDC_FILE)

# hardened tile and SRAM views
TILE_VIEWS ?= $(PROJECT)/build/mec_tile/views
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(TILE_VIEWS)/mec_tile.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/mec_tile_slow.lib $(SRAM_LIB)

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/mec_tile_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/mec_tile_fast.lib $(SRAM_LIB)
override export DONT_USE_CELLS = $(ASAP7_DONT_USE)

# floorplan
export DIE_AREA = 0 0 489.294 112.86
export CORE_AREA = 1.08 1.08 488.214 111.78
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/mec_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT)/flow/mec_top/pins.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(PROJECT)/flow/common/tapcell.tcl
export PRE_PDN_TCL = $(PROJECT)/flow/mec_top/bands.tcl
export PDN_TCL = $(PROJECT)/flow/mec_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/common/global_place_post.tcl
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk scan_in scan_out 32 8 hclk scan_in scan_out 40 1
export SCAN_MAX_LENGTH = 1050
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_NO_END = *_sync.chain\[0\]* u_reset_sync.first*
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/detail_place_post.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT)/flow/mec_top/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/mec_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 5
# the SRAMs' clock lead on the flops around them at SS (flow/mec_top/post_cts.tcl)
export SRAM_CLOCK_LEAD = 110
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/tools/hold_repair.tcl

# finish
# The SRAM has an abstract and no layout, so the merge leaves its cell
# empty. The tile's own GDS is merged in.
export GDS_ALLOW_EMPTY = fakeregfile.*
export ADDITIONAL_GDS = $(PROJECT)/build/mec_tile/final/mec_tile.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/mec_top/final_report.tcl
