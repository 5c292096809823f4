# Views that the cluster takes: GDS, LEF, Liberty and SPEF by corner, both
# levels' netlists and the SDC by mode. Each corner's views come from a session
# of their own, from an SDC without the set_driving_cell lines.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff
handoff: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dwh_top_$(c).lib) $(HANDOFF_DIR)/dwh_top.gds \
		$(HANDOFF_DIR)/dwh_tile.v $(HANDOFF_DIR)/dwh_top.func.sdc $(HANDOFF_DIR)/dwh_top.shift.sdc
	cp $(TILE_ABSTRACT)/dwh_tile.lef $(foreach c,$(HANDOFF_CORNERS),$(TILE_ABSTRACT)/dwh_tile_$(c).lib) $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

$(HANDOFF_DIR)/dwh_top.%.sdc: constraints/dwh_top.%.sdc constraints/dwh_top.common.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/dwh_top.common.sdc > $(@D)/dwh_top.common.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/dwh_top_%.lib: $(TOP_DIR)/final.odb $(HANDOFF_DIR)/dwh_top.func.sdc flow/top/handoff.tcl \
		$(TILE_ABSTRACT)/dwh_tile_%.lib
	$(call layout,flow/top/handoff.tcl,$(HANDOFF_DIR)/logs/handoff_$*.log)

$(HANDOFF_DIR)/dwh_top_%.lib: export FLOW_DIR := flow
$(HANDOFF_DIR)/dwh_top_%.lib: export RESULTS_DIR := $(HANDOFF_DIR)
$(HANDOFF_DIR)/dwh_top_%.lib: export HANDOFF_DB := $(TOP_DIR)/final.odb
$(HANDOFF_DIR)/dwh_top_%.lib: export HANDOFF_SDC := $(HANDOFF_DIR)/dwh_top.func.sdc
$(HANDOFF_DIR)/dwh_top_%.lib: export CORNER = $*
$(HANDOFF_DIR)/dwh_top_%.lib: export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_ABSTRACT)/dwh_tile.lef
$(HANDOFF_DIR)/dwh_top_%.lib: export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_ABSTRACT)/dwh_tile_$*.lib

$(HANDOFF_DIR)/dwh_top.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dwh_tile.v: $(TILE_DIR)/final.odb tools/netlist.tcl
	$(MAKE) $(TILE_VERIFY)/6_route/dwh_tile.v
	cp $(TILE_VERIFY)/6_route/dwh_tile.v $@
