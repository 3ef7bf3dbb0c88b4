CHECK_OUT = $(BUILD)/checks
CHECK_LEVELS = hash_tile giewont_mtb
CHECK_MODES = func shift

# CHECK_PLACED=1 runs the scan shift and the SLVT count on the placed databases
CHECK_STAGE = $(if $(filter 1,$(CHECK_PLACED)),--placed,)

.PHONY: check-own check-scan check-four-state check-vt check-flat check-clocks

check-own:
	$(MAKE) --no-print-directory -k check-scan check-four-state check-vt check-flat check-clocks

check-scan:
	@mkdir -p $(CHECK_OUT)
	@status=0; for level in $(CHECK_LEVELS); do \
		scripts/scan_shift_sim $(CHECK_STAGE) $$level | tee $(CHECK_OUT)/scan_$$level.log; \
		test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

check-four-state:
	@mkdir -p $(CHECK_OUT)
	@scripts/four_state_sim | tee $(CHECK_OUT)/four_state.log; exit $${PIPESTATUS[0]}

check-vt:
	@mkdir -p $(CHECK_OUT)
	@scripts/vt_share $(CHECK_STAGE) $(CHECK_LEVELS) | tee $(CHECK_OUT)/vt_share.log; exit $${PIPESTATUS[0]}

check-flat:
	@mkdir -p $(CHECK_OUT)
	@status=0; for mode in $(CHECK_MODES); do \
		log=$(CHECK_OUT)/flat_$$mode.log; \
		FLAT_MODE=$$mode sta -no_splash -threads $(CORES) -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
		grep -E '^(note|flat timing|FIGURE|FAIL|PASS)' $$log | grep -v 'worst paths'; \
		grep -q '^PASS' $$log || grep -q '^FAIL' $$log || { status=1; echo "FAIL flat timing: sta stopped, see $$log"; }; \
	done; exit $$status

check-clocks:
	@mkdir -p $(CHECK_OUT)
	@status=0; for level in $(CHECK_LEVELS); do \
		log=$(CHECK_OUT)/clocks_$$level.log; \
		if ! CLOCK_LEVEL=$$level openroad -no_splash -threads $(CORES) -exit scripts/clock_report.tcl > $$log 2>&1; then \
			status=1; \
			grep -q '^FAIL' $$log || echo "FAIL clock report: openroad stopped, see $$log"; \
		fi; \
		grep -E '^(note|clock report|FIGURE|FAIL)' $$log; \
	done; exit $$status
