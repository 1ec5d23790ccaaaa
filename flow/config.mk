export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

# design
export DESIGN_NAME = mulloway_acq
export DESIGN_NICKNAME = mulloway_acq
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/mulloway_acq.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# memories, from the PDK
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast

# floorplan
# die and core come from the plan that the floorplan script derives from the unit areas
include $(WORK_HOME)/floorplan/plan.mk
export FLOORPLAN_PLAN = $(WORK_HOME)/floorplan/plan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# the memories stand in rows along the core edges, at least 180 um apart, so no channel
# between two halos forms where 20 um halos were seen to fail global routing
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/grid.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/adopt_cells.tcl
export PLACE_DENSITY_LB_ADDON = 0.1
# the placement report of the Makefile times each stage instead
export SKIP_REPORT_METRICS = 1

# clock tree
# the timing repair after the tree runs in the hook, once the port budgets have been read
# again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# the fanout limit of 8 binds the tree as well as the clusters
export CTS_CLUSTER_SIZE = 8

# repair
# hold into the memories at the slow corner needs more than the default margin
export HOLD_SLACK_MARGIN = 0.1

# global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# detailed route
# decap goes into the free sites before the router, which then keeps Metal1 clean around it
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export DECAP_RESERVE_SITES = 9
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# the rest of the free sites
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
