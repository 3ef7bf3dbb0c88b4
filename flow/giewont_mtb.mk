TOP_CONFIG = $(CURDIR)/flow/giewont_mtb/config.mk
TOP_WORK = $(CURDIR)/$(BUILD)/giewont_mtb
TOP_RESULTS = $(TOP_WORK)/results/asap7/giewont_mtb/base

# The platform sets DONT_USE_CELLS itself, so the flow's list goes on the command line. DFFHQx4
# is barred because it has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" $(addprefix -o ,$(ORFS_OLD) \
	$(abspath $(TOP_SYNTH_INPUTS) $(TOP_FINAL_INPUTS) $(wildcard flow/giewont_mtb/*.tcl flow/scripts/*.tcl)))

# Detailed routing is most of the run. Its result depends on the thread count, which is pinned, as
# placement's depends on CORES. A change of either changes the top's layout, and the stamps redo
# the flow from the floorplan or the global route on. The router runs alone: on a quiet machine at
# twelve threads its first pass kept 11.05 cores busy (6 h 27 min of processor time in 35 min),
# against 9.1 beside other runs; at fourteen it kept 12.7 busy (7 h 37 min in 36 min). Nothing else
# runs while it does (the tile's sign-off, an hour long, ends before the top's global route does), so
# it takes all fifteen.
TOP_ROUTE_CORES = 15

.PHONY: top-synth top-floorplan top-bumps top-place top-cts top-route top-final top-image top-early

# stage inputs
# The top's synthesis reads the tile's views, and its final stage merges the tile's GDS.
TOP_RTL = $(eval TOP_RTL := $(call config_value,$(TOP_CONFIG),VERILOG_FILES))$(TOP_RTL)
TOP_SYNTH_INPUTS = constraints/giewont_mtb_func.sdc $(SIGNOFF_SDC_PROCS) \
	$(TOP_RTL) $(addprefix $(TILE_VIEWS)/,hash_tile.lef hash_tile_slow.lib hash_tile_fast.lib)
TOP_FINAL_INPUTS = $(TILE_RESULTS)/6_final.gds

# stage results, each with those of the later stages
TOP_FINAL_RESULTS = $(TOP_RESULTS)/6_*
TOP_FILL_RESULTS = $(addprefix $(TOP_RESULTS)/,5_3_* 5_route.*) $(TOP_FINAL_RESULTS)
TOP_ROUTE_RESULTS = $(TOP_RESULTS)/5_2_* $(TOP_FILL_RESULTS)
TOP_GRT_RESULTS = $(addprefix $(TOP_RESULTS)/,5_1_* route.guide updated_clks.sdc) $(TOP_ROUTE_RESULTS)
TOP_CTS_RESULTS = $(TOP_RESULTS)/4_* $(TOP_GRT_RESULTS)
TOP_PLACE_RESULTS = $(TOP_RESULTS)/3_* $(TOP_CTS_RESULTS)
TOP_FLOORPLAN_RESULTS = $(TOP_RESULTS)/2_* $(TOP_PLACE_RESULTS)
TOP_SYNTH_RESULTS = $(addprefix $(TOP_WORK)/,results logs reports objects)

TOP_STAMP = +@$(STAMP_CHECK) $@ --config $(TOP_CONFIG) --every-stage constraints/giewont_mtb_func.sdc \
	--stages $(call stage_hooks,SYNTH FLOORPLAN PLACE CTS GRT ROUTE FILL FINAL)

$(TOP_WORK)/synth.stamp: stage-force
	$(TOP_STAMP) --stage SYNTH --file $(TOP_SYNTH_INPUTS) --value 'DONT_USE_CELLS=$(TOP_DONT_USE)' \
		--remove $(call stamp_quote,$(TOP_SYNTH_RESULTS))

$(TOP_WORK)/floorplan.stamp: $(TOP_WORK)/synth.stamp stage-force
	$(TOP_STAMP) --stage FLOORPLAN --after $< --value threads=$(CORES) \
		--remove $(call stamp_quote,$(TOP_FLOORPLAN_RESULTS))

$(TOP_WORK)/place.stamp: $(TOP_WORK)/floorplan.stamp stage-force
	$(TOP_STAMP) --stage PLACE --after $< --remove $(call stamp_quote,$(TOP_PLACE_RESULTS))

$(TOP_WORK)/cts.stamp: $(TOP_WORK)/place.stamp stage-force
	$(TOP_STAMP) --stage CTS --after $< --remove $(call stamp_quote,$(TOP_CTS_RESULTS))

$(TOP_WORK)/grt.stamp: $(TOP_WORK)/cts.stamp stage-force
	$(TOP_STAMP) --stage GRT --after $< --value route_threads=$(TOP_ROUTE_CORES) \
		--remove $(call stamp_quote,$(TOP_GRT_RESULTS))

$(TOP_WORK)/route.stamp: $(TOP_WORK)/grt.stamp stage-force
	$(TOP_STAMP) --stage ROUTE --after $< --remove $(call stamp_quote,$(TOP_ROUTE_RESULTS))

$(TOP_WORK)/fill.stamp: $(TOP_WORK)/route.stamp stage-force
	$(TOP_STAMP) --stage FILL --after $< --remove $(call stamp_quote,$(TOP_FILL_RESULTS))

$(TOP_WORK)/final.stamp: $(TOP_WORK)/fill.stamp stage-force
	$(TOP_STAMP) --stage FINAL --after $< --file $(TOP_FINAL_INPUTS) \
		--remove $(call stamp_quote,$(TOP_FINAL_RESULTS))

top-synth: $(TOP_WORK)/synth.stamp
	$(TOP_FLOW) synth

top-floorplan: top-synth $(TOP_WORK)/floorplan.stamp
	$(TOP_FLOW) floorplan

# the bump feed points follow the die, so they are written again with every floorplan
top-bumps: top-floorplan
	cp $(TOP_WORK)/reports/asap7/giewont_mtb/base/power_sources.toml signoff/giewont_mtb.bumps.toml

top-place: top-floorplan $(TOP_WORK)/place.stamp
	$(TOP_FLOW) place

top-cts: top-place $(TOP_WORK)/cts.stamp
	$(TOP_FLOW) cts

# global route, detailed route and the fill step with its ECOs run at TOP_ROUTE_CORES
top-route: top-cts $(TOP_WORK)/fill.stamp
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) route

# the final stage merges the routed tile's GDS into the top's
top-final: top-route $(TOP_WORK)/final.stamp
	$(TOP_FLOW) finish

top-image: top-final
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_RESULTS)/6_final.odb IMAGE_PNG=$(TOP_WORK)/giewont_mtb.png \
		openroad -no_splash -exit -threads $(CORES) flow/scripts/top_image.tcl

top-early: top-place
	$(SIGNOFF) run signoff/giewont_mtb.toml --early $(TOP_RESULTS)/3_place.odb
