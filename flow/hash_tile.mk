FLOW_HOME ?= /opt/orfs/flow

TILE_BUILD = $(CURDIR)/build/hash_tile
TILE_RESULTS = $(TILE_BUILD)/results/asap7/hash_tile/base
TILE_VIEWS = $(TILE_BUILD)/views
TILE_VIEW_SOURCE ?= 6_final
TILE_CONFIG = $(CURDIR)/flow/hash_tile/config.mk

# The tile's flow runs alone in make signoff, so it takes fourteen of the fifteen cores, as the top's
# router does. Placement and the detailed router come out differently at another thread count, so a
# change of TILE_THREADS changes the tile's placement and routes, and its stamps redo the flow from
# the floorplan on.
TILE_THREADS = 14

# the platform sets DONT_USE_CELLS with '=', so only make's command line can add to it.
# DFFHQx4 is barred because it has no scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# stage stamps
# A stage's stamp holds the sha256 of every file the stage reads, of each of its settings and of the
# stamp before it. A stage whose stamp changes removes its results and those of every later stage,
# and the flow then builds them again. The flow takes the checkout's files as old (make -o), so a
# file's date alone redoes nothing. STAMP_ADOPT=1 keeps the results of a stage that has no stamp yet
# and records its present inputs, for a build folder made before the stamps.
STAMP_CHECK = $(PYTHON) $(CURDIR)/flow/scripts/stage_stamp.py --root $(CURDIR) \
	$(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run) $(if $(filter 1,$(STAMP_ADOPT)),--adopt)
stamp_quote = $(foreach word,$(1),'$(word)')

# A stage reads the hooks that the config names in the settings below, and every script those
# source through a folder setting such as TOP_SCRIPTS, which the stamp finds in their text. Each
# hook setting goes with the first stage that sources it, and each other setting with the first
# stage whose hooks name it, or with synthesis if the flow or the SDC names it.
ORFS_HOOKS_SYNTH = SYNTH_CANONICALIZE_TCL PRE_SYNTH_TCL POST_SYNTH_TCL
ORFS_HOOKS_FLOORPLAN = FOOTPRINT_TCL FASTROUTE_TCL MACRO_PLACEMENT_TCL TAPCELL_TCL PDN_TCL \
	$(foreach step,FLOORPLAN MACRO_PLACE TAPCELL PDN,PRE_$(step)_TCL POST_$(step)_TCL)
ORFS_HOOKS_PLACE = $(foreach step,GLOBAL_PLACE_SKIP_IO IO_PLACEMENT GLOBAL_PLACE RESIZE DETAIL_PLACE \
	REPAIR_TIMING_POST_PLACE,PRE_$(step)_TCL POST_$(step)_TCL)
ORFS_HOOKS_CTS = PRE_CTS_TCL POST_CTS_TCL
ORFS_HOOKS_GRT = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL
ORFS_HOOKS_ROUTE = PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL
ORFS_HOOKS_FILL = PRE_FILLCELL_TCL POST_FILLCELL_TCL
ORFS_HOOKS_FINAL = $(foreach step,DENSITY_FILL FINAL_REPORT,PRE_$(step)_TCL POST_$(step)_TCL)
space := $(subst ,, )
comma := ,
stage_hooks = $(foreach stage,$(1),$(stage)=$(subst $(space),$(comma),$(strip $(ORFS_HOOKS_$(stage)))))

# a setting as the flow reads it from an ORFS config
config_value = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(1) \
	--eval 'config-value: ; @echo $$($(2))' config-value || echo unreadable-$(2))

# the sign-off's SDC procedures, which every SDC sources
SIGNOFF_SDC_PROCS = /opt/signoff/sdc.tcl

.PHONY: stage-force
stage-force:

# The flow's check for KLayout is a phony target, so every finish would merge the GDS again with a
# new date in its headers. Taken as old, it lets the merge wait for a new layout.
ORFS_OLD = check-klayout

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(TILE_BUILD) \
	NUM_CORES=$(TILE_THREADS) \
	DONT_USE_CELLS='$(TILE_DONT_USE)' \
	$(addprefix -o ,$(ORFS_OLD) \
		$(abspath $(TILE_SYNTH_INPUTS) $(wildcard flow/hash_tile/*.tcl flow/scripts/*.tcl)))

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-early tile-cts tile-grt tile-route tile-final \
	tile-views tile-view-session tile-image tile-clean

# stage inputs
# The sources are read from the config once.
TILE_RTL = $(eval TILE_RTL := $(call config_value,$(TILE_CONFIG),VERILOG_FILES))$(TILE_RTL)
TILE_SYNTH_INPUTS = constraints/hash_tile_func.sdc $(SIGNOFF_SDC_PROCS) $(TILE_RTL)

# stage results, each with those of the later stages
TILE_FINAL_RESULTS = $(TILE_RESULTS)/6_*
TILE_ROUTE_RESULTS = $(addprefix $(TILE_RESULTS)/,5_2_* 5_3_* 5_route.*) $(TILE_FINAL_RESULTS)
TILE_GRT_RESULTS = $(addprefix $(TILE_RESULTS)/,5_1_* route.guide updated_clks.sdc) $(TILE_ROUTE_RESULTS)
TILE_CTS_RESULTS = $(TILE_RESULTS)/4_* $(TILE_GRT_RESULTS)
TILE_PLACE_RESULTS = $(TILE_RESULTS)/3_* $(TILE_CTS_RESULTS)
TILE_FLOORPLAN_RESULTS = $(TILE_RESULTS)/2_* $(TILE_PLACE_RESULTS)
TILE_SYNTH_RESULTS = $(addprefix $(TILE_BUILD)/,results logs reports objects)

# the tile's route stage holds the detailed route and the fill step
ORFS_HOOKS_ROUTE_FILL = $(ORFS_HOOKS_ROUTE) $(ORFS_HOOKS_FILL)
TILE_STAMP = +@$(STAMP_CHECK) $@ --config $(TILE_CONFIG) --every-stage constraints/hash_tile_func.sdc \
	--stages $(call stage_hooks,SYNTH FLOORPLAN PLACE CTS GRT ROUTE_FILL FINAL)

$(TILE_BUILD)/synth.stamp: stage-force
	$(TILE_STAMP) --stage SYNTH --file $(TILE_SYNTH_INPUTS) --value 'DONT_USE_CELLS=$(TILE_DONT_USE)' \
		--remove $(call stamp_quote,$(TILE_SYNTH_RESULTS))

$(TILE_BUILD)/floorplan.stamp: $(TILE_BUILD)/synth.stamp stage-force
	$(TILE_STAMP) --stage FLOORPLAN --after $< --value threads=$(TILE_THREADS) \
		--remove $(call stamp_quote,$(TILE_FLOORPLAN_RESULTS))

$(TILE_BUILD)/place.stamp: $(TILE_BUILD)/floorplan.stamp stage-force
	$(TILE_STAMP) --stage PLACE --after $< --remove $(call stamp_quote,$(TILE_PLACE_RESULTS))

$(TILE_BUILD)/cts.stamp: $(TILE_BUILD)/place.stamp stage-force
	$(TILE_STAMP) --stage CTS --after $< --remove $(call stamp_quote,$(TILE_CTS_RESULTS))

$(TILE_BUILD)/grt.stamp: $(TILE_BUILD)/cts.stamp stage-force
	$(TILE_STAMP) --stage GRT --after $< --remove $(call stamp_quote,$(TILE_GRT_RESULTS))

$(TILE_BUILD)/route.stamp: $(TILE_BUILD)/grt.stamp stage-force
	$(TILE_STAMP) --stage ROUTE_FILL --after $< --remove $(call stamp_quote,$(TILE_ROUTE_RESULTS))

$(TILE_BUILD)/final.stamp: $(TILE_BUILD)/route.stamp stage-force
	$(TILE_STAMP) --stage FINAL --after $< --remove $(call stamp_quote,$(TILE_FINAL_RESULTS))

# synthesis to placement
tile-synth: $(TILE_BUILD)/synth.stamp
	$(TILE_ORFS) synth

tile-floorplan: $(TILE_BUILD)/floorplan.stamp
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

tile-grt: $(TILE_BUILD)/grt.stamp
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
# The sessions, a base session and one for each input slew at each corner, run side by side, at most
# TILE_VIEW_JOBS at a time (about 1.5 GB each); each corner's views are merged once all have ended.
# One after another at each corner, the three corners side by side, they took 9 min of the release run.
TILE_VIEW_SLEWS ?= 10 40 80 160 320
# write_timing_model lumps each output's net into the pin's capacitance, so the base session of the
# routed tile's views also times every output, without the derates, at this second load (fF), and the
# merge fits each clock-to-output arc to both arrivals. The top's derates apply to the arcs. The placed
# tile has no clock tree, and its views keep the arcs as written.
TILE_VIEW_LOAD = 40
TILE_SLEW_VIEWS = $(TILE_BUILD)/slew_views

TILE_VIEW_JOBS = 15

# one session of the views: VIEW_JOB is corner:slew in ps, or corner:base for the session with the
# SDC's driving cell, which also writes the abstract and, given VIEW_LOAD, the output arcs' second load
VIEW_JOB_CORNER = $(word 1,$(subst :, ,$(VIEW_JOB)))
VIEW_JOB_SLEW = $(word 2,$(subst :, ,$(VIEW_JOB)))
tile-view-session:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_views.tcl \
		RUN_LOG_NAME_STEM=views_$(VIEW_JOB_CORNER)$(if $(filter base,$(VIEW_JOB_SLEW)),,_$(VIEW_JOB_SLEW)ps) \
		VIEW_CORNER=$(VIEW_JOB_CORNER) VIEW_SOURCE=$(VIEW_SOURCE) VIEW_DIR=$(TILE_SLEW_VIEWS) TILE_VIEW=1 \
		$(if $(filter base,$(VIEW_JOB_SLEW)),$(if $(VIEW_LOAD),VIEW_OUTPUT_LOAD=$(VIEW_LOAD)),VIEW_INPUT_SLEW=$(VIEW_JOB_SLEW)) \
		> $(TILE_SLEW_VIEWS)/$(subst :,_,$(VIEW_JOB)).log 2>&1

define tile_views_write
	rm -rf $(TILE_SLEW_VIEWS)
	mkdir -p $(TILE_SLEW_VIEWS) $(2)
	for corner in slow fast typical; do for slew in base $(3); do echo $$corner:$$slew; done; done | \
		xargs -P $(TILE_VIEW_JOBS) -I{} $(MAKE) --no-print-directory tile-view-session VIEW_JOB={} \
			VIEW_SOURCE=$(1) VIEW_LOAD=$(4) || { cat $(TILE_SLEW_VIEWS)/*.log; exit 1; }
	for corner in slow fast typical; do \
		$(PYTHON) flow/scripts/view_merge.py $(if $(4),--output-arcs) --base $(TILE_SLEW_VIEWS)/hash_tile_$$corner.lib \
			$(foreach slew,$(3),--view $(slew) $(TILE_SLEW_VIEWS)/hash_tile_$${corner}_$(slew)ps.lib) \
			--output $(2)/hash_tile_$$corner.lib || exit 1; \
	done
	cp $(TILE_SLEW_VIEWS)/hash_tile.lef $(2)/
endef

# A view replaces the old one only if its content differs, since the top's synthesis reads the
# views and a new date alone would rebuild the whole top.
tile-views: tile-final
	rm -rf $(TILE_VIEWS).new
	mkdir -p $(TILE_VIEWS)
	$(call tile_views_write,$(TILE_VIEW_SOURCE),$(TILE_VIEWS).new,$(TILE_VIEW_SLEWS),$(TILE_VIEW_LOAD))
	for view in $(TILE_VIEWS).new/*; do \
		cmp -s $$view $(TILE_VIEWS)/$$(basename $$view) || cp $$view $(TILE_VIEWS)/ || exit 1; \
	done
	rm -rf $(TILE_VIEWS).new

tile-image: tile-final
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TILE_RESULTS)/6_final.odb IMAGE_PNG=$(TILE_BUILD)/hash_tile.png \
		openroad -no_splash -exit -threads $(TILE_THREADS) flow/scripts/tile_image.tcl

tile-clean:
	rm -rf $(TILE_BUILD)
