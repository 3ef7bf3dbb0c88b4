# hand-off to chip integration
# The hand-off is written from a signed-off build, this checkout's own by default. HANDOFF_SOURCE is
# the checkout that the build was made from, and the manifest names its commit.
HANDOFF_TILE_WORK ?= $(TILE_BUILD)
HANDOFF_TOP_WORK ?= $(TOP_WORK)
HANDOFF_TILE_VIEWS ?= $(HANDOFF_TILE_WORK)/views
HANDOFF_SIGNOFF ?= $(CURDIR)/$(BUILD)/signoff
HANDOFF_CHECKS ?= $(CURDIR)/$(CHECK_OUT)
HANDOFF_SOURCE ?= $(CURDIR)
# two sessions at once, each of up to 2 GB on the top
HANDOFF_JOBS ?= 2

HANDOFF_OUT = $(CURDIR)/$(BUILD)/handoff
HANDOFF_WORK = $(CURDIR)/$(BUILD)/handoff_work
HANDOFF_TILE = $(HANDOFF_OUT)/hash_tile
HANDOFF_TOP = $(HANDOFF_OUT)/giewont_mtb
HANDOFF_TILE_RESULTS = $(HANDOFF_TILE_WORK)/results/asap7/hash_tile/base
HANDOFF_TOP_RESULTS = $(HANDOFF_TOP_WORK)/results/asap7/giewont_mtb/base
HANDOFF_COMMIT = $(shell git -C $(HANDOFF_SOURCE) rev-parse --short=12 HEAD)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS FF TT
HANDOFF_VIEW_SS = slow
HANDOFF_VIEW_FF = fast
HANDOFF_VIEW_TT = typical

# Sessions run in the flow's environment, for its library lists, with the build's results in place
# of their own and one thread each.
HANDOFF_FLOW_hash_tile = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/hash_tile/config.mk \
	WORK_HOME=$(HANDOFF_WORK)/hash_tile RESULTS_DIR=$(HANDOFF_TILE_RESULTS) NUM_CORES=1
HANDOFF_FLOW_giewont_mtb = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(HANDOFF_WORK)/giewont_mtb RESULTS_DIR=$(HANDOFF_TOP_RESULTS) TILE_VIEWS=$(HANDOFF_TILE_VIEWS) NUM_CORES=1

# one session, its log kept, and its tail shown when it fails
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: $(1) from $$(date +%H:%M:%S)"
	@( $(2) ) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }
endef

.PHONY: handoff handoff-files handoff-sessions handoff-readback handoff-record

# top views
# They are written as the tile's are (flow/hash_tile.mk), one session a corner and input slew, and
# the base session also times every output at a second load for the clock-to-output arcs.
HANDOFF_VIEWS = $(HANDOFF_WORK)/views
TOP_VIEW_CORNERS = slow fast typical
TOP_VIEW_SLEWS ?= $(TILE_VIEW_SLEWS)
TOP_VIEW_LOAD ?= 40
TOP_BASE_VIEWS = $(foreach corner,$(TOP_VIEW_CORNERS),$(HANDOFF_VIEWS)/giewont_mtb_$(corner).lib)
TOP_SLEW_VIEWS = $(foreach corner,$(TOP_VIEW_CORNERS),$(foreach slew,$(TOP_VIEW_SLEWS),$(HANDOFF_VIEWS)/giewont_mtb_$(corner)_$(slew)ps.lib))

$(TOP_BASE_VIEWS): $(HANDOFF_VIEWS)/giewont_mtb_%.lib:
	@mkdir -p $(HANDOFF_VIEWS)
	$(call handoff_session,views_$*,$(HANDOFF_FLOW_giewont_mtb) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_views.tcl \
		RUN_LOG_NAME_STEM=views_$* VIEW_CORNER=$* VIEW_SOURCE=6_final VIEW_DIR=$(HANDOFF_VIEWS) VIEW_OUTPUT_LOAD=$(TOP_VIEW_LOAD))

$(TOP_SLEW_VIEWS): $(HANDOFF_VIEWS)/giewont_mtb_%ps.lib:
	@mkdir -p $(HANDOFF_VIEWS)
	$(call handoff_session,views_$*ps,$(HANDOFF_FLOW_giewont_mtb) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_views.tcl \
		RUN_LOG_NAME_STEM=views_$*ps VIEW_CORNER=$(word 1,$(subst _, ,$*)) VIEW_SOURCE=6_final VIEW_DIR=$(HANDOFF_VIEWS) \
		VIEW_INPUT_SLEW=$(word 2,$(subst _, ,$*)))

$(HANDOFF_TOP)/giewont_mtb_%.lib: $(HANDOFF_VIEWS)/giewont_mtb_%.lib $(TOP_SLEW_VIEWS)
	$(PYTHON) flow/scripts/view_merge.py --output-arcs --base $< \
		$(foreach slew,$(TOP_VIEW_SLEWS),--view $(slew) $(HANDOFF_VIEWS)/giewont_mtb_$*_$(slew)ps.lib) --output $@

$(HANDOFF_TOP)/giewont_mtb.lef: $(HANDOFF_VIEWS)/giewont_mtb_slow.lib
	cp $(HANDOFF_VIEWS)/giewont_mtb.lef $@

# constraints by mode
HANDOFF_SDC = $(foreach level,hash_tile giewont_mtb,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(level)/$(level)_$(mode).sdc))

# the level and mode of a target LEVEL/LEVEL_MODE.sdc or sdc_LEVEL_MODE.txt
target_mode = $(lastword $(subst _, ,$*))
target_level = $(patsubst %_$(target_mode),%,$(notdir $*))

$(HANDOFF_SDC): $(HANDOFF_OUT)/%.sdc:
	$(call handoff_session,sdc_$(notdir $*),$(HANDOFF_FLOW_$(target_level)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl \
		RUN_LOG_NAME_STEM=sdc_$(target_mode) HANDOFF_ODB=$(HANDOFF_SIGNOFF)/$(target_level)/layout/final.odb \
		HANDOFF_SPEF_DIR=$(HANDOFF_SIGNOFF)/$(target_level)/parasitics \
		HANDOFF_SDC_INPUT=$(HANDOFF_SOURCE)/constraints/$(notdir $*).sdc HANDOFF_SDC_OUTPUT=$@ HANDOFF_MODE=$(target_mode) \
		HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF)/$(target_level)/report.json \
		HANDOFF_LIBRARY_DIR=$(HANDOFF_WORK)/liberty/sdc_$(notdir $*) \
		HANDOFF_SDC_TITLE="$(target_level) in the $(target_mode) mode from the build of commit $(HANDOFF_COMMIT)")

# Each SDC is read back in a fresh sta session on the hand-off's netlist and SS extraction, the top
# with the hand-off's tile view.
HANDOFF_SDC_CHECKS = $(foreach level,hash_tile giewont_mtb,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/checks/sdc_$(level)_$(mode).txt))

$(HANDOFF_SDC_CHECKS): $(HANDOFF_WORK)/checks/sdc_%.txt: $(HANDOFF_SDC)
	@mkdir -p $(HANDOFF_WORK)/checks
	$(call handoff_session,sdc_check_$*,$(HANDOFF_FLOW_$(target_level)) TILE_VIEWS=$(HANDOFF_TILE) OPENROAD_EXE=sta run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc_check.tcl RUN_LOG_NAME_STEM=sdc_check_$(target_mode) \
		HANDOFF_DESIGN=$(target_level) HANDOFF_MODE=$(target_mode) HANDOFF_SDC=$(HANDOFF_OUT)/$(target_level)/$*.sdc \
		HANDOFF_NETLIST=$(HANDOFF_OUT)/$(target_level)/$(target_level).v \
		HANDOFF_SPEF=$(HANDOFF_OUT)/$(target_level)/$(target_level)_SS.spef \
		HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF)/$(target_level)/report.json HANDOFF_LIBRARY_DIR=$(HANDOFF_WORK)/liberty/sdc_check_$*)
	@grep -E '^(handoff sdc|FIGURE|FAIL|PASS)' $(HANDOFF_WORK)/logs/sdc_check_$*.log > $@
	@grep -q '^PASS handoff sdc' $@ || { cat $@; echo "FAIL handoff sdc: $* did not pass"; exit 1; }

# read-back of the top's views
# The routed top is timed as sign-off timed it, and a one-instance netlist on the views the same way:
# stream inputs at fixed slews on and between the tables' points, outputs at the SDC's load and
# between the two loads of the arcs' fit.
HANDOFF_INPUTS = in_valid in_data[*] out_ready
HANDOFF_OUTPUTS = in_ready out_valid out_data[*]
HANDOFF_PORT_SLEWS = 30 80 200
HANDOFF_LOADS = 4 20
HANDOFF_TOLERANCE_PS = 2
# The views' clock-to-output arcs hold no derates, and the reader derates the block's arcs as the
# integration notes say, here by the top SDC's own 5% on cells.
HANDOFF_VIEW_DERATES = 0.95 1.05
HANDOFF_READBACK_VIEWS ?= $(HANDOFF_TOP)
HANDOFF_REFERENCES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/reference_$(corner).tsv)
HANDOFF_READBACKS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/checks/readback_$(corner).txt)

$(HANDOFF_REFERENCES): $(HANDOFF_WORK)/reference_%.tsv:
	$(call handoff_session,reference_$*,$(HANDOFF_FLOW_giewont_mtb) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_ports.tcl \
		RUN_LOG_NAME_STEM=reference_$* HANDOFF_PORTS_FROM=layout HANDOFF_CORNER=$* \
		HANDOFF_ODB=$(HANDOFF_SIGNOFF)/giewont_mtb/layout/final.odb \
		HANDOFF_SDC_INPUT=$(HANDOFF_SOURCE)/constraints/giewont_mtb_func.sdc \
		HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/giewont_mtb/parasitics/$*.spef HANDOFF_REFERENCE=$@ \
		HANDOFF_INPUTS="$(HANDOFF_INPUTS)" HANDOFF_OUTPUTS="$(HANDOFF_OUTPUTS)" \
		HANDOFF_PORT_SLEWS="$(HANDOFF_PORT_SLEWS)" HANDOFF_LOADS="$(HANDOFF_LOADS)" \
		HANDOFF_LIBRARY_DIR=$(HANDOFF_WORK)/liberty/reference_$*)

$(HANDOFF_READBACKS): $(HANDOFF_WORK)/checks/readback_%.txt: $(HANDOFF_WORK)/reference_%.tsv
	@mkdir -p $(HANDOFF_WORK)/checks
	$(call handoff_session,readback_$*,HANDOFF_PORTS_FROM=views HANDOFF_CORNER=$* \
		TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		HANDOFF_LEF=$(HANDOFF_READBACK_VIEWS)/giewont_mtb.lef HANDOFF_LIB=$(HANDOFF_READBACK_VIEWS)/giewont_mtb_$(HANDOFF_VIEW_$*).lib \
		HANDOFF_NETLIST=$(HANDOFF_TOP)/giewont_mtb.v HANDOFF_WRAPPER=$(HANDOFF_WORK)/giewont_mtb_wrapper.v \
		HANDOFF_REFERENCE=$< HANDOFF_INPUTS="$(HANDOFF_INPUTS)" HANDOFF_OUTPUTS="$(HANDOFF_OUTPUTS)" \
		HANDOFF_PORT_SLEWS="$(HANDOFF_PORT_SLEWS)" HANDOFF_LOADS="$(HANDOFF_LOADS)" HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
		HANDOFF_VIEW_DERATES="$(HANDOFF_VIEW_DERATES)" openroad -no_splash -no_init -threads 1 -exit flow/scripts/handoff_ports.tcl)
	@grep -E '^(handoff read-back|FIGURE|FAIL|PASS)' $(HANDOFF_WORK)/logs/readback_$*.log > $@
	@grep -q '^PASS handoff read-back' $@ || { grep -v '^FAIL handoff read-back: [a-z_]* [^ ]* [a-z]* at' $@; exit 1; }

# the read-back alone, on the views in HANDOFF_READBACK_VIEWS
handoff-readback:
	rm -f $(HANDOFF_READBACKS)
	$(MAKE) --no-print-directory -k $(HANDOFF_READBACKS)

# files as signed off
# The top's views are written from the flow's extraction, which must be sign-off's.
define handoff_level_files
	mkdir -p $(HANDOFF_OUT)/$(1)
	cp $(2)/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF_OUT)/$(1)/$(1).v
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$corner.spef $(HANDOFF_OUT)/$(1)/$(1)_$$corner.spef || exit 1; done
	cp $(HANDOFF_SIGNOFF)/$(1)/report.json $(HANDOFF_OUT)/$(1)/signoff_report.json
	cp $(HANDOFF_CHECKS)/signoff-$(1).log $(HANDOFF_OUT)/$(1)/signoff.log
	$(PYTHON) scripts/handoff_record checks --checks $(HANDOFF_CHECKS) --pending $(HANDOFF_SOURCE)/signoff/pending \
		$(addprefix --step ,$(SIGNOFF_STEPS) $(OWN_CHECKS)) --output $(HANDOFF_OUT)/$(1)/checks.txt
endef

handoff-files:
	$(call handoff_level_files,hash_tile,$(HANDOFF_TILE_RESULTS))
	$(call handoff_level_files,giewont_mtb,$(HANDOFF_TOP_RESULTS))
	cp $(HANDOFF_TILE_VIEWS)/hash_tile.lef $(addprefix $(HANDOFF_TILE_VIEWS)/hash_tile_,slow.lib fast.lib typical.lib) $(HANDOFF_TILE)/
	cmp -s $(HANDOFF_SIGNOFF)/giewont_mtb/layout/final.odb $(HANDOFF_TOP_RESULTS)/6_final.odb
	diff -q <(grep -v '^\*\(DATE\|DIVIDER\)' $(HANDOFF_TOP_RESULTS)/6_final.spef) \
		<(grep -v '^\*\(DATE\|DIVIDER\)' $(HANDOFF_SIGNOFF)/giewont_mtb/parasitics/SS.spef)

handoff-sessions: $(addprefix $(HANDOFF_TOP)/,giewont_mtb.lef giewont_mtb_slow.lib giewont_mtb_fast.lib giewont_mtb_typical.lib) \
	$(HANDOFF_SDC_CHECKS) $(HANDOFF_READBACKS)

# record and manifest
# Entries are FILE:ORIGIN, and each file that sign-off judged is FILE:INPUT:REPORT.
handoff_entries = $(1).gds:flow $(1).v:flow $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef:signoff) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc:handoff) signoff_report.json:signoff signoff.log:make-signoff \
	checks.txt:handoff handoff_checks.txt:handoff
HANDOFF_ENTRIES_hash_tile = $(call handoff_entries,hash_tile) hash_tile.lef:tile-views \
	$(foreach corner,slow fast typical,hash_tile_$(corner).lib:tile-views)
HANDOFF_ENTRIES_giewont_mtb = $(call handoff_entries,giewont_mtb) giewont_mtb.lef:handoff \
	$(foreach corner,slow fast typical,giewont_mtb_$(corner).lib:handoff)
HANDOFF_SIGNED_hash_tile = hash_tile.gds:build/hash_tile/results/asap7/hash_tile/base/6_final.gds:$(HANDOFF_SIGNOFF)/hash_tile/report.json \
	$(foreach view,hash_tile.lef hash_tile_slow.lib hash_tile_fast.lib hash_tile_typical.lib,\
		$(view):build/hash_tile/views/$(view):$(HANDOFF_SIGNOFF)/giewont_mtb/report.json)
HANDOFF_SIGNED_giewont_mtb = giewont_mtb.gds:build/giewont_mtb/results/asap7/giewont_mtb/base/6_final.gds:$(HANDOFF_SIGNOFF)/giewont_mtb/report.json

handoff-record:
	cat $(HANDOFF_WORK)/checks/sdc_hash_tile_*.txt > $(HANDOFF_TILE)/handoff_checks.txt
	cat $(HANDOFF_WORK)/checks/sdc_giewont_mtb_*.txt $(HANDOFF_READBACKS) > $(HANDOFF_TOP)/handoff_checks.txt
	$(foreach level,hash_tile giewont_mtb,$(PYTHON) scripts/handoff_record manifest --folder $(HANDOFF_OUT)/$(level) \
		--level $(level) --report $(HANDOFF_SIGNOFF)/$(level)/report.json --source $(HANDOFF_SOURCE) --handoff $(CURDIR) \
		$(foreach entry,$(HANDOFF_ENTRIES_$(level)),--entry $(subst :, ,$(entry))) \
		$(foreach file,$(HANDOFF_SIGNED_$(level)),--signed $(subst :, ,$(file))) &&) true

handoff:
	@start=$$(date +%s); \
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK) && \
	$(MAKE) --no-print-directory handoff-files && \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-sessions && \
	$(MAKE) --no-print-directory handoff-record && \
	grep -h '^\(PASS\|FAIL\)' $(HANDOFF_OUT)/*/handoff_checks.txt; status=$$?; \
	echo "handoff: $$(( ($$(date +%s) - start) / 60 )) min"; exit $$status
