CI_OUT = $(BUILD)/ci
CI_FUNCTION = lock,design,bench,coverage,mutants
CI_JOBS = model function-top function-tile tile-flow top-early top-floorplan

.PHONY: ci tile-placed-views $(addprefix ci-,$(CI_JOBS))

# each job leaves a status file, so that one failure does not hide the others
define ci_record
	@mkdir -p $(CI_OUT); \
	if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then echo pass > $(CI_OUT)/$(1).status; echo "ci $(1): pass"; \
	else echo fail > $(CI_OUT)/$(1).status; echo "ci $(1): FAIL (see $(CI_OUT)/$(1).log)"; tail -n 30 $(CI_OUT)/$(1).log; fi
endef

ci-model:
	$(call ci_record,model,$(PYTHON) model/check_model.py && $(PYTHON) model/throughput.py --no-cases)

ci-function-top:
	$(call ci_record,function-top,$(SIGNOFF) run signoff/giewont_mtb.toml --only $(CI_FUNCTION) -j 5 --out $(CI_OUT)/function-top)

ci-function-tile:
	$(call ci_record,function-tile,$(SIGNOFF) run signoff/hash_tile.toml --only $(CI_FUNCTION) -j 5 --out $(CI_OUT)/function-tile)

# The top is synthesized on views of the placed tile here, so CI needs no routed tile. The tile's
# flow runs beside the other jobs, at four threads.
CI_TILE_THREADS = 4

ci-tile-flow:
	$(call ci_record,tile-flow,$(MAKE) -j1 --no-print-directory tile-place tile-check tile-early tile-placed-views \
		TILE_THREADS=$(CI_TILE_THREADS))

# two slews, half the sessions, since the early top needs the views' form but no finer table
TILE_PLACED_VIEW_SLEWS = 10 320

tile-placed-views: tile-place
	$(call tile_views_write,3_place,$(TILE_VIEWS),$(TILE_PLACED_VIEW_SLEWS))

# the top is synthesized on the placed tile's views and judged on its netlist
ci-top-early: ci-tile-flow
	$(call ci_record,top-early,$(MAKE) -j1 --no-print-directory top-synth && \
		$(SIGNOFF) run signoff/giewont_mtb.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/top-early)

# the top's floorplan stage, after the synthesis above, held to the outline, tile rows, channels, pins
# and routing layers
ci-top-floorplan: ci-top-early
	$(call ci_record,top-floorplan,$(MAKE) -j1 --no-print-directory top-floorplan && \
		$(MAKE) --no-print-directory check-top-floorplan CHECK_TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb \
			CHECK_TOP_ROUTED=0 CHECK_OUT=$(CI_OUT)/top-floorplan)

ci:
	rm -rf $(CI_OUT)
	$(MAKE) --no-print-directory -j 5 $(addprefix ci-,$(CI_JOBS))
	@passed=$$(grep -l pass $(CI_OUT)/*.status | wc -l); failed=$$(grep -l fail $(CI_OUT)/*.status | wc -l); \
	missing=$$(( $(words $(CI_JOBS)) - passed - failed )); failed=$$(( failed + missing )); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
