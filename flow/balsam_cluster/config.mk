PROJECT_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CLUSTER_FLOW  := $(PROJECT_DIR)/flow/balsam_cluster
COMMON_FLOW   := $(PROJECT_DIR)/flow/common
BUILD_DIR     ?= $(PROJECT_DIR)/build/balsam_cluster

export DESIGN_NAME     = balsam_cluster
export DESIGN_NICKNAME = balsam_cluster
export PLATFORM        = asap7

# LIBRARIES
# The partition comes in as the abstract of its own flow in the same checkout,
# with one timing view a corner, written from its latest database.
export ASAP7_USE_VT = LVT RVT
export CORNER       = WC
export CORNERS      = slow fast

PART_ABSTRACT_DIR = $(PROJECT_DIR)/build/balsam_part/abstract
PART_LEF          = $(PART_ABSTRACT_DIR)/balsam_part.lef
PART_LIBS         = $(foreach corner,slow typical fast,$(PART_ABSTRACT_DIR)/balsam_part_$(corner).lib)
BLOCK_LEFS        = $(PART_LEF)
BLOCK_VIEWS       = $(PART_LEF) $(PART_LIBS)
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_ABSTRACT_DIR)/balsam_part_slow.lib

IMAGE_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PART_LEF)

cell_libs = $(filter-out %FAKE.lib %250407.lib.gz,$(foreach vt,$(ASAP7_USE_VT),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*))))
export SLOW_LIB_FILES = $(call cell_libs,SS) $(PART_ABSTRACT_DIR)/balsam_part_slow.lib
export FAST_LIB_FILES = $(call cell_libs,FF) $(PART_ABSTRACT_DIR)/balsam_part_fast.lib
TYPICAL_LIB_FILES     = $(call cell_libs,TT) $(PART_ABSTRACT_DIR)/balsam_part_typical.lib

# SYNTHESIS
# The partition is a black box here, and only its port list is read.
VERILOG_FILES    ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v)) $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.v)) \
	$(PROJECT_DIR)/rtl/part/balsam_part.v
SDC_FILE         ?= $(PROJECT_DIR)/constraints/balsam_cluster.flow.sdc
export VERILOG_FILES SDC_FILE
export FLOW_SDC_FILE = $(SDC_FILE)
SYNTH_LIB_FILES   = $(call cell_libs,SS)
SYNTH_MACRO_LIBS  =
SYNTH_LEF_FILES   =
SYNTH_BLACKBOXES  = balsam_part
SYNTH_CLOCK_GATE  = ICGx1_ASAP7_75t_L

# No scan flops in synthesis: they replace the plain ones after the floorplan.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICGx[2-8]* ICG*DC* ICGx1_ASAP7_75t_R
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ* ICG*

# FLOORPLAN
# outline.tcl sizes the spine from the top's cells, sets the die around the four
# partitions and writes the geometry that the other floorplan scripts read.
export SPINE_UTILIZATION = 45
export PARTITION_CHANNEL = 8.64
export CORE_MARGIN_UM    = 2.16
export OUTLINE_TCL       = $(CLUSTER_FLOW)/outline.tcl
-include $(BUILD_DIR)/outline.mk
export DIE_AREA CORE_AREA SPINE_X0 SPINE_X1 CHANNEL_Y0 CHANNEL_Y1

export FOOTPRINT_TCL       = $(CLUSTER_FLOW)/pins.tcl
export NORTH_REACH         = 60
export REGION_DENSITY      = 0.5
export POST_FLOORPLAN_TCL  = $(CLUSTER_FLOW)/post_floorplan.tcl
export COMMON_FLOW CLUSTER_FLOW
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 0
export MACRO_ROWS_HALO_Y   = 0
export PRE_TAPCELL_TCL     = $(CLUSTER_FLOW)/rows.tcl
export ROW_INSET           = 1.08
export PDN_TCL             = $(CLUSTER_FLOW)/pdn.tcl

# The two synchronizer stages of the top's three reset synchronizers and of the
# control handshake stay plain flops.
export SCAN_KEEP_PLAIN = (^|[./])u_[A-Za-z0-9_]*(sync|reset)[A-Za-z0-9_]*[./](meta|sync)[$$]

# The top routes up to M7. M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M6
export IO_PLACER_V           = M7

# PLACEMENT
export PLACE_DENSITY            = 0.62
export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 1
export POST_GLOBAL_PLACE_TCL    = $(COMMON_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL    = $(COMMON_FLOW)/place_repair.tcl
export SCAN_CHAINS              = 8
# clk_core takes chains 0 to 6 and clk_ctl chain 7.
export SCAN_CHAIN_CLOCKS        = clk_core clk_ctl
export SETUP_SLACK_MARGIN       = 0
export PLACE_SETUP_MARGIN       = 0
# Margins are in ps, the kit's time unit. With no margin, sign-off read input
# hold 11.6 ps short at FF. With 20 ps it read 3.4 ps short on five endpoints,
# and with 40 ps, 11.4 ps short on 102, so 20 stays.
export HOLD_SLACK_MARGIN        = 20
export TNS_END_PERCENT          = 100

# CLOCK TREE
# The register tree is built without the partitions (cts.tcl). They get a
# trunk of their own, and the earlier of the two trees gets delay at its root
# until the partitions' registers, at the insertion that their views give, are
# in step with the top's registers that face them (post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(CLUSTER_FLOW)/cts.tcl
export POST_CTS_TCL       = $(CLUSTER_FLOW)/post_cts.tcl
export CTS_BUF_LIST       = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_TRUNK_BUF_LIST = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_DELAY_BUFFER   = BUFx2_ASAP7_75t_L

# GLOBAL ROUTE
export GLOBAL_ROUTE_ARGS        = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export ROUTING_LAYER_ADJUSTMENT = 0.25
export SKIP_INCREMENTAL_REPAIR  = 1
export SKIP_REPORT_METRICS      = 1
export POST_GLOBAL_ROUTE_TCL    = $(COMMON_FLOW)/post_grt.tcl

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL    = $(COMMON_FLOW)/post_route.tcl

# ROUTED ECO
# Sign-off read 20 pins over the slew limit on long port nets and one chain
# input short of hold, on the routed layout, after the flow's repairs had passed
# them on its estimates. The routed database is therefore repaired once more on
# its own extraction: slew and capacitance, then hold, then setup. The cluster
# keeps its two flavours, so no cell changes its threshold here.
export ROUTED_ECO     = 1
export ECO_LEFS       =
export VT_SWAP_TO     = SL
export VT_SWAP_SHARE  = 0
export VT_SWAP_ROUNDS = 0
export VT_SWAP_PATHS  = 0
# The ECO's hold margin is 5 ps, not the flow's 20: at 20 it added 29,700 hold
# buffers, at 5 it added 3,140 and left hold at +12.5 ps.
export ECO_HOLD_MARGIN = 5

# EQUIVALENCE
# Both clocks are listed, so the proof runs without the control rule.
EQ_CLOCKS = clk_core clk_ctl

# FINISH
# The partitions' layout comes from their own final GDS; their fakerams have none.
export ADDITIONAL_GDS       = $(PROJECT_DIR)/build/balsam_part/final/balsam_part.gds
export GDS_ALLOW_EMPTY      = fakeram_.*
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/final_report.tcl
