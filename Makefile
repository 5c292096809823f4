# Lujanto-DWH build: synthesis and layout of dwh_tile and dwh_top

# The route depends on the thread count, and the recorded figures come from 8.
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build
SLVT_MAX_PCT ?= 35

export THREADS PLATFORM_DIR

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.PHONY: help FORCE
FORCE:

help:
	@echo "tile: synth-tile floorplan-tile pdn-tile place-tile cts-tile route-tile abstract-tile"
	@echo "top:  synth-top"

# Content stamps
# A stage depends on the stamp of its inputs, which is rewritten only when their
# contents or the stage's settings change. Touching a file redoes nothing.
# $(call content_stamp,settings)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Layout pictures, offscreen
IMAGE_TOOL := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

include tools/tools.mk

# Sources
# The tile is synthesized from its own files. The top reads the whole design from
# rtl/files.f (paths from the project root) and keeps dwh_tile as a black box.
TILE_RTL ?= $(sort $(wildcard rtl/dwh_tile*.sv)) rtl/dwh_clock_gate.sv
TOP_RTL  ?= $(if $(wildcard rtl/files.f),$(shell sed -e 's,//.*,,' -e 's,\#.*,,' rtl/files.f),$(sort $(wildcard rtl/*.sv)))

TILE_DIR   := $(BUILD)/dwh_tile
TOP_DIR    := $(BUILD)/dwh_top
TILE_SYNTH := $(TILE_DIR)/synth
TOP_SYNTH  := $(TOP_DIR)/synth

# Synthesis
# SS corner, all three flavours, only flops with a scan twin.
SYNTH_DONT_USE ?=
TILE_SDC := constraints/dwh_tile.func.sdc
TOP_SDC  := constraints/dwh_top.func.sdc

.PHONY: synth-tile synth-top
synth-tile: $(TILE_SYNTH)/dwh_tile.v
synth-top: $(TOP_SYNTH)/dwh_top.v

# The tile has no asynchronous flops.
$(TILE_SYNTH)/dwh_tile.v: SYNTH_DONT_USE += DFFASR*
$(TILE_SYNTH)/dwh_tile.v: $(TILE_SYNTH)/inputs.sha
	$(call synthesize,dwh_tile,$(TILE_RTL),$(TILE_SDC),$(TILE_SYNTH),,,)

$(TILE_SYNTH)/inputs.sha: $(TILE_RTL) $(TILE_SDC) constraints/dwh_tile.common.sdc tools/synth.tcl FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(SYNTH_DONT_USE) $(SYNTH_FIGURES) $(SLVT_MAX_PCT))

# The top is mapped against the tile's slow view, so the tile is laid out
# first and a clean build gives the same netlist as an incremental one.
TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_DIR)/abstract/dwh_tile_SS.lib
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_DIR)/abstract/dwh_tile.lef

$(TOP_SYNTH)/dwh_top.v: $(TOP_SYNTH)/inputs.sha
	$(call synthesize,dwh_top,$(TOP_RTL),$(TOP_SDC),$(TOP_SYNTH),dwh_tile,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))

$(TOP_SYNTH)/inputs.sha: $(TOP_RTL) $(TOP_SDC) constraints/dwh_top.common.sdc tools/synth.tcl $(TOP_MACRO_LIBS) $(TOP_MACRO_LEFS) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(SYNTH_DONT_USE) $(SYNTH_FIGURES) $(SLVT_MAX_PCT))

include flow/tile.mk
-include flow/top.mk
# The ECO of SATURATED alone on release 1.0's top (flow/eco1.mk, eco/) is kept
# outside this build. It runs at commit cbffcf8, whose RTL is release 1.0's.
include flow/metrics.mk
include flow/ci.mk
include flow/signoff.mk
include flow/handoff.mk

# Checks
include tools/verify.mk

# Reset probe: every assignment in a reset branch left out in turn, and the
# reset check run on each copy (runs/ record 24 holds the committed table).
RESET_PROBE_FILES = $(shell for f in $(TOP_RTL); do grep -qE '^\s*if \((!rst_n|reset|!hresetn)\) begin' $$f && echo $$f; done)
RESET_PROBE_JOBS ?= 2

.PHONY: reset-probe
reset-probe:
	python3 scripts/reset_probe.py --out $(BUILD)/reset_probe.csv --jobs $(RESET_PROBE_JOBS) --work $(BUILD)/reset_probe $(RESET_PROBE_FILES)
