# dwh_top layout, stage by stage. Each stage reads the database of the one before
# and is redone when the content of its inputs or settings changes.

# Floorplan settings
# The die follows from the tile side and the SRAM height (flow/top/floorplan.tcl).
# TOP_PIN_GAP_UM lies between each tile row's pin edge and its SRAM row, and
# TOP_SPINE_UM is the least height of the middle channel, which takes the
# crossbars, the link broadcast and the sequencer. With the first netlist, a
# 10 um gap and a 30 um spine gave the early global route a total overflow of
# about 150,000, nearly all of it horizontal in the spine and in front of the
# south tiles, and a worst setup slack of -189 ps. A 20 um gap and a 40 um spine
# brought these to about 20,000 and -53 ps for 8% more height.
# Once the long nets were priced and kept on M4 to M7, the rest of the overflow
# (about 12,000) lay in the strip in front of the western south tiles, where
# all eight 128-bit bank buses run to the tiles' gather selection. A 30 um gap
# cleared the strips and left 200 in the spine beside the accumulator banks,
# and a 42 um spine brought that to 72, for 6% more height than 20 / 40.
# With the netlist that takes drain_ready off the gate enable, a density of 0.55
# packed the gather selection into a column in front of the south tiles and the
# scatter selection into the spine by the accumulator banks. The early global
# route overflowed by 898, and 2,400 to 4,000 once the tree and its hold cells
# stood. At 0.45 the early overflow is 42. Placement then misses the gather
# paths to tiles 10 and 11 by up to 164 ps on ideal clocks, which the repair
# after the tree takes back (worst slack -1 ps there).
# That layout passed global route with an overflow of 58 but left about 450,000
# violations in the detailed route, in the spine by the accumulator banks and in
# front of south tiles 1 and 2: the global route's capacity lies far above what
# the detailed router can use. With the tiles' port stages in the netlist, the
# detailed-route forecast after placement gave 620,000 violations at 30 / 42 and
# a density of 0.35. A 40 um gap and a 64 um spine (10% more height, and 30 um
# pair channels for 24) brought it to none, with 3% of the die over what the
# router fills with ease. The tree and the repairs at global route then add
# about 10,000 cells in the same places, and the detailed route still ends with
# about 1,800 violations, in front of south tiles 1 and 2 and in the spine by
# the accumulator banks.
TOP_TILE_CHANNEL_UM ?= 6
TOP_PIN_GAP_UM      ?= 40
TOP_SPINE_UM        ?= 64
TOP_PLACE_DENSITY   ?= 0.35

# Route settings
# The detailed route stops after this many passes, with what is left.
TOP_ROUTE_ITERATIONS ?= 40
# Most rounds of repair on the routed database
TOP_ECO_ROUNDS ?= 3

# Inputs
# The top takes the tile's abstract, its slow view and the lengths of its scan
# chains, which the tile's placement writes.
TOP_NETLIST   ?= $(TOP_SYNTH)/dwh_top.v
TOP_TILE_LEF  ?= $(TILE_DIR)/abstract/dwh_tile.lef
TOP_TILE_LIB  ?= $(TILE_DIR)/abstract/dwh_tile_SS.lib
TOP_TILE_SCAN ?= $(TILE_DIR)/reports/scan_chains.txt

$(TILE_DIR)/reports/scan_chains.txt: $(TILE_DIR)/4_place.odb

TOP_STAGES := $(TOP_DIR)/2_1_floorplan.odb $(TOP_DIR)/2_2_macros.odb $(TOP_DIR)/2_3_pins.odb \
              $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/4_place.odb $(TOP_DIR)/5_cts.odb $(TOP_DIR)/6_1_grt.odb \
              $(TOP_DIR)/6_route.odb $(TOP_DIR)/6_2_eco.odb $(TOP_DIR)/final.odb
$(TOP_STAGES): export FLOW_DIR := flow
$(TOP_STAGES): export RESULTS_DIR := $(TOP_DIR)
$(TOP_STAGES): export REPORTS_DIR := $(TOP_DIR)/reports
$(TOP_STAGES): export NETLIST := $(TOP_NETLIST)
$(TOP_STAGES): export SDC_FILE := $(TOP_SDC)
$(TOP_STAGES): export CORNER := SS
$(TOP_STAGES): export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_TILE_LEF)
$(TOP_STAGES): export ADDITIONAL_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TOP_TILE_LIB)
$(TOP_STAGES): export TILE_SCAN_REPORT := $(TOP_TILE_SCAN)
$(TOP_STAGES): export TOP_TILE_CHANNEL_UM := $(TOP_TILE_CHANNEL_UM)
$(TOP_STAGES): export TOP_PIN_GAP_UM := $(TOP_PIN_GAP_UM)
$(TOP_STAGES): export TOP_SPINE_UM := $(TOP_SPINE_UM)
$(TOP_STAGES): export TOP_PLACE_DENSITY := $(TOP_PLACE_DENSITY)
$(TOP_STAGES): export TOP_TILE_LEF := $(TOP_TILE_LEF)
$(TOP_STAGES): export LONG_NET_LAYERS_HOOK := $(LAYOUT_LONG_NET_HOOK)
$(TOP_STAGES): export ROUTABILITY_HOOK := $(LAYOUT_ROUTABILITY_HOOK)
$(TOP_STAGES): export TOP_ROUTE_ITERATIONS := $(TOP_ROUTE_ITERATIONS)
$(TOP_STAGES): export TOP_ECO_ROUNDS := $(TOP_ECO_ROUNDS)
$(TOP_STAGES): export ROUTED_REPAIR_HOOK := $(LAYOUT_ROUTED_REPAIR_HOOK)
$(TOP_STAGES): export TOP_TILE_VIEWS := $(dir $(TOP_TILE_LIB))

TOP_KIT_INPUTS := flow/common/read_kit.tcl $(TOP_TILE_LEF) $(TOP_TILE_LIB)
TOP_CORNER_INPUTS := flow/top/read_corners.tcl $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_LIB:_SS.lib=_FF.lib)

.PHONY: floorplan-top pdn-top place-top cts-top grt-top route-top eco-top finish-top gds-top check-floorplan
floorplan-top: $(TOP_DIR)/3_pdn.odb
pdn-top: $(TOP_DIR)/3_pdn.odb
place-top: $(TOP_DIR)/4_place.def $(TOP_DIR)/place.png

# Die and keep-out
$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/stamps/floorplan.sha
	@mkdir -p $(TOP_DIR)/reports
	$(call layout,flow/top/floorplan.tcl,$(TOP_DIR)/logs/2_1_floorplan.log)
	@grep '^floorplan:' $(TOP_DIR)/logs/2_1_floorplan.log

$(TOP_DIR)/stamps/floorplan.sha: $(TOP_NETLIST) flow/top/floorplan.tcl flow/common/scan_swap.tcl \
		$(TOP_KIT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_VERSION) $(TOP_PIN_GAP_UM) $(TOP_SPINE_UM))

# Tiles, SRAMs, blockages and taps
$(TOP_DIR)/2_2_macros.odb: $(TOP_DIR)/stamps/macros.sha
	$(call layout,flow/top/macros.tcl,$(TOP_DIR)/logs/2_2_macros.log)
	@grep '^macros:' $(TOP_DIR)/logs/2_2_macros.log

$(TOP_DIR)/stamps/macros.sha: $(TOP_DIR)/2_1_floorplan.odb flow/top/macros.tcl FORCE
	$(call content_stamp,$(TOP_TILE_CHANNEL_UM) $(TOP_PIN_GAP_UM))

# Pins
$(TOP_DIR)/2_3_pins.odb: $(TOP_DIR)/stamps/pins.sha
	$(call layout,flow/top/pins.tcl,$(TOP_DIR)/logs/2_3_pins.log)

$(TOP_DIR)/stamps/pins.sha: $(TOP_DIR)/2_2_macros.odb flow/top/pins.tcl FORCE
	$(call content_stamp,)

# Power grid
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/stamps/pdn.sha
	$(call layout,flow/top/pdn.tcl,$(TOP_DIR)/logs/3_pdn.log)
	@cat $(TOP_DIR)/reports/3_pdn_summary.txt

$(TOP_DIR)/stamps/pdn.sha: $(TOP_DIR)/2_3_pins.odb flow/top/pdn.tcl FORCE
	$(call content_stamp,)

# Placement
$(TOP_DIR)/4_place.def: $(TOP_DIR)/4_place.odb

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/stamps/place.sha
	$(call layout,flow/top/place.tcl,$(TOP_DIR)/logs/4_place.log)
	@cat $(TOP_DIR)/reports/4_place_summary.txt

$(TOP_DIR)/stamps/place.sha: $(TOP_DIR)/3_pdn.odb $(TOP_SDC) constraints/dwh_top.common.sdc \
		flow/top/place.tcl flow/common/scan_stitch.tcl $(TOP_TILE_SCAN) $(TOP_KIT_INPUTS) $(LAYOUT_LONG_NET_HOOK) \
		$(LAYOUT_ROUTABILITY_HOOK) FORCE
	$(call content_stamp,$(TOP_PLACE_DENSITY))

# Clock trees
cts-top: $(TOP_DIR)/5_cts.def

$(TOP_DIR)/5_cts.def: $(TOP_DIR)/5_cts.odb

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/stamps/cts.sha
	$(call layout,flow/top/cts.tcl,$(TOP_DIR)/logs/5_cts.log)
	@cat $(TOP_DIR)/reports/5_cts_summary.txt $(TOP_DIR)/reports/5_cts_sram_clocks.txt

$(TOP_DIR)/stamps/cts.sha: $(TOP_DIR)/4_place.odb $(TOP_SDC) constraints/dwh_top.common.sdc \
		flow/top/cts.tcl flow/top/clock_groups.tcl $(TOP_CORNER_INPUTS) FORCE
	$(call content_stamp,)

# Global route
grt-top: $(TOP_DIR)/6_1_grt.def

$(TOP_DIR)/6_1_grt.def: $(TOP_DIR)/6_1_grt.odb

$(TOP_DIR)/6_1_grt.odb: $(TOP_DIR)/stamps/grt.sha
	$(call layout,flow/top/grt.tcl,$(TOP_DIR)/logs/6_1_grt.log)
	@cat $(TOP_DIR)/reports/6_1_grt_summary.txt

$(TOP_DIR)/stamps/grt.sha: $(TOP_DIR)/5_cts.odb $(TOP_SDC) constraints/dwh_top.common.sdc \
		flow/top/grt.tcl flow/top/clock_groups.tcl flow/top/tile_legs.tcl $(TOP_CORNER_INPUTS) FORCE
	$(call content_stamp,)

# Detailed route
route-top: $(TOP_DIR)/6_route.def

$(TOP_DIR)/6_route.def: $(TOP_DIR)/6_route.odb

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/stamps/route.sha
	$(call layout,flow/top/route.tcl,$(TOP_DIR)/logs/6_route.log)
	@cat $(TOP_DIR)/reports/6_route_summary.txt

$(TOP_DIR)/stamps/route.sha: $(TOP_DIR)/6_1_grt.odb $(TOP_SDC) constraints/dwh_top.common.sdc \
		flow/top/route.tcl flow/top/clock_groups.tcl flow/top/tile_legs.tcl $(TOP_CORNER_INPUTS) \
		FORCE
	$(call content_stamp,$(TOP_ROUTE_ITERATIONS))

# Repair on the routed database
eco-top: $(TOP_DIR)/6_2_eco.def

$(TOP_DIR)/6_2_eco.def: $(TOP_DIR)/6_2_eco.odb

$(TOP_DIR)/6_2_eco.odb: $(TOP_DIR)/stamps/eco.sha
	$(call layout,flow/top/eco.tcl,$(TOP_DIR)/logs/6_2_eco.log)
	@cat $(TOP_DIR)/reports/6_2_eco_summary.txt

$(TOP_DIR)/stamps/eco.sha: $(TOP_DIR)/6_route.odb $(TOP_SDC) constraints/dwh_top.common.sdc \
		flow/top/eco.tcl flow/top/clock_groups.tcl flow/top/tile_legs.tcl $(TOP_CORNER_INPUTS) \
		$(LAYOUT_ROUTED_REPAIR_HOOK) FORCE
	$(call content_stamp,$(TOP_ECO_ROUNDS) $(TOP_ROUTE_ITERATIONS))

# Finish
finish-top: $(TOP_DIR)/final.def $(TOP_DIR)/final.png

$(TOP_DIR)/final.def: $(TOP_DIR)/final.odb

$(TOP_DIR)/final.odb: $(TOP_DIR)/stamps/finish.sha
	$(call layout,flow/top/finish.tcl,$(TOP_DIR)/logs/7_finish.log)
	@cat $(TOP_DIR)/reports/7_final_summary.txt

$(TOP_DIR)/stamps/finish.sha: $(TOP_DIR)/6_2_eco.odb $(TOP_SDC) constraints/dwh_top.common.sdc \
		flow/top/finish.tcl flow/top/clock_groups.tcl flow/top/tile_legs.tcl $(TOP_CORNER_INPUTS) FORCE
	$(call content_stamp,)

# GDS
# As for the tile, KLayout streams the final DEF and places the kit's cells and
# the tile's own GDS as instances. The tile's GDS carries the kit cells that it
# uses, and the merge adds a cell's shapes once for each file that holds it, so
# those cells came out with every shape twice. The kit and tile layouts are
# first joined into one library in which the first copy of a cell wins
# (blend mode 2, skip new cell). The kit ships no layout for fakeram_256x128,
# so each SRAM stays an empty cell with its LEF outline (GDS_ALLOW_EMPTY).
TOP_GDS_INPUTS = $(TILE_CELL_GDS) $(TILE_DIR)/final.gds
TOP_GDS_LEFS = $(TILE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_TILE_LEF)

gds-top: $(TOP_DIR)/final.gds

$(TOP_DIR)/cells.gds: $(TOP_GDS_INPUTS)
	@mkdir -p $(TOP_DIR)/logs
	strm2gds $$(echo $(abspath $^) | tr ' ' '+') $@ --blend-mode=2 > $(TOP_DIR)/logs/7_cells_gds.log 2>&1

$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/gds.sha
	cd $(TOP_DIR) && GDS_ALLOW_EMPTY='fakeram_256x128' klayout -zz -rd design_name=dwh_top -rd in_def=final.def \
	  -rd in_files='$(abspath $(TOP_DIR)/cells.gds)' -rd seal_file= -rd layer_map= \
	  -rd tech_file=klayout.lyt -rd out_file=final.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/7_gds.log 2>&1 \
	  || { tail -n 20 logs/7_gds.log; exit 1; }
	@grep -E '^\[(INFO|WARNING|ERROR)\]' $(TOP_DIR)/logs/7_gds.log | grep -v "^\[INFO\] '" || true

$(TOP_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_TILE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(TOP_GDS_LEFS)) --reference-dir $(TOP_DIR)

$(TOP_DIR)/stamps/gds.sha: $(TOP_DIR)/final.def $(TOP_DIR)/klayout.lyt $(TOP_DIR)/cells.gds FORCE
	$(call content_stamp,$(shell klayout -v 2>/dev/null))

# Pictures
$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/top/image.tcl
	LEF_FILES='$(TOP_GDS_LEFS)' DEF_FILE=$< IMAGE_FILE=$(abspath $@) \
	  $(IMAGE_TOOL) flow/top/image.tcl > $(TOP_DIR)/logs/7_final_image.log 2>&1

# The README's picture of the finished top, committed: the layout picture
# scaled to 1,400 pixels across (ImageMagick)
doc/images/dwh_top.png: $(TOP_DIR)/final.png
	convert $< -resize 1400x $@

$(TOP_DIR)/place.png: $(TOP_DIR)/4_place.def flow/top/image.tcl
	LEF_FILES='$(TILE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_TILE_LEF)' DEF_FILE=$< IMAGE_FILE=$(abspath $@) \
	  $(IMAGE_TOOL) flow/top/image.tcl > $(TOP_DIR)/logs/4_place_image.log 2>&1

# Floorplan and scan rules on both levels' placed designs, or on any later DEF
TILE_CHECK_DEF ?= $(TILE_DIR)/4_place.def
TOP_CHECK_DEF ?= $(TOP_DIR)/4_place.def
check-floorplan: $(TOP_CHECK_DEF) $(TILE_CHECK_DEF)
	python3 scripts/check_floorplan.py --tile-def $(TILE_CHECK_DEF) --top-def $(TOP_CHECK_DEF) \
	  --lef $(TILE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_TILE_LEF) \
	  --tile-flow flow/tile.mk flow/tile --top-flow flow/top.mk flow/top
