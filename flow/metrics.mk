# Project targets of Lujanto-DWH: SLVT share, gated flops, power ratios and flat timing.
# Every target reads the furthest layout of each level, or its synthesized netlist
# before there is one, and writes under build/metrics.

include tools/metrics.mk

METRICS := $(BUILD)/metrics
.PHONY: slvt gating power flat-timing metrics-views

# Inputs
TILE_LAYOUT ?= $(firstword $(wildcard $(TILE_DIR)/final.def $(TILE_DIR)/6_route.def $(TILE_DIR)/5_cts.def $(TILE_DIR)/4_place.def))
TOP_LAYOUT  ?= $(firstword $(wildcard $(TOP_DIR)/final.def $(TOP_DIR)/6_route.def $(TOP_DIR)/5_cts.def $(TOP_DIR)/4_place.def))

METRICS_TILE_NETLIST := $(if $(TILE_LAYOUT),$(METRICS)/views/dwh_tile.v,$(TILE_SYNTH)/dwh_tile.v)
METRICS_TOP_NETLIST  := $(if $(TOP_LAYOUT),$(METRICS)/views/dwh_top.v,$(TOP_SYNTH)/dwh_top.v)

METRICS_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                  INVBUF_$(vt)_TT_nldm_220122.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                  AO_$(vt)_TT_nldm_211120.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib)) \
                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Level views
# Each level's netlist and SPEF are written from its DEF. A routed level is
# extracted, an earlier one gets the placement estimate.
metrics-views: $(METRICS)/views/dwh_tile.spef $(METRICS)/views/dwh_top.spef

$(METRICS)/views/dwh_%.v $(METRICS)/views/dwh_%.spef &: $(METRICS)/views/dwh_%.sha
	$(call layout,scripts/flat_timing.tcl,$(METRICS)/logs/views_$*.log)

$(METRICS)/views/dwh_tile.sha: $(TILE_LAYOUT) scripts/flat_timing.tcl flow/common/read_kit.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION))
$(METRICS)/views/dwh_top.sha: $(TOP_LAYOUT) $(TILE_DIR)/abstract/dwh_tile.lef scripts/flat_timing.tcl flow/common/read_kit.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

TILE_VIEWS := $(METRICS)/views/dwh_tile.v $(METRICS)/views/dwh_tile.spef
TOP_VIEWS  := $(METRICS)/views/dwh_top.v $(METRICS)/views/dwh_top.spef
$(TILE_VIEWS): export VIEW_DEF := $(TILE_LAYOUT)
$(TILE_VIEWS): export VIEW_ROUTED := $(if $(filter %6_route.def %final.def,$(TILE_LAYOUT)),1,0)
$(TILE_VIEWS): export VIEW_OUT := $(METRICS)/views/dwh_tile
$(TOP_VIEWS): export VIEW_DEF := $(TOP_LAYOUT)
$(TOP_VIEWS): export VIEW_ROUTED := $(if $(filter %6_route.def %final.def,$(TOP_LAYOUT)),1,0)
$(TOP_VIEWS): export VIEW_OUT := $(METRICS)/views/dwh_top
$(TOP_VIEWS): export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_DIR)/abstract/dwh_tile.lef
$(TOP_VIEWS): export ADDITIONAL_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
$(TILE_VIEWS) $(TOP_VIEWS): export FLAT_STEP := views
$(TILE_VIEWS) $(TOP_VIEWS): export FLOW_DIR := flow
$(TILE_VIEWS) $(TOP_VIEWS): export CORNER := TT

# SLVT share and gated flops
slvt: $(METRICS_TILE_NETLIST) $(METRICS_TOP_NETLIST)
	@mkdir -p $(METRICS)
	python3 scripts/slvt_share.py --netlist $^ --top dwh_top --liberty $(METRICS_LIBS) \
	  --max-pct $(SLVT_MAX_PCT) --report $(METRICS)/slvt.txt

gating: $(METRICS_TILE_NETLIST) $(METRICS_TOP_NETLIST)
	@mkdir -p $(METRICS)
	python3 scripts/gated_flops.py --netlist $^ --top dwh_top --liberty $(METRICS_LIBS) \
	  --min-pct 90 --report $(METRICS)/gating.txt

# Flat timing
# One session a corner and mode, as the sign-off times them. Use make -k to see
# all four when one fails.
FLAT_RUNS := SS_func SS_shift FF_func FF_shift
flat-timing: $(foreach run,$(FLAT_RUNS),$(METRICS)/flat/$(run).done)
	@cat $(foreach run,$(FLAT_RUNS),$(METRICS)/flat/$(run).txt)

$(METRICS)/flat/%.done: $(METRICS)/views/dwh_tile.spef $(METRICS)/views/dwh_top.spef \
		constraints/dwh_top.func.sdc constraints/dwh_top.shift.sdc constraints/dwh_top.common.sdc scripts/flat_timing.tcl
	@mkdir -p $(@D)
	$(call layout,scripts/flat_timing.tcl,$(METRICS)/logs/flat_$*.log)
	@touch $@

$(METRICS)/flat/%.done: export FLAT_STEP := check
$(METRICS)/flat/%.done: export CORNER = $(word 1,$(subst _, ,$*))
$(METRICS)/flat/%.done: export FLAT_SDC = constraints/dwh_top.$(word 2,$(subst _, ,$*)).sdc
$(METRICS)/flat/%.done: export FLAT_REPORT = $(METRICS)/flat/$*
$(METRICS)/flat/%.done: export FLAT_TILE_NETLIST := $(METRICS)/views/dwh_tile.v
$(METRICS)/flat/%.done: export FLAT_TILE_SPEF := $(METRICS)/views/dwh_tile.spef
$(METRICS)/flat/%.done: export FLAT_TOP_NETLIST := $(METRICS)/views/dwh_top.v
$(METRICS)/flat/%.done: export FLAT_TOP_SPEF := $(METRICS)/views/dwh_top.spef
$(METRICS)/flat/%.done: export FLAT_TOP_TREE := $(if $(filter %final.def %6_route.def %5_cts.def,$(TOP_LAYOUT)),1,0)
# With the top still unbuilt, the tiles' roots get the slew that the clock
# port's BUFx2 gave them in the tile's own flow (about 20 ps at SS).
$(METRICS)/flat/%.done: export FLAT_TILE_CLOCK_SLEW := 20

# Power ratios
# Activity comes from a gate-level simulation of both levels' layout netlists,
# windowed on the bench's own FIGURE times (found by a quick RTL run first).
POWER_RUNS := idle half workload
POWER_DIR := $(METRICS)/power

power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.json)
	python3 scripts/power_ratios.py ratios --dir $(POWER_DIR) --out $(METRICS)/power.txt

$(POWER_DIR)/%.window: rtl/files.f tb/bench.f tb/dwh_tb.sv tb/dwh_tb_pkg.sv $(TOP_RTL) tb/models/fakeram_256x128.sv scripts/power_ratios.py
	$(call simulate_rtl,$*,$(POWER_DIR)/$*.rtl.log)
	python3 scripts/power_ratios.py window --run $* --log $(POWER_DIR)/$*.rtl.log --out $@

# Kit cell models, one copy for each flavour
METRICS_CELLS := $(METRICS)/cells
$(METRICS_CELLS)/models.f:
	@mkdir -p $(@D)
	for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do \
	  for flavour in R L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$model > $(@D)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	ls $(abspath $(@D))/asap7sc7p5t_*.v > $@

$(POWER_DIR)/gates.f: $(METRICS_CELLS)/models.f $(METRICS)/views/dwh_tile.v $(METRICS)/views/dwh_top.v
	@mkdir -p $(@D)
	printf '%s\n' tb/models/fakeram_256x128.sv $(METRICS)/views/dwh_top.v $(METRICS)/views/dwh_tile.v \
	  '-f tb/bench.f' '-f $(METRICS_CELLS)/models.f' > $@

# The dump of a full run is a few GB, so it is removed once its power is read.
$(POWER_DIR)/%.power.json: $(POWER_DIR)/%.window $(POWER_DIR)/gates.f $(METRICS)/views/dwh_tile.spef \
		$(METRICS)/views/dwh_top.spef scripts/power_ratios.tcl scripts/power_ratios.py
	$(call simulate_gates,$(POWER_DIR)/gates.f,$*,$<,$(POWER_DIR)/$*.vcd,$(POWER_DIR)/$*.saif,$(POWER_DIR)/$*.gates.log)
	python3 scripts/power_ratios.py activity --window $< --log $(POWER_DIR)/$*.gates.log \
	  --saif $(POWER_DIR)/$*.saif --out $(POWER_DIR)/$*.activity.json
	$(call layout,scripts/power_ratios.tcl,$(METRICS)/logs/power_$*.log)
	rm -f $(POWER_DIR)/$*.vcd

.PRECIOUS: $(POWER_DIR)/%.window
$(POWER_DIR)/%.power.json: export POWER_TILE_NETLIST := $(METRICS)/views/dwh_tile.v
$(POWER_DIR)/%.power.json: export POWER_TILE_SPEF := $(METRICS)/views/dwh_tile.spef
$(POWER_DIR)/%.power.json: export POWER_TOP_NETLIST := $(METRICS)/views/dwh_top.v
$(POWER_DIR)/%.power.json: export POWER_TOP_SPEF := $(METRICS)/views/dwh_top.spef
$(POWER_DIR)/%.power.json: export POWER_SDC := constraints/dwh_top.func.sdc
$(POWER_DIR)/%.power.json: export POWER_VCD = $(POWER_DIR)/$*.vcd
$(POWER_DIR)/%.power.json: export POWER_WINDOW = $(POWER_DIR)/$*.window
$(POWER_DIR)/%.power.json: export POWER_SCOPE := dwh_tb/dut
$(POWER_DIR)/%.power.json: export POWER_REPORT = $(POWER_DIR)/$*.power
