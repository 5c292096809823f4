# Continuous integration: the function checks of the sign-off at both levels,
# the flow at full size as far as each level goes, the early sign-off on each
# placed database, the floorplan check and equivalence of the last netlists.
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-function ci-layout ci-function-tile ci-function-top

ci:
	$(MAKE) -j2 ci-function ci-layout

# Function
# Mutants run from the first landing whose testbench passes, coverage from the RTL freeze.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci-function: model-test design-files ci-function-tile ci-function-top

ci-function-tile:
	signoff run signoff/dwh_tile.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/dwh_tile_function

ci-function-top: ci-function-tile
	signoff run signoff/dwh_top.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/dwh_top_function

# Layout
# Each step is a make of its own, so that the top is read with the tile views
# that the tile's own steps have just written. Both levels are routed and
# finished; a router violation or negative slack fails unless signoff/pending
# lists it, and so does an undecided equivalence of the top.
CI_EQUIV_BUDGET_S ?= 600

ci-layout:
	$(MAKE) finish-tile abstract-tile
	$(MAKE) finish-top
	$(MAKE) check-floorplan TILE_CHECK_DEF=$(TILE_DIR)/final.def TOP_CHECK_DEF=$(TOP_DIR)/final.def
	python3 scripts/check_layout_result.py --level dwh_tile --summary $(TILE_DIR)/reports/7_final_summary.txt
	python3 scripts/check_layout_result.py --level dwh_top --summary $(TOP_DIR)/reports/7_final_summary.txt
	signoff run signoff/dwh_tile.toml --early $(TILE_DIR)/4_place.def --out $(CI_DIR)/dwh_tile_early
	signoff run signoff/dwh_top.toml --early $(TOP_DIR)/4_place.def --out $(CI_DIR)/dwh_top_early
	$(MAKE) equiv-tile
	$(MAKE) equiv-top EQUIV_BUDGET_S=$(CI_EQUIV_BUDGET_S) || grep -q '^equiv-top ' signoff/pending

# Reference model
.PHONY: model-test
model-test:
	python3 -m unittest tests.test_model

# Design descriptions against the RTL file list
.PHONY: design-files
design-files:
	python3 scripts/check_design_files.py
