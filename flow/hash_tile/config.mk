export DESIGN_NAME = hash_tile
export PLATFORM = asap7

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_HOOKS = $(TILE_ROOT)/flow/hash_tile
export FLOW_SCRIPTS = $(TILE_ROOT)/flow/scripts
export WORK_HOME ?= $(TILE_ROOT)/build/hash_tile

# synthesis
export VERILOG_FILES = $(addprefix $(TILE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_ROOT)/designs/hash_tile.json))
export SDC_FILE = $(TILE_ROOT)/constraints/hash_tile_func.sdc
export SCAN_EN_FREE = 1
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
# abc maps to LVT and RVT only and leaves SLVT to the repair, because with all three it
# chose SLVT for 38% of the cells, against the specification's 25%
export ASAP7_USE_VT = LVT RVT

# corners for the flow's repair, with SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))
# typical only for the hand-off view, which signoff reads for power
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(TC_NLDM_LIB_FILES_T))
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# floorplan
export TILE_UTILIZATION = 0.52
# utilization counts the placed cells, and the placement repair adds 3.5% to the synthesized area
export TILE_PLACEMENT_GROWTH = 1.035
export TILE_CORE_MARGIN = 1.08
export TOP_SPINE_HEIGHT = 100
export TOP_EDGE_MARGIN = 2
export TOP_CHANNEL = 10
export TILE_REGIONS = mul_reduce:u_mul tile_regfile:u_regfile mds_row:u_mds,u_add
export TILE_REGFILE_SPREAD = 1.15
export TILE_BAND_SPREAD = 1.4
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/tile_outline.tcl
export POST_FLOORPLAN_TCL = $(TILE_HOOKS)/post_floorplan.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/tile_pdn.tcl

# scan
export SCAN_CHAINS = 9
export SCAN_MAX_FLOPS = 400
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M3
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/tile_pins.tcl

# placement
export PLACE_DENSITY = 0.68
# buffers that timing-driven placement kept would join no fence, so buffering waits for the resizer.
export GPL_KEEP_OVERFLOW = 0
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(TILE_HOOKS)/post_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/tile_region_release.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(TILE_HOOKS)/pre_cts.tcl
# the port budgets count from the built tree, so the repair runs in the hook after the SDC is read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_HOOKS)/post_cts.tcl
export TILE_SDC = $(SDC_FILE)
# hold inside the tile reads up to 6 ps worse in flat timing of the top than here
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(TILE_HOOKS)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TILE_HOOKS)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TILE_HOOKS)/pre_detail_route.tcl
# the platform lists fill for the first two flavors only, and the repair leaves SLVT cells beside gaps
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))

# final report
export POST_FINAL_REPORT_TCL = $(TILE_HOOKS)/post_final_report.tcl
