# The SATURATED register alone as a functional ECO on release 1.0's final
# routed top, with spare cells. Kept outside the build: it runs at commit
# cbffcf8, where the Makefile includes it and the RTL is release 1.0's. The patches in eco/ apply to a copy of
# the sources, so the released RTL, scripts and rules, and with them release
# 1.0's databases, stay as they are. The tile does not change.
#
#   make eco1          patched sources, synthesis, changed points, cones, the
#                      ECO stage, GDS and picture
#   make eco1-checks   our own checks on the ECO's database
#   make eco1-handoff  release 1.1's views, built as release 1.0's
#   make eco1-signoff  the tile's and the ECO's sign-off, then eco1-checks

ECO1_DIR     := $(BUILD)/dwh_top_eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_SYNTH   := $(ECO1_DIR)/synth
ECO1_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO1_RTL      = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' rtl/files.f | sed 's,^rtl/,$(ECO1_SRC)/rtl/,')

# Repair rounds on the routed ECO, as in the release's own repair stage. They
# repair the whole top and move start cells, so they are off.
ECO1_REPAIR_ROUNDS ?= 0

.PHONY: eco1-mutants eco1 eco1-sources eco1-synth eco1-points eco1-layout eco1-checks eco1-handoff eco1-signoff eco1-parasitics

ifndef ECO1_CHECKS

eco1: $(ECO1_DIR)/final.gds $(ECO1_DIR)/final.png
eco1-sources: $(ECO1_SRC)/design.json
eco1-synth: $(ECO1_SYNTH)/dwh_top.v
eco1-points: $(ECO1_DIR)/points.json
eco1-layout: $(ECO1_DIR)/final.odb

# Patched sources
ECO1_SOURCES := $(sort $(wildcard rtl/* tb/*.sv tb/*.f tb/*/*.sv model/*.py)) design.json

$(ECO1_SRC)/design.json: $(ECO1_DIR)/stamps/sources.sha
	python3 scripts/eco_sources.py --out $(ECO1_SRC) --patch $(ECO1_PATCHES)

$(ECO1_DIR)/stamps/sources.sha: $(ECO1_SOURCES) $(ECO1_PATCHES) scripts/eco_sources.py FORCE
	$(call content_stamp,)

# Synthesis of the patched RTL, as the release's
$(ECO1_SYNTH)/dwh_top.v: $(ECO1_DIR)/stamps/synth.sha
	$(call synthesize,dwh_top,$(ECO1_RTL),$(TOP_SDC),$(ECO1_SYNTH),dwh_tile,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))

$(ECO1_DIR)/stamps/synth.sha: $(ECO1_DIR)/stamps/sources.sha $(ECO1_SRC)/design.json $(TOP_SDC) \
		constraints/dwh_top.common.sdc tools/synth.tcl $(TOP_MACRO_LIBS) $(TOP_MACRO_LEFS) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(SYNTH_DONT_USE) $(SYNTH_FIGURES) $(SLVT_MAX_PCT))

# Changed points
# The patched netlist against release 1.0's final netlist, register by
# register, with the scan outputs off both and the tiles' scan inputs low.
ECO1_GOLDEN    := $(ECO1_DIR)/verify/synth/dwh_top.equiv.v
ECO1_CANDIDATE := $(TOP_DIR)/verify/final/dwh_top.equiv.v
ECO1_LIBS       = $(VERIFY_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TOP_TILE_LIB)

$(ECO1_GOLDEN): $(ECO1_SYNTH)/dwh_top.v tools/netlist.tcl
	$(call write_netlist,ADDITIONAL_LEFS='$(TOP_MACRO_LEFS)' NETLIST_VERILOG=$(abspath $<) NETLIST_TOP=dwh_top NETLIST_EQUIV=$@)

$(ECO1_CANDIDATE): $(TOP_DIR)/final.odb

$(ECO1_DIR)/points.json: $(ECO1_GOLDEN) $(ECO1_CANDIDATE) tools/eco_points.py
	$(ECO_POINTS) --golden $(ECO1_GOLDEN) --candidate $(ECO1_CANDIDATE) --top dwh_top \
	  --lib $(ECO1_LIBS) --clocks clk hclk --work $(ECO1_DIR)/points --out $@ --threads $(THREADS)

# Cones to copy
# A cone stops where the layout already has a net of the same function.
ECO1_LAYOUT_NETLIST := $(TOP_DIR)/verify/final/dwh_top.v

$(ECO1_DIR)/cones.tcl: $(ECO1_SYNTH)/dwh_top.v $(ECO1_DIR)/points.json $(ECO1_CANDIDATE) scripts/eco_cones.py
	python3 scripts/eco_cones.py --netlist $(ECO1_SYNTH)/dwh_top.v --points $(ECO1_DIR)/points.json \
	  --layout-netlist $(ECO1_LAYOUT_NETLIST) \
	  --liberty $(ECO1_LIBS) --prefix eco1_ --out $@ --summary $(ECO1_DIR)/cones.json

# The ECO stage on release 1.0's final database
ECO1_STAGE := $(ECO1_DIR)/final.odb
$(ECO1_DIR)/final.def: $(ECO1_DIR)/final.odb

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/stamps/eco.sha
	@mkdir -p $(ECO1_DIR)/reports
	$(call layout,flow/eco1/eco.tcl,$(ECO1_DIR)/logs/eco.log)
	@cat $(ECO1_DIR)/reports/eco1_summary.txt

$(ECO1_DIR)/stamps/eco.sha: $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/reports/scan_chains.txt \
		$(ECO1_DIR)/cones.tcl flow/eco1/eco.tcl $(TOP_SDC) constraints/dwh_top.common.sdc $(TOP_CORNER_INPUTS) \
		$(LAYOUT_ROUTED_REPAIR_HOOK) FORCE
	$(call content_stamp,$(LAYOUT_VERSION) $(ECO1_REPAIR_ROUNDS) $(TOP_ROUTE_ITERATIONS))

$(ECO1_STAGE): export FLOW_DIR := flow
$(ECO1_STAGE): export RESULTS_DIR := $(ECO1_DIR)
$(ECO1_STAGE): export REPORTS_DIR := $(ECO1_DIR)/reports
$(ECO1_STAGE): export SDC_FILE := $(TOP_SDC)
$(ECO1_STAGE): export CORNER := SS
$(ECO1_STAGE): export TOP_TILE_LEF := $(TOP_TILE_LEF)
$(ECO1_STAGE): export TOP_TILE_VIEWS := $(dir $(TOP_TILE_LIB))
$(ECO1_STAGE): export TOP_ROUTE_ITERATIONS := $(TOP_ROUTE_ITERATIONS)
$(ECO1_STAGE): export ROUTED_REPAIR_HOOK := $(LAYOUT_ROUTED_REPAIR_HOOK)
$(ECO1_STAGE): export ECO_REPAIR_ROUNDS := $(ECO1_REPAIR_ROUNDS)
$(ECO1_STAGE): export ECO_START_DB := $(TOP_DIR)/final.odb
$(ECO1_STAGE): export ECO_CONES := $(ECO1_DIR)/cones.tcl
$(ECO1_STAGE): export ECO_PREFIX := eco1_
$(ECO1_STAGE): export ECO_SCAN_REPORT_IN := $(TOP_DIR)/reports/scan_chains.txt
$(ECO1_STAGE): export ECO_SCAN_REPORT := $(ECO1_DIR)/reports/scan_chains.txt

# GDS and picture, as for the release
$(ECO1_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_TILE_LEF)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(TOP_GDS_LEFS)) --reference-dir $(ECO1_DIR)

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/stamps/gds.sha
	cd $(ECO1_DIR) && GDS_ALLOW_EMPTY='fakeram_256x128' klayout -zz -rd design_name=dwh_top -rd in_def=final.def \
	  -rd in_files='$(abspath $(TOP_DIR)/cells.gds)' -rd seal_file= -rd layer_map= \
	  -rd tech_file=klayout.lyt -rd out_file=final.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 \
	  || { tail -n 20 logs/gds.log; exit 1; }
	@grep -E '^\[(INFO|WARNING|ERROR)\]' $(ECO1_DIR)/logs/gds.log | grep -v "^\[INFO\] '" || true

$(ECO1_DIR)/stamps/gds.sha: $(ECO1_DIR)/final.def $(ECO1_DIR)/klayout.lyt $(TOP_DIR)/cells.gds FORCE
	$(call content_stamp,$(shell klayout -v 2>/dev/null))

$(ECO1_DIR)/final.png: $(ECO1_DIR)/final.def flow/top/image.tcl
	LEF_FILES='$(TOP_GDS_LEFS)' DEF_FILE=$< IMAGE_FILE=$(abspath $@) \
	  $(IMAGE_TOOL) flow/top/image.tcl > $(ECO1_DIR)/logs/final_image.log 2>&1

# Checks on the ECO's database
# The checks of the release run again with the top's folder, sources and
# bench pointed at release 1.1. The ECO's layout files are marked old, so
# that no layout stage of the release's flow is ever asked to remake them.
ECO1_ABS := $(abspath $(ECO1_DIR))
ECO1_MAKE = $(MAKE) ECO1_CHECKS=1 TOP_DIR=$(ECO1_DIR) TOP_RTL='$(ECO1_RTL)' \
  TOP_FILES_F=$(ECO1_SRC)/rtl/files.f TOP_BENCH_F=$(ECO1_SRC)/tb/bench.f TOP_DESIGN_JSON=$(ECO1_SRC)/design.json \
  TOP_RESET_TB=$(ECO1_SRC)/tb/reset/dwh_top_reset_tb.sv TOP_BENCH_CHECKS=$(ECO1_SRC)/tb/dwh_tb_checks.sv \
  POWER_BENCH='$(ECO1_SRC)/rtl/files.f $(ECO1_SRC)/tb/bench.f $(wildcard $(ECO1_SRC)/tb/*.sv) $(ECO1_RTL) tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv' \
  METRICS=$(ECO1_DIR)/metrics TOP_LAYOUT=$(ECO1_ABS)/final.def TILE_LAYOUT=$(abspath $(TILE_DIR)/final.def) \
  TOP_CHECK_DEF=$(ECO1_ABS)/final.def TILE_CHECK_DEF=$(TILE_DIR)/final.def \
  SIGNOFF_PARASITICS_dwh_top=$(SIGNOFF_DIR)/dwh_top_eco1_parasitics/parasitics \
  HANDOFF_DIR=$(ECO1_DIR)/handoff HANDOFF_TOP_SIGNOFF=$(SIGNOFF_DIR)/dwh_top_eco1_parasitics \
  -o $(ECO1_DIR)/final.odb -o $(ECO1_DIR)/final.def -o $(ECO1_DIR)/final.gds $(ECO1_EXTRA)

eco1-parasitics: $(SIGNOFF_DIR)/dwh_top_eco1_parasitics/parasitics/SS.spef

$(SIGNOFF_DIR)/dwh_top_eco1_parasitics/parasitics/SS.spef $(SIGNOFF_DIR)/dwh_top_eco1_parasitics/parasitics/FF.spef &: \
		$(ECO1_DIR)/final.gds $(ECO1_DIR)/final.odb $(ECO1_SRC)/design.json
	signoff run signoff/dwh_top_eco1.toml -j $(SIGNOFF_JOBS) --only parasitics --out $(SIGNOFF_DIR)/dwh_top_eco1_parasitics

# Mutants of the new logic, on a patched copy that keeps its own paths
eco1-mutants: $(ECO1_DIR)/stamps/sources.sha
	python3 scripts/eco_sources.py --out $(ECO1_DIR)/mutants/root --patch $(ECO1_PATCHES) --keep-paths
	cd $(ECO1_DIR)/mutants/root && SIM_COMMAND='$(ECO_MUTANTS_SIM)' python3 $(CURDIR)/scripts/eco_mutants.py \
	  --root . --patch $(CURDIR)/eco/rtl.patch --work ../work --jobs 3

# One check of ours on the ECO, such as eco1-check-reset-check
eco1-check-%: $(ECO1_SRC)/design.json
	$(ECO1_MAKE) $*

eco1-checks: eco1 eco1-parasitics
	$(MAKE) $(call signoff_spef,dwh_tile)
	$(ECO1_MAKE) -k check-floorplan equiv-top scan-tile scan-top reset-check bench-checks slvt gating power flat-timing

eco1-handoff: eco1 eco1-parasitics
	$(MAKE) $(call signoff_spef,dwh_tile)
	$(ECO1_MAKE) handoff

# The tile's own run comes first, because the top's levels check reads it.
eco1-signoff: eco1 eco1-parasitics
	$(MAKE) signoff-tile
	$(ECO1_MAKE) power $(foreach corner,SS FF,$(ECO1_DIR)/metrics/parasitics/dwh_tile/$(corner).spef $(ECO1_DIR)/metrics/parasitics/dwh_top/$(corner).spef)
	signoff run signoff/dwh_top_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/dwh_top_eco1
	$(MAKE) eco1-checks

endif

# Proof that the ECO's netlist, spares left out, equals the patched synthesis
# at every register and port, with the scan enable low
.PHONY: eco1-proof
eco1-proof: $(ECO1_GOLDEN)
	$(MAKE) ECO1_CHECKS=1 TOP_DIR=$(ECO1_DIR) $(ECO1_DIR)/verify/final/dwh_top.equiv.v
	$(ECO_POINTS) --golden $(ECO1_GOLDEN) --candidate $(ECO1_DIR)/verify/final/dwh_top.equiv.v --top dwh_top \
	  --lib $(ECO1_LIBS) --clocks clk hclk --work $(ECO1_DIR)/proof --out $(ECO1_DIR)/proof.json \
	  --threads $(THREADS) --ignore spare_ --expect-equal

# The frozen check's list of what the ECO may change, from the stage's record
.PHONY: eco1-frozen
eco1-frozen: $(ECO1_DIR)/final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --cells $(ECO1_DIR)/reports/eco1_cells.txt --start $(TOP_DIR)/final.def \
	  --flop-groups 'u_cdc.snap_saturated*' 'u_cdc.fabric_saturated*' 'u_drain.made_*' 'u_drain.saturated_*' \
	  --out signoff/dwh_top_eco1.frozen.toml

# Picture of release 1.1 for the README, scaled down from the layout picture
doc/images/dwh_top_eco1.png: $(ECO1_DIR)/final.png
	convert $< -resize 1400x $@
