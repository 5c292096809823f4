# Sign-off: every level rebuilt to GDS and judged by the sign-off command,
# tile first, then our own checks on the final databases. Outside CI.
SIGNOFF_DIR := $(BUILD)/signoff
# Cores for each sign-off run, pinned so that runs repeat and fit in memory
# (the top's full run peaks near 40 GB at 8).
SIGNOFF_JOBS ?= $(THREADS)

# Extra options of every full run, such as --release for the release bars
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-tile signoff-top signoff-checks signoff-parasitics

signoff: signoff-checks

# Parasitics
# The sign-off's parasitics check runs alone once for each final layout, so
# that flat timing, power, the hand-off views and the planted faults read the
# sign-off's own extraction of both levels before the full runs.
SIGNOFF_SPEF_CORNERS := SS FF
signoff_spef = $(foreach corner,$(SIGNOFF_SPEF_CORNERS),$(SIGNOFF_DIR)/$(1)_parasitics/parasitics/$(corner).spef)

signoff-parasitics: $(call signoff_spef,dwh_tile) $(call signoff_spef,dwh_top)

$(call signoff_spef,dwh_tile) &: $(TILE_DIR)/final.gds $(TILE_DIR)/final.odb
	signoff run signoff/dwh_tile.toml -j $(SIGNOFF_JOBS) --only parasitics --out $(SIGNOFF_DIR)/dwh_tile_parasitics

$(call signoff_spef,dwh_top) &: $(TOP_DIR)/final.gds $(TOP_DIR)/final.odb
	signoff run signoff/dwh_top.toml -j $(SIGNOFF_JOBS) --only parasitics --out $(SIGNOFF_DIR)/dwh_top_parasitics

# The planted faults of each level (signoff/*.faults.toml) run our own checks
# on copies of what is built here before each run.
signoff-tile:
	$(MAKE) gds-tile abstract-tile
	$(MAKE) $(METRICS)/views/dwh_tile.v $(SCAN_TILE_NETLIST)
	signoff run signoff/dwh_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/dwh_tile

# The top's levels check reads the tile's report from the folder above.
signoff-top: signoff-tile
	$(MAKE) gds-top
	$(MAKE) power $(foreach level,dwh_tile dwh_top,$(foreach corner,SS FF,$(METRICS)/parasitics/$(level)/$(corner).spef))
	signoff run signoff/dwh_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/dwh_top

# Every check runs, and make fails at the end if any of them failed.
signoff-checks: signoff-top
	$(MAKE) -k check-floorplan TILE_CHECK_DEF=$(TILE_DIR)/final.def \
	  equiv-tile equiv-top scan-tile scan-top reset-check bench-checks slvt gating power flat-timing
