# Tool commands of the flow. Everything outside tools/ calls these variables and
# never names a tool, so a change of tools stays in this folder.

SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# Layout hooks
# Keeping a net to a range of layers is a command of the layout tool's own.
LAYOUT_LONG_NET_HOOK := tools/hooks/long_net_layers.tcl
# A forecast of the detailed route from a placed design is also the tool's own.
LAYOUT_ROUTABILITY_HOOK := tools/hooks/routability.tcl
# Repair rounds on a routed database, each routed and extracted again, are the tool's own.
LAYOUT_ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl

# Changed points of a functional ECO, found and proved by the equivalence checker
ECO_POINTS := python3 tools/eco_points.py

# Synthesis
# The leakage price keeps the SLVT share near a quarter of the cells, below the
# limit of 35%, at a cost of about 5% in area (0.04, the default, gave 54%).
SYNTH_FIGURES ?= leak_price 0.3

# $(call synthesize,top,sources,sdc,out_dir,black_boxes,macro_libs,macro_lefs)
define synthesize
	@mkdir -p $(4)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_MACRO_LEFS='$(7)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SLVT_MAX_PCT='$(SLVT_MAX_PCT)' \
	SYNTH_FIGURES='$(SYNTH_FIGURES)' \
	PLATFORM_DIR='$(PLATFORM_DIR)' THREADS='$(THREADS)' \
	gatesyn --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	  || { tail -n 30 $(4)/synth.log; exit 1; }
	@cat $(4)/counts.txt
endef

# Layout
# $(call layout,script,log) runs one stage script with the stage's variables exported.
define layout
	@mkdir -p $(dir $(2))
	laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -n 40 $(2); exit 1; }
endef
