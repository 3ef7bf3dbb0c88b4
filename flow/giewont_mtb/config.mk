export DESIGN_NAME = giewont_mtb
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_HOOKS = $(TOP_ROOT)/flow/giewont_mtb
export TOP_SCRIPTS = $(TOP_ROOT)/flow/scripts
export WORK_HOME ?= $(TOP_ROOT)/build/giewont_mtb

# macro views
export TILE_VIEWS ?= $(TOP_ROOT)/build/hash_tile/views
SRAMS = fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(TILE_VIEWS)/hash_tile.lef $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/hash_tile_slow.lib $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# synthesis
# The tile is read from its Liberty view as a black box, so its own sources stay out.
SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/design.json)
TILE_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/designs/hash_tile.json)
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/,$(filter-out $(filter-out rtl/giewont_pkg.sv rtl/clock_gate.sv,$(TILE_SOURCES)),$(SOURCES)))
export SDC_FILE = $(TOP_ROOT)/constraints/giewont_mtb_func.sdc
export TOP_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 888
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = $(TOP_HOOKS)/synth_keep.tcl
export ADDER_MAP_FILE =
export ASAP7_USE_VT = RVT LVT
export CORNER = WC

# corners for the flow's repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/hash_tile_slow.lib $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/hash_tile_fast.lib $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
# typical only for the hand-off views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/hash_tile_typical.lib $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# floorplan
export TOP_CHANNEL = 10
export TOP_EDGE_MARGIN = 2
export TOP_CORE_MARGIN = 1.08
export TOP_SRAM_CLEARANCE = 6
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_HOOKS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 2
# The core grid's M5 straps stop short of a macro's halo and miss the rail of a row that ends 2 um
# from a tile, which then fed its row from the channels, 120 um away (19.9% drop). At 2.3 um the last
# row's rails both reach the straps.
export MACRO_ROWS_HALO_Y = 2.3
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export TOP_BUMP_PITCH = 50
export TOP_BUMP_PAD = 16
export POST_PDN_TCL = $(TOP_HOOKS)/post_pdn.tcl
export TOP_RAIL_REACH = 6

# scan
export SCAN_SKIP_INSTANCES = u_reset_sync*
export SCAN_CHAINS = 20
export SCAN_MAX_FLOPS = 400

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/post_global_place.tcl
# Global placement draws a few output registers over a north tile toward their pins, and the repairs put
# buffers on stream wires over it, further from a free row than the legalizer looks by default.
export TOP_LEGAL_DISPLACEMENT = 60
export DETAIL_PLACEMENT_ARGS = -max_displacement $(TOP_LEGAL_DISPLACEMENT)

# clock tree
# The tree uses the tile's own clock buffer, so that the top's branches and the tiles' trees track each other across corners.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export TOP_CLOCK_ROOT = BUFx12_ASAP7_75t_L
export TOP_GATE_SINKS = 32
export TOP_GATE_SPAN = 50
export TOP_CLOCK_LEAD_GATES = u_digest_collector.u_out_gate.*
# The output registers' gates lead the other branches, which gives the stream outputs setup time. At
# 20 ps they sat 33 to 38 ps ahead of the mean at SS on the tree's estimate, close to the port band.
export TOP_CLOCK_LEAD = 10
# The clock buffers that drive port registers become this RVT twin of the tree's buffer before the
# branches are aligned, so that the threshold-voltage ECO on the routed top can move a port register
# either way (flow/scripts/top_clock_trim.tcl).
export TOP_CLOCK_TRIM = BUFx12_ASAP7_75t_R
# Port registers outside TOP_PORT_CLOCK_BAND ps of the mean at either corner move to a leaf within
# TOP_PORT_CLOCK_RADIUS um under the same gates (flow/scripts/top_port_clock.tcl), after the tree.
# A late one that no leaf serves leaves a buffer of its own, or else moves its clock gate up a buffer.
# Sign-off's band is 44.4 ps, and the rest is left to the repairs, the routes and extraction.
export TOP_PORT_CLOCK_BAND = 30
export TOP_PORT_CLOCK_RADIUS = 25
export TOP_PORT_CLOCK_BUFFER = BUFx2_ASAP7_75t_L
# A leaf takes moved registers only up to TOP_PORT_CLOCK_LEAF_SINKS sinks. The tree's leaves hold at
# most 16, and with no limit one pass on the global routes moved 88 port registers onto a single leaf,
# whose clock pins then read up to 92.5 ps of slew at TT on the routed top.
export TOP_PORT_CLOCK_LEAF_SINKS = 20
# The same step runs again on the global routes with the band TOP_PORT_CLOCK_GRT_BAND ps, moving clock
# pins only (flow/giewont_mtb/post_global_route.tcl).
export TOP_PORT_CLOCK_GRT_BAND = 25
# Register clock pins over TOP_GRT_CLOCK_SLEW ps at SS on the global routes get a clock buffer at the
# end of that stage (flow/scripts/top_grt_clock_slew.tcl).
export TOP_GRT_CLOCK_SLEW = 80
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_HOOKS)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_HOOKS)/post_cts.tcl
# The third pass's routed top read hold at FF 23 ps worse once extracted than at global route (-13.3
# against +10.0 ps) and setup at SS 7 ps worse (-5.8 against +1.3 ps), so the repairs aim that much
# further inside (runs/top_eco.rst).
export HOLD_SLACK_MARGIN = 30
export SETUP_SLACK_MARGIN = 10
# Repair targets 25% inside the slew limit, for long spine nets: at 20% two pins came out 0.03% and
# 1.4% over once extracted. Capacitance stays 20% inside.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/post_global_route.tcl
export TOP_GRT_OVERFLOW = 20
export PRE_DETAIL_ROUTE_TCL = $(TOP_HOOKS)/pre_detail_route.tcl
# ECO on the routed top (flow/scripts/top_eco.tcl): register clock pins over TOP_ECO_CLOCK_SLEW ps
# at the fast corner get a clock buffer, and hold is repaired to TOP_ECO_HOLD_MARGIN ps, against
# the extracted routes. It is off by default: on its first build its detailed route reported
# 543,082 violations at 30% of the first iteration and was stopped (runs/top_route3.rst). Run again
# with fill after the router, it reported 235,584 at 20%; and the router on the routed top reloaded
# with no edit at all stopped at 20% of its first pass on DRT-1231 (no access point on a scan-enable
# pin of an untouched flop), after 28 minutes at four threads (runs/top_eco.rst).
export TOP_ECO ?= 0
export TOP_ECO_CLOCK_SLEW = 50
export TOP_ECO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export TOP_ECO_HOLD_MARGIN = 5
# Threshold-voltage ECO on the routed top (flow/scripts/top_eco_vt.tcl): an RVT cell and its LVT twin
# share one layout, so the step swaps cells on setup paths within TOP_ECO_SETUP_MARGIN ps of a miss
# at the slow corner, and the drivers of pins over the slew limit, without touching a route, as long
# as hold through each swapped cell keeps TOP_ECO_HOLD_GUARD ps at the fast corner. It also swaps
# cells on hold paths under that slack toward RVT. On the fifth release run's top, sign-off gave
# +0.60 ps as the worst hold at FF and the flat check -2.8 ps, into u_digest0_low's data inputs.
export TOP_ECO_VT ?= 1
export TOP_ECO_SETUP_MARGIN = 5
export TOP_ECO_HOLD_GUARD = 5
# No swap may add a register clock pin over TOP_ECO_CLOCK_SLEW_SS ps at SS, which keeps it under
# sign-off's 60 ps at TT (flow/scripts/top_eco_vt_run.tcl).
export TOP_ECO_CLOCK_SLEW_SS = 67
# Sign-off allows port registers 44.4 ps (5% of the period) around the mean at SS. The ECO moves
# early ones, and late ones with an RVT trim cell above them, to within 40 ps, and the 4.4 ps left
# cover the difference between its extraction and sign-off's, 0.1 ps on the third pass.
export TOP_ECO_PORT_BAND = 40
# Routing ECO on the routed top (flow/scripts/top_eco_route.tcl), after the threshold-voltage ECO:
# drivers of pins still over the slew limit are resized, and port registers still outside the band
# move to a clock net within TOP_ECO_ROUTE_RADIUS um whose sinks arrive within the band less
# TOP_ECO_ROUTE_PORT_MARGIN ps; the nets they touch are routed again.
export TOP_ECO_ROUTE ?= 0
export TOP_ECO_ROUTE_RADIUS = 20
export TOP_ECO_ROUTE_PORT_MARGIN = 4
export TOP_ECO_ROUTE_RETRIES = 5
export PRE_FILLCELL_TCL = $(TOP_HOOKS)/pre_fillcell.tcl

# final report and layout
export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_HOOKS)/post_final_report.tcl
export TILE_GDS ?= $(TOP_ROOT)/build/hash_tile/results/asap7/hash_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
