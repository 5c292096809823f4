# Views that the cluster takes: GDS, LEF, Liberty by corner, both levels'
# netlists and parasitics, the SDC by mode and the power figures with their
# activity. Every view is read from the final layouts and from the sign-off's
# extraction of each level (its parasitics check, run alone once a layout, as
# flow/signoff.mk builds it), so that the views come before the full sign-off.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_SPEF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/dwh_top_parasitics
HANDOFF_TILE_SIGNOFF ?= $(BUILD)/signoff/dwh_tile_parasitics
HANDOFF_TOP_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_ABSTRACT)/dwh_tile.lef

HANDOFF_VIEWS := $(HANDOFF_DIR)/dwh_top.gds $(HANDOFF_DIR)/dwh_top.lef \
  $(HANDOFF_DIR)/dwh_top.v $(HANDOFF_DIR)/dwh_tile.v \
  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dwh_top_$(c).lib) \
  $(foreach c,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_DIR)/dwh_top_$(c).spef $(HANDOFF_DIR)/dwh_tile_$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/dwh_top.$(m).sdc) $(HANDOFF_DIR)/dwh_top.sram_arcs.txt
HANDOFF_CHECKS := $(HANDOFF_WORK)/gds.ok $(HANDOFF_WORK)/views.ok \
  $(foreach m,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(m).ok) \
  $(foreach c,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_WORK)/timing_$(c).ok)

.PHONY: handoff handoff-views handoff-power handoff-checks

handoff: handoff-views handoff-power handoff-checks
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/power

handoff-views: $(HANDOFF_VIEWS)
handoff-checks: $(HANDOFF_CHECKS)

# Port references
# The SDC's helper picks, for each clock, the register nearest the tree's mean
# arrival. It is run once a mode on the final layout with the sign-off's slow
# parasitics, and the pin it picks is written into the hand-off SDC, so that
# the file reads nothing outside itself.
$(HANDOFF_WORK)/dwh_top.%.reference: $(TOP_DIR)/final.odb $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef \
		constraints/dwh_top.%.sdc constraints/dwh_top.common.sdc scripts/handoff_sdc.tcl $(TILE_ABSTRACT)/dwh_tile_SS.lib
	$(call layout,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/reference_$*.log)

$(HANDOFF_WORK)/dwh_top.%.reference: export FLOW_DIR := flow
$(HANDOFF_WORK)/dwh_top.%.reference: export CORNER := SS
$(HANDOFF_WORK)/dwh_top.%.reference: export ADDITIONAL_LEFS := $(HANDOFF_TOP_LEFS)
$(HANDOFF_WORK)/dwh_top.%.reference: export ADDITIONAL_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_ABSTRACT)/dwh_tile_SS.lib
$(HANDOFF_WORK)/dwh_top.%.reference: export HANDOFF_DB := $(TOP_DIR)/final.odb
$(HANDOFF_WORK)/dwh_top.%.reference: export HANDOFF_SPEF := $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef
$(HANDOFF_WORK)/dwh_top.%.reference: export HANDOFF_MODE_SDC = constraints/dwh_top.$*.sdc
$(HANDOFF_WORK)/dwh_top.%.reference: export HANDOFF_REFERENCE = $@

# SDC by mode
# The hand-off file keeps the driving cells. The views are written from a copy
# without them, because the timing model would count the clock port's driver
# into every arc.
$(HANDOFF_DIR)/dwh_top.%.sdc: $(HANDOFF_WORK)/dwh_top.%.reference constraints/dwh_top.%.sdc \
		constraints/dwh_top.common.sdc scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --sdc constraints/dwh_top.$*.sdc --reference $< --mode $* --out $@

$(HANDOFF_WORK)/dwh_top.%.views.sdc: $(HANDOFF_DIR)/dwh_top.%.sdc scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --strip-driving-cells $< --out $@

# Liberty, LEF and the top's netlist
# One corner a session, each with the sign-off's parasitics of its corner.
# The SS session also writes the netlist, the LEF and the pin table that the
# view check compares with.
HANDOFF_TOP_EXTRAS := $(HANDOFF_DIR)/dwh_top.v $(HANDOFF_DIR)/dwh_top.lef $(HANDOFF_WORK)/dwh_top.pins

$(HANDOFF_TOP_EXTRAS): $(HANDOFF_DIR)/dwh_top_SS.lib

$(HANDOFF_DIR)/dwh_top_%.lib: $(TOP_DIR)/final.odb $(HANDOFF_WORK)/dwh_top.func.views.sdc \
		$(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef flow/top/handoff.tcl flow/common/read_kit.tcl $(TILE_ABSTRACT)/dwh_tile_%.lib
	$(call layout,flow/top/handoff.tcl,$(HANDOFF_WORK)/logs/views_$*.log)

$(HANDOFF_DIR)/dwh_top_%.lib: export FLOW_DIR := flow
$(HANDOFF_DIR)/dwh_top_%.lib: export RESULTS_DIR := $(HANDOFF_DIR)
$(HANDOFF_DIR)/dwh_top_%.lib: export WORK_DIR := $(HANDOFF_WORK)
$(HANDOFF_DIR)/dwh_top_%.lib: export HANDOFF_DB := $(TOP_DIR)/final.odb
$(HANDOFF_DIR)/dwh_top_%.lib: export HANDOFF_SDC := $(HANDOFF_WORK)/dwh_top.func.views.sdc
$(HANDOFF_DIR)/dwh_top_%.lib: export HANDOFF_SPEF = $(HANDOFF_TOP_SIGNOFF)/parasitics/$*.spef
$(HANDOFF_DIR)/dwh_top_%.lib: export CORNER = $*
$(HANDOFF_DIR)/dwh_top_%.lib: export ADDITIONAL_LEFS := $(HANDOFF_TOP_LEFS)
$(HANDOFF_DIR)/dwh_top_%.lib: export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_ABSTRACT)/dwh_tile_$*.lib

# Ports whose arcs rest on the SRAM's typical-only view, by corner
$(HANDOFF_DIR)/dwh_top.sram_arcs.txt: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dwh_top_$(c).lib)
	for corner in $(HANDOFF_CORNERS); do sed "s/^/$$corner /" $(HANDOFF_WORK)/sram_arcs_$$corner.txt; done > $@
	@cat $@

# The tile's netlist
$(HANDOFF_DIR)/dwh_tile.v: $(TILE_DIR)/final.odb scripts/handoff_netlist.tcl
	$(call layout,scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/logs/netlist_tile.log)

$(HANDOFF_DIR)/dwh_tile.v: export NETLIST_DB := $(TILE_DIR)/final.odb
$(HANDOFF_DIR)/dwh_tile.v: export NETLIST_OUT := $(HANDOFF_DIR)/dwh_tile.v

# Parasitics, as the sign-off's parasitics check of each level extracted them
$(HANDOFF_DIR)/dwh_top_%.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dwh_tile_%.spef: $(HANDOFF_TILE_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@

# GDS
# The layout flow's final.gds is already merged with the kit's cells and the
# tile's GDS. The check reads the copy and fails if any cell that the DEF
# places, or the tile's own cells, came over as an empty reference.
$(HANDOFF_DIR)/dwh_top.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_WORK)/gds.ok: $(HANDOFF_DIR)/dwh_top.gds $(TOP_DIR)/final.def $(TILE_DIR)/final.def scripts/handoff_check_gds.py
	@mkdir -p $(@D)
	python3 scripts/handoff_check_gds.py --gds $< --top dwh_top --def $(TOP_DIR)/final.def $(TILE_DIR)/final.def \
	  --empty fakeram_256x128 --report $(HANDOFF_WORK)/gds.txt
	@touch $@

# Power
# The 'power' target writes these, with the ratios that it checks, and they
# are copied as they stand.
HANDOFF_POWER_RUNS := idle half workload
HANDOFF_POWER_FILES := window netlist.saif power.rpt power.summary power.sram.rpt power.json

handoff-power: power
	@mkdir -p $(HANDOFF_DIR)/power
	@for run in $(HANDOFF_POWER_RUNS); do for kind in $(HANDOFF_POWER_FILES); do \
	  file=$(METRICS)/power/$$run.$$kind; \
	  [ -s $$file ] || { echo "handoff: $$file is missing: run 'make power' first" >&2; exit 1; }; \
	  cp $$file $(HANDOFF_DIR)/power/; \
	done; done
	@[ -s $(METRICS)/power.txt ] || { echo "handoff: $(METRICS)/power.txt is missing" >&2; exit 1; }
	cp $(METRICS)/power.txt $(METRICS)/power.json $(HANDOFF_DIR)/power/

# Checks
# Each SDC is read on the final netlist in a fresh session, once as the source
# files give it and once as handed off, and both must give the same clocks and
# endpoint counts, with no warning from the hand-off file.
HANDOFF_NETLIST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_ABSTRACT)/dwh_tile_SS.lib

$(HANDOFF_WORK)/sdc_%.ok: $(HANDOFF_WORK)/sdc_%.source.txt $(HANDOFF_WORK)/sdc_%.handoff.txt scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --compare $(HANDOFF_WORK)/sdc_$*.source.txt $(HANDOFF_WORK)/sdc_$*.handoff.txt \
	  --log $(HANDOFF_WORK)/logs/sdc_$*.handoff.log
	@touch $@

$(HANDOFF_WORK)/sdc_%.source.txt: $(HANDOFF_DIR)/dwh_top.v constraints/dwh_top.%.sdc scripts/handoff_sdc_check.tcl
	$(call layout,scripts/handoff_sdc_check.tcl,$(HANDOFF_WORK)/logs/sdc_$*.source.log)

$(HANDOFF_WORK)/sdc_%.handoff.txt: $(HANDOFF_DIR)/dwh_top.v $(HANDOFF_DIR)/dwh_top.%.sdc scripts/handoff_sdc_check.tcl
	$(call layout,scripts/handoff_sdc_check.tcl,$(HANDOFF_WORK)/logs/sdc_$*.handoff.log)

$(HANDOFF_WORK)/sdc_%.source.txt: export CHECK_SDC = constraints/dwh_top.$*.sdc
$(HANDOFF_WORK)/sdc_%.handoff.txt: export CHECK_SDC = $(HANDOFF_DIR)/dwh_top.$*.sdc
$(HANDOFF_WORK)/sdc_%.txt: export CHECK_SUMMARY = $@
$(HANDOFF_WORK)/sdc_%.txt: export CHECK_NETLIST := $(HANDOFF_DIR)/dwh_top.v
$(HANDOFF_WORK)/sdc_%.txt: export FLOW_DIR := flow
$(HANDOFF_WORK)/sdc_%.txt: export CORNER := SS
$(HANDOFF_WORK)/sdc_%.txt: export ADDITIONAL_LIBS = $(HANDOFF_NETLIST_LIBS)
$(HANDOFF_WORK)/sdc_%.txt: export ADDITIONAL_LEFS := $(HANDOFF_TOP_LEFS)

# LEF and netlist against the database
$(HANDOFF_WORK)/views.ok: $(HANDOFF_WORK)/views.txt $(HANDOFF_WORK)/dwh_top.pins scripts/handoff_check_views.py
	python3 scripts/handoff_check_views.py --database $(HANDOFF_WORK)/dwh_top.pins --views $<
	@touch $@

$(HANDOFF_WORK)/views.txt: $(HANDOFF_DIR)/dwh_top.lef $(HANDOFF_DIR)/dwh_top.v scripts/handoff_check_views.tcl
	$(call layout,scripts/handoff_check_views.tcl,$(HANDOFF_WORK)/logs/views_check.log)

$(HANDOFF_WORK)/views.txt: export FLOW_DIR := flow
$(HANDOFF_WORK)/views.txt: export CORNER := SS
$(HANDOFF_WORK)/views.txt: export ADDITIONAL_LEFS := $(HANDOFF_TOP_LEFS)
$(HANDOFF_WORK)/views.txt: export ADDITIONAL_LIBS = $(HANDOFF_NETLIST_LIBS)
$(HANDOFF_WORK)/views.txt: export CHECK_LEF := $(HANDOFF_DIR)/dwh_top.lef
$(HANDOFF_WORK)/views.txt: export CHECK_NETLIST := $(HANDOFF_DIR)/dwh_top.v
$(HANDOFF_WORK)/views.txt: export CHECK_OUT := $(HANDOFF_WORK)/views.txt

# Port timing, the top's Liberty view against flat timing
# Flat timing reads both levels' netlists and the hand-off parasitics with
# the func SDC, and keeps each port's worst slack and the reference pins'
# arrivals; it runs as sign-off times (with clock reconvergence pessimism
# removal) and once without that credit, which a view without a clock tree
# cannot hold. The Liberty view is then timed in a wrapper with the same SDC,
# each reference pin's arrival written into the port delays.
# Bars: the view may read no more than 10 ps better than flat timing, so that
# integration accepts no failing path; and it may differ from flat timing
# without the credit by 15 ps either way (2% of the 740.7 ps period), the
# view's own modelling error. Ports bounded only by a latency-free
# set_max_delay are listed apart: a view's arcs hold the tree's latency, so
# integration times them on the netlist.
HANDOFF_OPTIMISM_LIMIT_PS ?= 10
HANDOFF_MODEL_LIMIT_PS ?= 15

$(HANDOFF_WORK)/timing_%.ok: $(HANDOFF_WORK)/flat_%.txt $(HANDOFF_WORK)/nocrpr_%.txt $(HANDOFF_WORK)/model_%.txt \
		scripts/handoff_compare_timing.py
	python3 scripts/handoff_compare_timing.py --flat $(HANDOFF_WORK)/flat_$*.txt \
	  --flat-no-crpr $(HANDOFF_WORK)/nocrpr_$*.txt --model $(HANDOFF_WORK)/model_$*.txt \
	  --sdc $(HANDOFF_DIR)/dwh_top.func.sdc --corner $* --optimism-limit $(HANDOFF_OPTIMISM_LIMIT_PS) \
	  --model-limit $(HANDOFF_MODEL_LIMIT_PS) --report $(HANDOFF_WORK)/timing_$*.rpt
	@touch $@

$(HANDOFF_WORK)/flat_%.txt: $(HANDOFF_DIR)/dwh_top.v $(HANDOFF_DIR)/dwh_tile.v $(HANDOFF_DIR)/dwh_top_%.spef \
		$(HANDOFF_DIR)/dwh_tile_%.spef $(HANDOFF_DIR)/dwh_top.func.sdc scripts/handoff_port_timing.tcl
	$(call layout,scripts/handoff_port_timing.tcl,$(HANDOFF_WORK)/logs/flat_$*.log)

$(HANDOFF_WORK)/nocrpr_%.txt: $(HANDOFF_DIR)/dwh_top.v $(HANDOFF_DIR)/dwh_tile.v $(HANDOFF_DIR)/dwh_top_%.spef \
		$(HANDOFF_DIR)/dwh_tile_%.spef $(HANDOFF_DIR)/dwh_top.func.sdc scripts/handoff_port_timing.tcl
	$(call layout,scripts/handoff_port_timing.tcl,$(HANDOFF_WORK)/logs/nocrpr_$*.log)

$(HANDOFF_WORK)/model_%.txt: $(HANDOFF_DIR)/dwh_top_%.lib $(HANDOFF_WORK)/flat_%.txt $(HANDOFF_DIR)/dwh_top.v \
		$(HANDOFF_DIR)/dwh_top.func.sdc scripts/handoff_port_timing.tcl
	$(call layout,scripts/handoff_port_timing.tcl,$(HANDOFF_WORK)/logs/model_$*.log)

$(HANDOFF_WORK)/flat_%.txt: export TIMING_VIEW := flat
$(HANDOFF_WORK)/flat_%.txt: export TIMING_CRPR := 1
$(HANDOFF_WORK)/nocrpr_%.txt: export TIMING_VIEW := flat
$(HANDOFF_WORK)/nocrpr_%.txt: export TIMING_CRPR := 0
$(HANDOFF_WORK)/model_%.txt: export TIMING_VIEW := model
$(HANDOFF_WORK)/model_%.txt: export TIMING_MODEL = $(HANDOFF_DIR)/dwh_top_$*.lib
$(HANDOFF_WORK)/model_%.txt: export TIMING_REFERENCE = $(HANDOFF_WORK)/flat_$*.txt
$(HANDOFF_WORK)/flat_%.txt $(HANDOFF_WORK)/nocrpr_%.txt $(HANDOFF_WORK)/model_%.txt: export TIMING_OUT = $@
$(HANDOFF_WORK)/flat_%.txt $(HANDOFF_WORK)/model_%.txt: export CORNER = $*
$(HANDOFF_WORK)/nocrpr_%.txt: export CORNER = $*
$(HANDOFF_WORK)/flat_%.txt $(HANDOFF_WORK)/nocrpr_%.txt $(HANDOFF_WORK)/model_%.txt: export TIMING_SDC := $(HANDOFF_DIR)/dwh_top.func.sdc
$(HANDOFF_WORK)/flat_%.txt $(HANDOFF_WORK)/nocrpr_%.txt $(HANDOFF_WORK)/model_%.txt: export TIMING_TOP_NETLIST := $(HANDOFF_DIR)/dwh_top.v
$(HANDOFF_WORK)/flat_%.txt $(HANDOFF_WORK)/nocrpr_%.txt: export TIMING_TILE_NETLIST := $(HANDOFF_DIR)/dwh_tile.v
$(HANDOFF_WORK)/flat_%.txt: export TIMING_TOP_SPEF = $(HANDOFF_DIR)/dwh_top_$*.spef
$(HANDOFF_WORK)/flat_%.txt: export TIMING_TILE_SPEF = $(HANDOFF_DIR)/dwh_tile_$*.spef
$(HANDOFF_WORK)/nocrpr_%.txt: export TIMING_TOP_SPEF = $(HANDOFF_DIR)/dwh_top_$*.spef
$(HANDOFF_WORK)/nocrpr_%.txt: export TIMING_TILE_SPEF = $(HANDOFF_DIR)/dwh_tile_$*.spef

.PRECIOUS: $(HANDOFF_WORK)/dwh_top.%.reference $(HANDOFF_WORK)/dwh_top.%.views.sdc $(HANDOFF_WORK)/flat_%.txt \
  $(HANDOFF_WORK)/nocrpr_%.txt \
  $(HANDOFF_WORK)/model_%.txt $(HANDOFF_WORK)/sdc_%.source.txt $(HANDOFF_WORK)/sdc_%.handoff.txt
