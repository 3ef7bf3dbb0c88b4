SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
SIGNOFF ?= signoff
CORES = 4
BUILD := build

.PHONY: help cases model-check throughput function formal ci signoff clean

help:
	@echo "make function     signoff lock, design and bench at both levels"
	@echo "make formal       the proofs in formal/"
	@echo "make tile-place   the tile through placement (tile-check, tile-early, tile-views)"
	@echo "make top-place    the top through placement on the tile's views"
	@echo "make ci           the landing checks (README, Test)"
	@echo "make signoff      every level from a clean checkout to GDS, then sign-off"
	@echo "make handoff      the integration hand-off of a signed-off build in build/handoff"

# model and vectors
model-check:
	$(PYTHON) model/check_model.py

throughput:
	$(PYTHON) model/throughput.py

cases:
	$(PYTHON) tests/gen_cases.py

# proofs
PROOFS := final_add base_write head_view

formal:
	for proof in $(PROOFS); do (cd formal && sby -f -d $(CURDIR)/$(BUILD)/formal/$$proof $$proof.sby) || exit 1; done

# function
function:
	$(SIGNOFF) run signoff/hash_tile.toml --only lock,design,bench --out $(BUILD)/signoff-function/hash_tile
	$(SIGNOFF) run signoff/giewont_mtb.toml --only lock,design,bench --out $(BUILD)/signoff-function/giewont_mtb

include flow/hash_tile.mk
include flow/giewont_mtb.mk
include flow/ci.mk
-include flow/signoff.mk
include flow/handoff.mk

clean:
	rm -rf $(BUILD)/*
