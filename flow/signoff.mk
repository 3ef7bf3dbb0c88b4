CHECK_OUT = $(BUILD)/checks
CHECK_LEVELS = hash_tile giewont_mtb
CHECK_MODES = func shift

# inputs of the own checks, the routed levels and sign-off's runs of them by default
CHECK_TILE_WORK ?= $(TILE_BUILD)
CHECK_TOP_WORK ?= $(TOP_WORK)
CHECK_TILE_VIEWS ?= $(CHECK_TILE_WORK)/views
CHECK_TILE_SIGNOFF ?= $(CURDIR)/$(BUILD)/signoff/hash_tile
CHECK_TOP_SIGNOFF ?= $(CURDIR)/$(BUILD)/signoff/giewont_mtb
CHECK_INPUTS = TILE_WORK=$(CHECK_TILE_WORK) TOP_WORK=$(CHECK_TOP_WORK) TILE_VIEWS=$(CHECK_TILE_VIEWS) \
	TILE_SIGNOFF=$(CHECK_TILE_SIGNOFF) TOP_SIGNOFF=$(CHECK_TOP_SIGNOFF)

# CHECK_PLACED=1 runs the scan shift and the SLVT count on the placed databases
CHECK_STAGE = $(if $(filter 1,$(CHECK_PLACED)),--placed,)

# Sign-off measures neither the placed utilization, nor flat timing, nor scan shift. No SDC sets
# set_max_transition, so clock slew needs no check of its own.
OWN_CHECKS = check-floorplan check-top-floorplan check-scan check-four-state check-vt check-flat check-clocks check-wells
OWN_CHECK ?= $(MAKE) --no-print-directory

# checks side by side
# Flat timing holds two sessions of about 7 GB for 24 minutes and starts first. The other checks
# run one after another beside it, about 25 minutes in all, the top's scan shift the largest of
# them at more than 3.8 GB, so two at a time keep the whole near 20 GB.
CHECK_JOBS = 2
CHECK_THREADS = 4
CHECK_ORDER = check-flat $(filter-out check-flat,$(OWN_CHECKS))

.PHONY: check-own $(OWN_CHECKS)

PENDING ?= signoff/pending

# A step that fails and is listed under its own name in signoff/pending is open. Every row but a
# pass fails the summary.
define summary
	@failed=0; printf '%-22s %s\n' step result; \
	for name in $(1); do \
		result=$$(cat $(CHECK_OUT)/$$name.status 2>/dev/null || echo "not run"); \
		if [ "$$result" = fail ] && grep -q "^$$name[[:space:]]" $(PENDING) 2>/dev/null; then result=open; fi; \
		[ "$$result" = pass ] || failed=$$((failed + 1)); \
		printf '%-22s %s\n' $$name "$$result"; \
	done; \
	echo "$$(( $(words $(1)) - failed )) passed, $$failed did not pass"; \
	test $$failed -eq 0
endef

define own_checks
	@mkdir -p $(CHECK_OUT)
	@$(MAKE) --no-print-directory -j$(CHECK_JOBS) --output-sync=target $(addprefix own-,$(CHECK_ORDER))
endef

.PHONY: $(addprefix own-,$(OWN_CHECKS))

$(addprefix own-,$(OWN_CHECKS)): own-%:
	@if $(OWN_CHECK) $*; then result=pass; else result=fail; fi; echo $$result > $(CHECK_OUT)/$*.status

check-own:
	$(own_checks)
	$(call summary,$(OWN_CHECKS))

# the tile's placed utilization, with the rest of its floorplan
check-floorplan:
	@mkdir -p $(CHECK_OUT)
	@log=$(CHECK_OUT)/floorplan.log; \
	CHECK_ODB=$(CHECK_TILE_WORK)/results/asap7/hash_tile/base/3_place.odb CHECK_SETTINGS=flow/hash_tile/config.mk \
		openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(utilization|FAIL|floorplan check)' $$log; \
	grep -q '^floorplan check: PASS' $$log || status=1; exit $$status

# the top's outline, tile rows, channels, pins and routing layers, on its routed database with
# its wires unless CI names its floorplan
CHECK_TOP_ODB ?= $(CHECK_TOP_WORK)/results/asap7/giewont_mtb/base/6_final.odb
CHECK_TOP_ROUTED ?= 1

check-top-floorplan:
	@mkdir -p $(CHECK_OUT)
	@log=$(CHECK_OUT)/top_floorplan.log; \
	CHECK_ODB=$(CHECK_TOP_ODB) CHECK_ROUTED=$(CHECK_TOP_ROUTED) CHECK_SETTINGS=flow/giewont_mtb/config.mk \
		openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/check_top_floorplan.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(routing|die|tiles|channel|srams|pins|FAIL|top floorplan check)' $$log; \
	grep -q '^top floorplan check: PASS' $$log || { status=1; grep -q '^FAIL' $$log || echo "FAIL top floorplan check: openroad stopped, see $$log"; }; \
	exit $$status

check-scan:
	@mkdir -p $(CHECK_OUT)
	@status=0; for level in $(CHECK_LEVELS); do \
		log=$(CHECK_OUT)/scan_$$level.log; \
		$(CHECK_INPUTS) OUT=$(CHECK_OUT)/scan/$$level scripts/scan_shift_sim $(CHECK_STAGE) $$level > $$log 2>&1 || status=1; \
		grep -E '^(scan shift|FIGURE|FAIL|PASS)' $$log; \
	done; exit $$status

check-four-state:
	@mkdir -p $(CHECK_OUT)
	@OUT=$(CHECK_OUT)/four_state scripts/four_state_sim > $(CHECK_OUT)/four_state.log 2>&1; status=$$?; \
	cat $(CHECK_OUT)/four_state.log; exit $$status

check-vt:
	@mkdir -p $(CHECK_OUT)
	@$(CHECK_INPUTS) scripts/vt_share $(CHECK_STAGE) $(CHECK_LEVELS) > $(CHECK_OUT)/vt_share.log 2>&1; status=$$?; \
	grep -E '^(vt share|FIGURE|FAIL|PASS)' $(CHECK_OUT)/vt_share.log; exit $$status

# The modes run side by side, about half an hour and 7 GB each on the top, and a mode passes
# only on its PASS line.
# Under make signoff the own checks run beside the top's sign-off (CHECK_WAIT_SIGNOFF=1), and those
# that read its layout and extraction first wait for its parasitics check to report in the step's
# log, which sign-off writes a line at a time, or for the step to end. A wait past the limit fails.
SIGNOFF_WAIT_LIMIT = 5400
define wait_signoff
	$(if $(filter 1,$(CHECK_WAIT_SIGNOFF)),@log=$(CHECK_OUT)/signoff-giewont_mtb.log; waited=0; \
	until grep -Eq '^(PASS|FAIL|OPEN|N/A) +parasitics ' $$log 2>/dev/null || [ -e $(CHECK_OUT)/signoff-giewont_mtb.status ]; do \
		if [ $$waited -ge $(SIGNOFF_WAIT_LIMIT) ]; then \
			echo "FAIL $(1): the top's sign-off reported no parasitics in $(SIGNOFF_WAIT_LIMIT) s"; exit 1; \
		fi; \
		sleep 20; waited=$$((waited + 20)); \
	done; echo "$(1): the top's sign-off extraction is there after $$waited s")
endef

check-flat:
	@mkdir -p $(CHECK_OUT)
	$(call wait_signoff,check-flat)
	@for mode in $(CHECK_MODES); do \
		$(CHECK_INPUTS) FLAT_MODE=$$mode OUT=$(CHECK_OUT)/flat_$$mode sta -no_splash -threads $(CHECK_THREADS) -exit \
			scripts/flat_timing.tcl > $(CHECK_OUT)/flat_$$mode.log 2>&1 & \
	done; wait; \
	status=0; for mode in $(CHECK_MODES); do \
		log=$(CHECK_OUT)/flat_$$mode.log; \
		grep -E '^(note|flat timing|parasitics|FIGURE|FAIL|PASS)' $$log | grep -v 'worst paths'; \
		grep -q '^PASS' $$log || status=1; \
		grep -q '^PASS' $$log || grep -q '^FAIL' $$log || echo "FAIL flat timing: sta stopped, see $$log"; \
	done; exit $$status

# n-well taps in both levels' GDS, the tile's inside the top's too, which sign-off's well check
# does not look into
check-wells:
	@mkdir -p $(CHECK_OUT)
	@$(PYTHON_EXE) scripts/well_taps $(CHECK_TILE_WORK)/results/asap7/hash_tile/base/6_final.gds \
		$(CHECK_TOP_WORK)/results/asap7/giewont_mtb/base/6_final.gds > $(CHECK_OUT)/well_taps.log 2>&1; status=$$?; \
	grep -E '^(note|FIGURE|FAIL|PASS)' $(CHECK_OUT)/well_taps.log; exit $$status

check-clocks:
	@mkdir -p $(CHECK_OUT)
	$(call wait_signoff,check-clocks)
	@status=0; for level in $(CHECK_LEVELS); do \
		log=$(CHECK_OUT)/clocks_$$level.log; \
		$(CHECK_INPUTS) CLOCK_LEVEL=$$level openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl > $$log 2>&1 || status=1; \
		grep -E '^(note|clock report|parasitics|FIGURE|FAIL|PASS)' $$log; \
		grep -q '^PASS clock report' $$log || { status=1; grep -q '^FAIL' $$log || echo "FAIL clock report: openroad stopped, see $$log"; }; \
	done; exit $$status

# sign-off of both levels from a clean checkout
# Each step runs in a make of its own with -k, so a failed step stops only the steps that need its
# results. Two steps run at once, so that the tile's sign-off runs beside the top's flow (and ends
# hours before the top's, whose check of the levels reads it), and each step's own make runs one job
# at a time. A stub can replace any step's command, for example
# STEP_top-final=false.
SIGNOFF_JOBS = 3
SIGNOFF_STEPS = tile-views tile-image top-final top-image signoff-hash_tile signoff-giewont_mtb
STEP_tile-views ?= $(MAKE) --no-print-directory -j1 tile-views TILE_THREADS=$(TILE_THREADS)
STEP_tile-image ?= $(MAKE) --no-print-directory -j1 tile-image TILE_THREADS=$(TILE_THREADS)
STEP_top-final ?= $(MAKE) --no-print-directory -j1 top-final CORES=$(CORES)
STEP_top-image ?= $(MAKE) --no-print-directory -j1 top-image CORES=$(CORES)
# The tile's run goes to sign-off's own folder, because the top's check of the levels reads it there.
# It runs beside the top's flow, at four jobs.
TILE_SIGNOFF_CORES = 4
STEP_signoff-hash_tile ?= $(SIGNOFF) run signoff/hash_tile.toml -j $(TILE_SIGNOFF_CORES)
# The top's sign-off runs once the tile's has ended, with only the own checks beside it, and its DRC
# (about 250 windows of four minutes each, one core a window) is most of it, so it takes twelve jobs.
TOP_SIGNOFF_CORES = 12
STEP_signoff-giewont_mtb ?= $(SIGNOFF) run signoff/giewont_mtb.toml -j $(TOP_SIGNOFF_CORES)

.PHONY: $(addprefix step-,$(SIGNOFF_STEPS))

# A run that ends in SIGNOFF OPEN or PARTIAL exits 0, but only SIGNOFF PASS passes here.
$(addprefix step-,$(SIGNOFF_STEPS)): step-%:
	@mkdir -p $(CHECK_OUT)
	@echo "signoff: $* from $$(date +%H:%M)"
	@log=$(CHECK_OUT)/$*.log; \
	if ( $(STEP_$*) ) > $$log 2>&1; then \
		verdict=$$(grep -o '^SIGNOFF [A-Z]*' $$log | tail -n 1); \
		case "$$verdict" in "" | "SIGNOFF PASS") result=pass ;; *) result=$$(echo $${verdict#SIGNOFF } | tr A-Z a-z) ;; esac; \
	else \
		result=fail; \
	fi; \
	echo $$result > $(CHECK_OUT)/$*.status; \
	echo "signoff: $* $$result"; \
	[ $$result = pass ] || { tail -n 20 $$log; $(if $(filter signoff-%,$*),true,exit 1); }

step-tile-image step-top-final step-signoff-hash_tile: step-tile-views
step-top-image step-signoff-giewont_mtb: step-top-final

# The own checks start once both levels are built and the tile is signed off, beside the top's
# sign-off. A sign-off step that does not pass is recorded and stops nothing, since the summary
# below judges every step; a build step that fails stops the steps after it.
step-own-checks: step-top-final step-signoff-hash_tile
	$(MAKE) --no-print-directory CHECK_WAIT_SIGNOFF=1 -j$(CHECK_JOBS) --output-sync=target $(addprefix own-,$(CHECK_ORDER))

signoff:
	@mkdir -p $(CHECK_OUT)
	@rm -f $(CHECK_OUT)/*.status $(addprefix $(CHECK_OUT)/,$(addsuffix .log,$(SIGNOFF_STEPS)))
	-@$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(addprefix step-,$(SIGNOFF_STEPS)) step-own-checks
	@echo
	$(call summary,$(SIGNOFF_STEPS) $(OWN_CHECKS))
