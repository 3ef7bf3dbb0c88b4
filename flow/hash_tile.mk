FLOW_HOME ?= /opt/orfs/flow

TILE_BUILD = $(CURDIR)/build/hash_tile
TILE_RESULTS = $(TILE_BUILD)/results/asap7/hash_tile/base
TILE_VIEWS = $(TILE_BUILD)/views
TILE_VIEW_SOURCE ?= 3_place
TILE_THREADS ?= 4

# the platform sets DONT_USE_CELLS with '=', so only make's command line can add to it.
# DFFHQx4 is barred because it has no scan twin.
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/hash_tile/config.mk \
	WORK_HOME=$(TILE_BUILD) \
	NUM_CORES=$(TILE_THREADS) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-early tile-views tile-clean

# the stock flow does not see its hooks, constraints or settings change, so any edit starts the build afresh.
TILE_INPUTS = $(wildcard flow/hash_tile/*.mk flow/hash_tile/*.tcl flow/scripts/tile_*.tcl flow/scripts/scan_*.tcl flow/scripts/supply_connect.tcl) \
	constraints/hash_tile_func.sdc

$(TILE_BUILD)/inputs.stamp: $(TILE_INPUTS)
	rm -rf $(TILE_BUILD)/results $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/objects
	mkdir -p $(TILE_BUILD)
	touch $@

tile-synth: $(TILE_BUILD)/inputs.stamp
	$(TILE_ORFS) synth

tile-floorplan: $(TILE_BUILD)/inputs.stamp
	$(TILE_ORFS) floorplan

tile-place: $(TILE_BUILD)/inputs.stamp
	$(TILE_ORFS) place

tile-check: tile-place
	CHECK_ODB=$(TILE_RESULTS)/3_place.odb CHECK_SETTINGS=flow/hash_tile/config.mk \
		openroad -no_splash -threads $(TILE_THREADS) -exit scripts/check_floorplan.tcl

tile-early: tile-place
	signoff run signoff/hash_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(TILE_BUILD)/signoff-early

tile-views: tile-place
	mkdir -p $(TILE_VIEWS)
	for corner in slow fast; do \
		$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_DIR=$(TILE_VIEWS) TILE_VIEW=1 || exit 1; \
	done

tile-clean:
	rm -rf $(TILE_BUILD)
