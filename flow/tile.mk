# dwh_tile layout, stage by stage. Each stage reads the database of the one before
# and is redone when the content of its inputs or settings changes.

# Size
# Synthesis gives A of cell area and F flops. Each DFFHQNx1 grows by 0.073 um2
# when it becomes SDFHx1, and the clock tree, port buffers and repair add about
# 15% on this kit. At 70% utilization the core then needs
#   (A + 0.073 F) * 1.15 / 0.70
# The first synthesis (A = 2,408 um2, F = 3,812) gives 4,413 um2, a 66.4 um
# square. The core keeps 0.54 um on the east and west edges, one row on the south
# and four rows on the north for the pins, so the die is 67.77 um (251 rows).
TILE_SIDE_UM  ?= 67.77
PLACE_DENSITY ?= 0.72

# Repair margins
# Setup and hold are repaired with SS and FF loaded together. The SDC already
# holds 8 ps of hold uncertainty. Hold gets 10 ps more, because the top's flat
# timing reads hold inside the tile 4 to 6 ps worse than the tile alone. On the
# routed tile, sign-off read FF hold 0.3 ps below the router's figure.
SETUP_MARGIN_PS ?= 0
HOLD_MARGIN_PS  ?= 10

TILE_STAGES := $(TILE_DIR)/2_floorplan.odb $(TILE_DIR)/3_pdn.odb $(TILE_DIR)/4_place.odb $(TILE_DIR)/5_cts.odb \
               $(TILE_DIR)/6_route.odb $(TILE_DIR)/final.odb
$(TILE_STAGES): export FLOW_DIR := flow
$(TILE_STAGES): export RESULTS_DIR := $(TILE_DIR)
$(TILE_STAGES): export REPORTS_DIR := $(TILE_DIR)/reports
$(TILE_STAGES): export NETLIST := $(TILE_SYNTH)/dwh_tile.v
$(TILE_STAGES): export SDC_FILE := $(TILE_SDC)
$(TILE_STAGES): export CORNER := SS
$(TILE_STAGES): export TILE_SIDE_UM := $(TILE_SIDE_UM)
$(TILE_STAGES): export PLACE_DENSITY := $(PLACE_DENSITY)
$(TILE_STAGES): export SETUP_MARGIN_PS := $(SETUP_MARGIN_PS)
$(TILE_STAGES): export HOLD_MARGIN_PS := $(HOLD_MARGIN_PS)

KIT_SCRIPTS := flow/common/read_kit.tcl
REPAIR_KIT_SCRIPTS := flow/tile/read_corners.tcl

.PHONY: floorplan-tile pdn-tile place-tile cts-tile route-tile finish-tile gds-tile abstract-tile
floorplan-tile: $(TILE_DIR)/2_floorplan.odb
pdn-tile: $(TILE_DIR)/3_pdn.odb
place-tile: $(TILE_DIR)/4_place.def $(TILE_DIR)/reports/4_place.png
cts-tile: $(TILE_DIR)/5_cts.def
route-tile: $(TILE_DIR)/6_route.def $(TILE_DIR)/reports/6_route.png
finish-tile: $(TILE_DIR)/final.def $(TILE_DIR)/reports/final.png
gds-tile: $(TILE_DIR)/final.gds

# Floorplan
$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/stamps/floorplan.sha
	@mkdir -p $(TILE_DIR)/reports
	$(call layout,flow/tile/floorplan.tcl,$(TILE_DIR)/logs/2_floorplan.log)
	@grep '^floorplan:' $(TILE_DIR)/logs/2_floorplan.log

$(TILE_DIR)/stamps/floorplan.sha: $(TILE_SYNTH)/dwh_tile.v $(TILE_SDC) constraints/dwh_tile.common.sdc \
		flow/tile/floorplan.tcl flow/common/scan_swap.tcl $(KIT_SCRIPTS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION) $(TILE_SIDE_UM))

# Power grid
$(TILE_DIR)/3_pdn.odb: $(TILE_DIR)/stamps/pdn.sha
	$(call layout,flow/tile/pdn.tcl,$(TILE_DIR)/logs/3_pdn.log)

$(TILE_DIR)/stamps/pdn.sha: $(TILE_DIR)/2_floorplan.odb flow/tile/pdn.tcl $(KIT_SCRIPTS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

# Placement
$(TILE_DIR)/4_place.def: $(TILE_DIR)/4_place.odb

$(TILE_DIR)/4_place.odb: $(TILE_DIR)/stamps/place.sha
	$(call layout,flow/tile/place.tcl,$(TILE_DIR)/logs/4_place.log)
	@cat $(TILE_DIR)/reports/4_place_summary.txt

$(TILE_DIR)/stamps/place.sha: $(TILE_DIR)/3_pdn.odb $(TILE_SDC) constraints/dwh_tile.common.sdc \
		flow/tile/place.tcl flow/common/scan_stitch.tcl $(KIT_SCRIPTS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION) $(PLACE_DENSITY))

# Clock tree
$(TILE_DIR)/5_cts.def: $(TILE_DIR)/5_cts.odb

$(TILE_DIR)/5_cts.odb: $(TILE_DIR)/stamps/cts.sha
	$(call layout,flow/tile/cts.tcl,$(TILE_DIR)/logs/5_cts.log)
	@cat $(TILE_DIR)/reports/5_cts_summary.txt

$(TILE_DIR)/stamps/cts.sha: $(TILE_DIR)/4_place.odb $(TILE_SDC) constraints/dwh_tile.common.sdc \
		flow/tile/cts.tcl $(REPAIR_KIT_SCRIPTS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS))

# Routing
$(TILE_DIR)/6_route.def: $(TILE_DIR)/6_route.odb

$(TILE_DIR)/6_route.odb: $(TILE_DIR)/stamps/route.sha
	$(call layout,flow/tile/route.tcl,$(TILE_DIR)/logs/6_route.log)
	@cat $(TILE_DIR)/reports/6_route_summary.txt

$(TILE_DIR)/stamps/route.sha: $(TILE_DIR)/5_cts.odb $(TILE_SDC) constraints/dwh_tile.common.sdc \
		flow/tile/route.tcl $(REPAIR_KIT_SCRIPTS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS))

# Finish
$(TILE_DIR)/final.def: $(TILE_DIR)/final.odb

$(TILE_DIR)/final.odb: $(TILE_DIR)/stamps/finish.sha
	$(call layout,flow/tile/finish.tcl,$(TILE_DIR)/logs/7_finish.log)
	@cat $(TILE_DIR)/reports/7_final_summary.txt

$(TILE_DIR)/stamps/finish.sha: $(TILE_DIR)/6_route.odb $(TILE_SDC) constraints/dwh_tile.common.sdc \
		flow/tile/finish.tcl $(REPAIR_KIT_SCRIPTS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

# GDS
# KLayout streams the final DEF with the platform's layer map and places the
# kit's cell layouts as instances. The technology file names the LEFs relative
# to the DEF's folder, so it is written there; streamed from elsewhere, the GDS
# would lose its signal vias with nothing worse than a warning.
TILE_CELL_GDS = $(foreach f,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(f)_220121a.gds)

$(TILE_DIR)/final.gds: $(TILE_DIR)/stamps/gds.sha
	cd $(TILE_DIR) && klayout -zz -rd design_name=dwh_tile -rd in_def=final.def \
	  -rd in_files='$(TILE_CELL_GDS)' -rd seal_file= -rd layer_map= \
	  -rd tech_file=klayout.lyt -rd out_file=final.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/7_gds.log 2>&1 \
	  || { tail -n 20 logs/7_gds.log; exit 1; }
	@grep -E '^\[(INFO|WARNING|ERROR)\]' $(TILE_DIR)/logs/7_gds.log | grep -v "^\[INFO\] '" || true

$(TILE_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TILE_LEFS) --reference-dir $(TILE_DIR)

$(TILE_DIR)/stamps/gds.sha: $(TILE_DIR)/final.def $(TILE_DIR)/klayout.lyt $(TILE_CELL_GDS) FORCE
	$(call content_stamp,$(shell klayout -v 2>/dev/null))

# Pictures
$(TILE_DIR)/reports/%.png: $(TILE_DIR)/%.def flow/common/image.tcl
	LEF_FILES='$(TILE_LEFS)' DEF_FILE=$< IMAGE_FILE=$@ $(IMAGE_TOOL) flow/common/image.tcl > $(TILE_DIR)/logs/$*_image.log 2>&1

# The README's picture of the finished tile, committed: about 600 pixels
# across, without the supply nets.
doc/images/dwh_tile.png: $(TILE_DIR)/final.def flow/common/image.tcl
	LEF_FILES='$(TILE_LEFS)' DEF_FILE=$< IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.115 IMAGE_NO_SUPPLY=1 \
	  $(IMAGE_TOOL) flow/common/image.tcl > $(TILE_DIR)/logs/doc_image.log 2>&1

TILE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach f,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef)

# Abstract for the top
# Each corner's view comes from a session of its own. The SDC drops the
# set_driving_cell lines, which would count the driver into every arc.
TILE_ABSTRACT_FROM ?= final
TILE_ABSTRACT := $(TILE_DIR)/abstract
TILE_ABSTRACT_VIEWS := $(TILE_ABSTRACT)/dwh_tile.lef $(foreach c,SS TT FF,$(TILE_ABSTRACT)/dwh_tile_$(c).lib)

abstract-tile: $(TILE_ABSTRACT_VIEWS)

$(TILE_ABSTRACT)/dwh_tile.sdc: $(TILE_SDC) constraints/dwh_tile.common.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/dwh_tile.common.sdc > $(@D)/dwh_tile.common.sdc
	grep -v '^set_driving_cell' $(TILE_SDC) > $@

$(TILE_ABSTRACT)/dwh_tile.lef: $(TILE_ABSTRACT)/dwh_tile_SS.lib

$(TILE_ABSTRACT)/dwh_tile_%.lib: $(TILE_ABSTRACT)/stamps/%.sha
	$(call layout,flow/tile/abstract.tcl,$(TILE_DIR)/logs/abstract_$*.log)

$(TILE_ABSTRACT)/stamps/%.sha: $(TILE_DIR)/$(TILE_ABSTRACT_FROM).odb $(TILE_ABSTRACT)/dwh_tile.sdc \
		flow/tile/abstract.tcl $(KIT_SCRIPTS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION) $* $(TILE_ABSTRACT_FROM))

$(TILE_ABSTRACT_VIEWS): export FLOW_DIR := flow
$(TILE_ABSTRACT_VIEWS): export RESULTS_DIR := $(TILE_ABSTRACT)
$(TILE_ABSTRACT_VIEWS): export ABSTRACT_DB := $(TILE_DIR)/$(TILE_ABSTRACT_FROM).odb
$(TILE_ABSTRACT_VIEWS): export ABSTRACT_SDC := $(TILE_ABSTRACT)/dwh_tile.sdc
$(TILE_ABSTRACT_VIEWS): export ABSTRACT_CLOCK_TREE := $(if $(filter 4_place,$(TILE_ABSTRACT_FROM)),0,1)
$(TILE_ABSTRACT_VIEWS): export ABSTRACT_ROUTED := $(if $(filter 6_route final,$(TILE_ABSTRACT_FROM)),1,0)
$(TILE_ABSTRACT)/dwh_tile_%.lib: export CORNER = $*
.PRECIOUS: $(TILE_ABSTRACT)/stamps/%.sha
