FLOW_HOME ?= /opt/orfs/flow

TILE_BUILD = $(CURDIR)/build/hash_tile
TILE_RESULTS = $(TILE_BUILD)/results/asap7/hash_tile/base
TILE_VIEWS = $(TILE_BUILD)/views
TILE_VIEW_SOURCE ?= 6_final
TILE_THREADS ?= 4

# the platform sets DONT_USE_CELLS with '=', so only make's command line can add to it.
# DFFHQx4 is barred because it has no scan twin.
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/hash_tile/config.mk \
	WORK_HOME=$(TILE_BUILD) \
	NUM_CORES=$(TILE_THREADS) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-early tile-cts tile-grt tile-route tile-final \
	tile-views tile-image tile-clean

# stage inputs
# The stock flow sees neither its hooks nor its settings change. A stage whose own hooks change is
# removed, and the flow's timestamps then rebuild it and every later stage. Settings and constraints
# serve every stage, so an edit there starts the build afresh.
TILE_PLACE_INPUTS = flow/hash_tile/config.mk constraints/hash_tile_func.sdc \
	flow/hash_tile/post_floorplan.tcl flow/hash_tile/post_resize.tcl \
	$(addprefix flow/scripts/,tile_outline.tcl tile_regions.tcl tile_pdn.tcl tile_pins.tcl \
		tile_region_release.tcl scan_swap.tcl scan_stitch.tcl supply_connect.tcl)
TILE_CTS_INPUTS = flow/hash_tile/pre_cts.tcl flow/hash_tile/post_cts.tcl
TILE_ROUTE_INPUTS = flow/hash_tile/pre_global_route.tcl flow/hash_tile/post_global_route.tcl \
	flow/hash_tile/pre_detail_route.tcl
TILE_FINAL_INPUTS = flow/hash_tile/post_final_report.tcl

$(TILE_BUILD)/place.stamp: $(TILE_PLACE_INPUTS)
	rm -rf $(TILE_BUILD)/results $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/objects
	mkdir -p $(TILE_BUILD)
	touch $@

$(TILE_BUILD)/cts.stamp: $(TILE_BUILD)/place.stamp $(TILE_CTS_INPUTS)
	rm -f $(TILE_RESULTS)/4_*
	touch $@

$(TILE_BUILD)/route.stamp: $(TILE_BUILD)/cts.stamp $(TILE_ROUTE_INPUTS)
	rm -f $(TILE_RESULTS)/5_* $(TILE_RESULTS)/route.guide
	touch $@

$(TILE_BUILD)/final.stamp: $(TILE_BUILD)/route.stamp $(TILE_FINAL_INPUTS)
	rm -f $(TILE_RESULTS)/6_*
	touch $@

# synthesis to placement
tile-synth: $(TILE_BUILD)/place.stamp
	$(TILE_ORFS) synth

tile-floorplan: $(TILE_BUILD)/place.stamp
	$(TILE_ORFS) floorplan

tile-place: $(TILE_BUILD)/place.stamp
	$(TILE_ORFS) place

tile-check: tile-place
	CHECK_ODB=$(TILE_RESULTS)/3_place.odb CHECK_SETTINGS=flow/hash_tile/config.mk \
		openroad -no_splash -threads $(TILE_THREADS) -exit scripts/check_floorplan.tcl

tile-early: tile-place
	signoff run signoff/hash_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(TILE_BUILD)/signoff-early

# clock tree to GDS
tile-cts: $(TILE_BUILD)/cts.stamp
	$(TILE_ORFS) cts

tile-grt: $(TILE_BUILD)/route.stamp
	$(TILE_ORFS) grt

tile-route: $(TILE_BUILD)/route.stamp
	$(TILE_ORFS) route

tile-final: $(TILE_BUILD)/final.stamp
	$(TILE_ORFS) finish

# hand-off views
# Each corner is written in a session of its own, because with several corners loaded every view
# takes the slow corner's clock-to-output. Each input slew gets its own session too, and the merge
# turns every input's setup and hold into a table over those slews, with the shift that the tile's
# own derates give (flow/scripts/tile_views.tcl). A merged view takes everything
# else from the view with the SDC's driving cell, and the merge stops if a slew view differs there.
# The three corners run side by side, one session at a time each (about 1.5 GB).
TILE_VIEW_SLEWS ?= 10 40 80 160 320
TILE_SLEW_VIEWS = $(TILE_BUILD)/slew_views

define tile_views_write
	rm -rf $(TILE_SLEW_VIEWS)
	mkdir -p $(TILE_SLEW_VIEWS) $(2)
	for corner in slow fast typical; do \
		( $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_SOURCE=$(1) VIEW_DIR=$(TILE_SLEW_VIEWS) TILE_VIEW=1 || exit 1; \
		for slew in $(3); do \
			$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_views.tcl RUN_LOG_NAME_STEM=views_$${corner}_$${slew}ps \
				VIEW_CORNER=$$corner VIEW_SOURCE=$(1) VIEW_DIR=$(TILE_SLEW_VIEWS) TILE_VIEW=1 VIEW_INPUT_SLEW=$$slew || exit 1; \
		done; \
		$(PYTHON) flow/scripts/view_merge.py --base $(TILE_SLEW_VIEWS)/hash_tile_$$corner.lib \
			$(foreach slew,$(3),--view $(slew) $(TILE_SLEW_VIEWS)/hash_tile_$${corner}_$(slew)ps.lib) \
			--output $(2)/hash_tile_$$corner.lib ) > $(TILE_SLEW_VIEWS)/$$corner.log 2>&1 & \
	done; \
	status=0; for corner in slow fast typical; do wait -n || status=1; done; \
	cat $(TILE_SLEW_VIEWS)/*.log; exit $$status
	cp $(TILE_SLEW_VIEWS)/hash_tile.lef $(2)/
endef

# A view replaces the old one only if its content differs, since the top's synthesis reads the
# views and a new date alone would rebuild the whole top.
tile-views: tile-final
	rm -rf $(TILE_VIEWS).new
	mkdir -p $(TILE_VIEWS)
	$(call tile_views_write,$(TILE_VIEW_SOURCE),$(TILE_VIEWS).new,$(TILE_VIEW_SLEWS))
	for view in $(TILE_VIEWS).new/*; do \
		cmp -s $$view $(TILE_VIEWS)/$$(basename $$view) || cp $$view $(TILE_VIEWS)/ || exit 1; \
	done
	rm -rf $(TILE_VIEWS).new

tile-image: tile-final
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TILE_RESULTS)/6_final.odb IMAGE_PNG=$(TILE_BUILD)/hash_tile.png \
		openroad -no_splash -exit -threads $(TILE_THREADS) flow/scripts/tile_image.tcl

tile-clean:
	rm -rf $(TILE_BUILD)
