# Project targets of Lujanto-DWH: SLVT share, gated flops, power ratios and flat timing.
# Every target reads the furthest layout of each level, or its synthesized netlist
# before there is one, and writes under build/metrics.

include tools/metrics.mk

METRICS := $(BUILD)/metrics
.PHONY: slvt gating slvt-tile gating-tile power flat-timing metrics-views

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

# The tile alone, for its sign-off, which runs before the top exists
slvt-tile: $(METRICS_TILE_NETLIST)
	@mkdir -p $(METRICS)
	python3 scripts/slvt_share.py --netlist $^ --top dwh_tile --liberty $(METRICS_LIBS) \
	  --max-pct $(SLVT_MAX_PCT) --report $(METRICS)/slvt_tile.txt

gating-tile: $(METRICS_TILE_NETLIST)
	@mkdir -p $(METRICS)
	python3 scripts/gated_flops.py --netlist $^ --top dwh_tile --liberty $(METRICS_LIBS) \
	  --min-pct 90 --report $(METRICS)/gating_tile.txt

# Flat timing
# One session a corner and mode, as the sign-off times them. Use make -k to see
# all four when one fails. On the final layouts the levels take the sign-off's
# parasitics of each corner (FLAT_PARASITICS = signoff), which make takes
# from a run of each level's parasitics check alone. Our own extraction of
# the views keeps the coupling capacitance and read the top's long legs 20
# to 30 ps slower than the sign-off's (runs/ record 14); it serves the earlier stages (views).
FLAT_PARASITICS ?= signoff
FLAT_SIGNOFF_DIR := $(METRICS)/parasitics
FLAT_SPEF_INPUTS := $(if $(filter signoff,$(FLAT_PARASITICS)), \
  $(foreach level,dwh_tile dwh_top,$(foreach corner,SS FF,$(FLAT_SIGNOFF_DIR)/$(level)/$(corner).spef)), \
  $(METRICS)/views/dwh_tile.spef $(METRICS)/views/dwh_top.spef)
FLAT_RUNS := SS_func SS_shift FF_func FF_shift

# The sign-off's parasitics, copied out of its folders, which the copies of
# the project for planted faults leave out. They come from a run of each
# level's parasitics check alone, ahead of the full sign-off (flow/signoff.mk).
SIGNOFF_PARASITICS_dwh_tile ?= $(BUILD)/signoff/dwh_tile_parasitics/parasitics
SIGNOFF_PARASITICS_dwh_top  ?= $(BUILD)/signoff/dwh_top_parasitics/parasitics

.SECONDEXPANSION:
$(FLAT_SIGNOFF_DIR)/%.spef: $$(SIGNOFF_PARASITICS_$$(*D))/$$(*F).spef
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/signoff/%.spef:
	@echo "flat timing: $@ is missing and has no rule here: run 'make signoff-parasitics'" >&2; exit 1

flat-timing: $(foreach run,$(FLAT_RUNS),$(METRICS)/flat/$(run).done)
	@cat $(foreach run,$(FLAT_RUNS),$(METRICS)/flat/$(run).txt)

$(METRICS)/flat/%.done: $(METRICS)/views/dwh_tile.v $(METRICS)/views/dwh_top.v $(FLAT_SPEF_INPUTS) \
		constraints/dwh_top.func.sdc constraints/dwh_top.shift.sdc constraints/dwh_top.common.sdc scripts/flat_timing.tcl
	@mkdir -p $(@D)
	$(call layout,scripts/flat_timing.tcl,$(METRICS)/logs/flat_$*.log)
	@touch $@

$(METRICS)/flat/%.done: export FLAT_STEP := check
$(METRICS)/flat/%.done: export CORNER = $(word 1,$(subst _, ,$*))
$(METRICS)/flat/%.done: export FLAT_SDC = constraints/dwh_top.$(word 2,$(subst _, ,$*)).sdc
$(METRICS)/flat/%.done: export FLAT_REPORT = $(METRICS)/flat/$*
$(METRICS)/flat/%.done: export FLAT_TILE_NETLIST := $(METRICS)/views/dwh_tile.v
$(METRICS)/flat/%.done: export FLAT_TOP_NETLIST := $(METRICS)/views/dwh_top.v
ifeq ($(FLAT_PARASITICS),signoff)
$(METRICS)/flat/%.done: export FLAT_TILE_SPEF = $(FLAT_SIGNOFF_DIR)/dwh_tile/$(word 1,$(subst _, ,$*)).spef
$(METRICS)/flat/%.done: export FLAT_TOP_SPEF = $(FLAT_SIGNOFF_DIR)/dwh_top/$(word 1,$(subst _, ,$*)).spef
else
$(METRICS)/flat/%.done: export FLAT_TILE_SPEF := $(METRICS)/views/dwh_tile.spef
$(METRICS)/flat/%.done: export FLAT_TOP_SPEF := $(METRICS)/views/dwh_top.spef
endif
$(METRICS)/flat/%.done: export FLAT_TOP_TREE := $(if $(filter %final.def %6_route.def %5_cts.def,$(TOP_LAYOUT)),1,0)
# With the top still unbuilt, the tiles' roots get the slew that the clock
# port's BUFx2 gave them in the tile's own flow (about 20 ps at SS).
$(METRICS)/flat/%.done: export FLAT_TILE_CLOCK_SLEW := 20

# Power ratios
# Each run is simulated at RTL twice: whole, for its pass and its FIGURE window,
# then cut at the window's end with the window's activity dumped. That activity
# is renamed onto both levels' netlists (register outputs, clock gate outputs,
# SRAM pins and the top's inputs) and the timer propagates it through the rest.
POWER_RUNS := idle half workload
POWER_DIR := $(METRICS)/power
POWER_INPUTS := netlists and parasitics written from $(TOP_LAYOUT) and $(TILE_LAYOUT)

power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.json)
	python3 scripts/power_ratios.py ratios --dir $(POWER_DIR) --inputs '$(POWER_INPUTS)' \
	  --out $(METRICS)/power.txt --json $(METRICS)/power.json

POWER_BENCH := rtl/files.f tb/bench.f tb/dwh_tb.sv tb/dwh_tb_pkg.sv $(TOP_RTL) tb/models/fakeram_256x128.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv

$(POWER_DIR)/%.window: $(POWER_BENCH) scripts/power_ratios.py
	$(call simulate_rtl,$*,$(POWER_DIR)/$*.rtl.log)
	python3 scripts/power_ratios.py window --run $* --log $(POWER_DIR)/$*.rtl.log --out $@

$(POWER_DIR)/%.rtl.saif: $(POWER_DIR)/%.window
	$(call simulate_activity,$*,$<,$@,$(POWER_DIR)/$*.activity.log)

$(POWER_DIR)/%.netlist.saif $(POWER_DIR)/%.activity.json &: $(POWER_DIR)/%.rtl.saif $(POWER_DIR)/%.window \
		$(TILE_VIEWS) $(TOP_VIEWS) scripts/power_ratios.py scripts/slvt_share.py
	python3 scripts/power_ratios.py annotate --window $(POWER_DIR)/$*.window --rtl-log $(POWER_DIR)/$*.rtl.log \
	  --log $(POWER_DIR)/$*.activity.log --saif $< --scope dwh_tb/dut \
	  --netlist $(METRICS)/views/dwh_tile.v $(METRICS)/views/dwh_top.v --top dwh_top \
	  --liberty $(METRICS_LIBS) --macro fakeram_256x128 \
	  --out-saif $(POWER_DIR)/$*.netlist.saif --out-missing $(POWER_DIR)/$*.missing --out $(POWER_DIR)/$*.activity.json

$(POWER_DIR)/%.power.json: $(POWER_DIR)/%.netlist.saif $(TILE_VIEWS) $(TOP_VIEWS) scripts/power_ratios.tcl
	$(call layout,scripts/power_ratios.tcl,$(METRICS)/logs/power_$*.log)

.PRECIOUS: $(POWER_DIR)/%.window $(POWER_DIR)/%.rtl.saif $(POWER_DIR)/%.netlist.saif $(POWER_DIR)/%.activity.json
$(POWER_DIR)/%.power.json: export POWER_TILE_NETLIST := $(METRICS)/views/dwh_tile.v
$(POWER_DIR)/%.power.json: export POWER_TILE_SPEF := $(METRICS)/views/dwh_tile.spef
$(POWER_DIR)/%.power.json: export POWER_TOP_NETLIST := $(METRICS)/views/dwh_top.v
$(POWER_DIR)/%.power.json: export POWER_TOP_SPEF := $(METRICS)/views/dwh_top.spef
$(POWER_DIR)/%.power.json: export POWER_TREE := $(if $(filter %final.def %6_route.def %5_cts.def,$(TOP_LAYOUT)),1,0)
$(POWER_DIR)/%.power.json: export POWER_SDC := constraints/dwh_top.func.sdc
$(POWER_DIR)/%.power.json: export POWER_SAIF = $(POWER_DIR)/$*.netlist.saif
$(POWER_DIR)/%.power.json: export POWER_REPORT = $(POWER_DIR)/$*.power
