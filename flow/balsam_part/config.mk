PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PART_FLOW   := $(PROJECT_DIR)/flow/balsam_part
COMMON_FLOW := $(PROJECT_DIR)/flow/common
BUILD_DIR   ?= $(PROJECT_DIR)/build/balsam_part

export DESIGN_NAME     = balsam_part
export DESIGN_NICKNAME = balsam_part
export PLATFORM        = asap7

# LIBRARIES
# The macros have a typical view only, which serves both corners.
export ASAP7_USE_VT = LVT RVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES      = fakeram_256x128 fakeram_256x64
MACRO_LIBS       = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

IMAGE_LEF_FILES = $(foreach vt,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)

cell_libs = $(filter-out %FAKE.lib %250407.lib.gz,$(foreach vt,$(ASAP7_USE_VT),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*))))
export SLOW_LIB_FILES = $(call cell_libs,SS) $(MACRO_LIBS)
export FAST_LIB_FILES = $(call cell_libs,FF) $(MACRO_LIBS)
TYPICAL_LIB_FILES     = $(call cell_libs,TT) $(MACRO_LIBS)

# SYNTHESIS
VERILOG_FILES    ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v)) $(sort $(wildcard $(PROJECT_DIR)/rtl/part/*.v))
SDC_FILE         ?= $(PROJECT_DIR)/constraints/balsam_part.flow.sdc
export VERILOG_FILES SDC_FILE
export FLOW_SDC_FILE = $(SDC_FILE)
SYNTH_LIB_FILES   = $(call cell_libs,SS)
SYNTH_MACRO_LIBS  = $(MACRO_LIBS)
SYNTH_LEF_FILES   =
SYNTH_BLACKBOXES  =
SYNTH_CLOCK_GATE  = ICGx1_ASAP7_75t_L

# DFFHQx4 has no scan twin. Scan flops come in later by swap, so synthesis
# uses none, and the small xp and x1p cells are left out as in the platform.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_R
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ* ICG*

# FLOORPLAN
# The outline comes from the synthesized area at 58% utilization (outline.tcl).
# The side was frozen with the RTL at 253.80 um, which the die area limit holds,
# and later netlists keep it.
export CORE_UTILIZATION_TARGET = 58
export CORE_SIDE        = 253.80
export OUTLINE_TCL      = $(PART_FLOW)/outline.tcl
-include $(BUILD_DIR)/outline.mk
export DIE_AREA CORE_AREA

export FOOTPRINT_TCL      = $(PART_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW)/post_floorplan.tcl
# Only the two stages of the reset and request synchronizers stay plain flops.
export SCAN_KEEP_PLAIN    = (^|[./])u_[A-Za-z0-9_]*(sync|reset)[A-Za-z0-9_]*[./](meta|sync)[$$]
export COMMON_FLOW
export FT_INSTANCE_PATTERN = ^u_ft_station[./]
export FT_STRIP_WIDTH     = 5.4
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export SRAM_CHANNEL       = 15
export CHANNEL_APRON      = 8
# The corner pads match the reach of the global routing capacity cut
# (CORNER_ROUTE_REACH), and legalization keeps out of them too.
export CORNER_PAD         = 15
export SOUTH_ROW_GAP      = 2.0
export TOP_STRIP          = 1.8
export TABLE_CHANNEL      = 10
# With the stack one back gap from the north row, the M3 strap pair at x 217.35
# stands 1.48 um clear of the west table SRAMs and so keeps its place under an M5
# strap. At 2.16 um the pair fell inside the grid's 1 um SRAM halo, and the
# channel between the table SRAMs was fed from its south end only.
export TABLE_GAP          = 1.08
export MACRO_PLACE_HALO   = 1 1
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export PDN_TCL            = $(PART_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(PART_FLOW)/post_pdn.tcl

# Routing stops at M5, so M6 and M7 stay free over the partition.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M2
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# PLACEMENT
export PLACE_DENSITY            = 0.66
export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 1
export POST_GLOBAL_PLACE_TCL    = $(COMMON_FLOW)/scan_stitch.tcl
# Legalization keeps out of the pin channels and inner corners (pre_detail_place.tcl).
export PRE_DETAIL_PLACE_TCL     = $(PART_FLOW)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL    = $(COMMON_FLOW)/place_repair.tcl
export SCAN_CHAINS              = 16
export SCAN_CHAIN_CLOCKS        = clk_core
export SETUP_SLACK_MARGIN       = 0
export PLACE_SETUP_MARGIN       = 0
export HOLD_SLACK_MARGIN        = 10
export TNS_END_PERCENT          = 100

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PART_FLOW)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# GLOBAL ROUTE
# An overflowing route is kept, so that its congestion can be read and drawn.
# Timing is repaired on the global routes, where the long select and write
# data nets first get their real length.
export GLOBAL_ROUTE_ARGS        = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export ROUTING_LAYER_ADJUSTMENT = 0.25
export SKIP_INCREMENTAL_REPAIR  = 0
export SKIP_REPORT_METRICS      = 1
# Less capacity round the south pairs' inner corners (pre_grt.tcl).
export PRE_GLOBAL_ROUTE_TCL     = $(PART_FLOW)/pre_grt.tcl
export CORNER_ROUTE_REACH       = 15
export CORNER_ROUTE_ADJUSTMENT  = 0.5
export POST_GLOBAL_ROUTE_TCL    = $(COMMON_FLOW)/post_grt.tcl

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL    = $(COMMON_FLOW)/post_route.tcl

# ROUTED ECO
# The last setup misses are mended on the routed database. Cells on failing
# paths take their SLVT twin first, which moves no wire, and then the repair
# sizes, buffers and routes again. The share of SLVT cells is held well under
# the specification's 25%.
export ROUTED_ECO     = 1
# Sign-off read its worst paths up to 10 ps later than the router's extraction,
# and a few pins on the scan enable's tree up to 8% over the slew limit that the
# router had under it, so the ECO aims 20 ps past zero and repairs to a 285 ps
# slew.
export ECO_SETUP_MARGIN = 20
export ECO_SLEW_LIMIT   = 285
# The functional mode's bound on the chain outputs, which the flow's shift
# timing leaves loose, is added for the routed ECO alone.
export ECO_SDC_FILE     = $(PROJECT_DIR)/constraints/balsam_part.eco.sdc
export ECO_VT         = SLVT
export ECO_LEFS       = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_SLOW_LIBS         = $(filter-out %FAKE.lib,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)))
ECO_FAST_LIBS         = $(filter-out %FAKE.lib,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_*.lib*)))
ECO_TYPICAL_LIBS      = $(filter-out %FAKE.lib,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*.lib*)))
export VT_SWAP_TO     = SL
export VT_SWAP_SHARE  = 0.2
export VT_SWAP_ROUNDS = 6
export VT_SWAP_PATHS  = 2000
IMAGE_LEF_FILES      += $(ECO_LEFS)

# FINISH
# The kit's fakeram macros come with LEF and Liberty but no layout.
export GDS_ALLOW_EMPTY = fakeram_.*
