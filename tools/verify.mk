# Checks on the netlists of both levels: equivalence with the RTL, scan shift
# and the four-state reset check. The top's bench with its white-box checks.

TILE_VERIFY := $(TILE_DIR)/verify
TOP_VERIFY  := $(TOP_DIR)/verify

# The top's file list, bench list and design description; a patched copy of
# the sources names its own.
TOP_FILES_F     ?= rtl/files.f
TOP_BENCH_F     ?= tb/bench.f
TOP_DESIGN_JSON ?= design.json

.PHONY: equiv-tile equiv-tile-synth equiv-top equiv-top-synth scan-tile scan-top reset-check bench-checks

# Netlists for the checks
# Each level gives a full netlist for simulation and a copy without the scan
# outputs for the equivalence check. The top is taken from its last stage.
# Layouts and synthesis results are named by absolute path, which no rule
# makes, so a check takes them as they stand and never reruns a stage.
TOP_VERIFY_STAGE ?= $(or $(basename $(notdir $(lastword $(wildcard $(addprefix $(TOP_DIR)/,4_place.odb 5_cts.odb 6_1_grt.odb 6_route.odb final.odb))))),4_place)

# $(call write_netlist,settings)
define write_netlist
	@mkdir -p $(@D)
	$(1) FLOW_DIR=flow CORNER=SS PLATFORM_DIR=$(PLATFORM_DIR) \
	laypnr -exit -no_splash -threads $(THREADS) -log $(@D)/netlist.log tools/netlist.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; exit 1; }
endef

$(TILE_VERIFY)/6_route/dwh_tile.v $(TILE_VERIFY)/6_route/dwh_tile.equiv.v &: $(abspath $(TILE_DIR)/6_route.odb) tools/netlist.tcl
	$(call write_netlist,NETLIST_DB=$< NETLIST_OUT=$(@D)/dwh_tile.v NETLIST_EQUIV=$(@D)/dwh_tile.equiv.v)

$(TILE_VERIFY)/synth/dwh_tile.equiv.v: $(abspath $(TILE_SYNTH)/dwh_tile.v) tools/netlist.tcl
	$(call write_netlist,NETLIST_VERILOG=$< NETLIST_TOP=dwh_tile NETLIST_EQUIV=$@)

$(TOP_VERIFY)/%/dwh_top.v $(TOP_VERIFY)/%/dwh_top.equiv.v &: $(abspath $(TOP_DIR))/%.odb tools/netlist.tcl
	$(call write_netlist,NETLIST_DB=$< NETLIST_OUT=$(@D)/dwh_top.v NETLIST_EQUIV=$(@D)/dwh_top.equiv.v)

$(TOP_VERIFY)/synth/dwh_top.equiv.v: $(abspath $(TOP_SYNTH)/dwh_top.v) tools/netlist.tcl
	$(call write_netlist,ADDITIONAL_LEFS='$(TOP_MACRO_LEFS)' NETLIST_VERILOG=$< NETLIST_TOP=dwh_top NETLIST_EQUIV=$@)

# Equivalence
# The reference is read at the slow corner, as in synthesis. The tile is a black
# box at the top, and the SRAMs are compared at their pins on both levels.
VERIFY_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
                 OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)))
EQUIV_BUDGET_S ?= 1800
EQUIV_TILE_NETLIST ?= $(TILE_VERIFY)/6_route/dwh_tile.equiv.v
EQUIV_TOP_NETLIST  ?= $(TOP_VERIFY)/$(TOP_VERIFY_STAGE)/dwh_top.equiv.v

# $(call equivalence,top,netlist,work_dir,sources,clocks,libs,black_boxes,hints)
define equivalence
	@echo "equiv: $(1), $(2)"
	@EQUIV_TOP='$(1)' EQUIV_NETLIST='$(2)' EQUIV_DIR='$(3)' EQUIV_SOURCES='$(4)' EQUIV_CLOCKS='$(5)' \
	EQUIV_LIBS='$(6)' EQUIV_BLACKBOXES='$(7)' EQUIV_HINTS='$(8)' EQUIV_BUDGET_S='$(EQUIV_BUDGET_S)' \
	THREADS='$(THREADS)' tools/equiv.sh
endef

equiv-tile: $(EQUIV_TILE_NETLIST)
	$(call equivalence,dwh_tile,$<,$(TILE_VERIFY)/equiv_6_route,$(TILE_RTL),clk,$(VERIFY_LIBS),,$(TILE_SYNTH)/stages)

equiv-tile-synth: $(TILE_VERIFY)/synth/dwh_tile.equiv.v
	$(call equivalence,dwh_tile,$<,$(TILE_VERIFY)/equiv_synth,$(TILE_RTL),clk,$(VERIFY_LIBS),,$(TILE_SYNTH)/stages)

# Without the synthesis stages as hints, the search on the top's layout netlists
# ended undecided in most runs, so the top takes them too.
equiv-top: $(EQUIV_TOP_NETLIST)
	@echo "equiv-top: the netlist of $(TOP_VERIFY_STAGE)"
	$(call equivalence,dwh_top,$<,$(TOP_VERIFY)/equiv_$(TOP_VERIFY_STAGE),$(TOP_RTL),clk hclk,$(VERIFY_LIBS) \
	  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib,dwh_tile,$(TOP_SYNTH)/stages)

equiv-top-synth: $(TOP_VERIFY)/synth/dwh_top.equiv.v
	$(call equivalence,dwh_top,$<,$(TOP_VERIFY)/equiv_synth,$(TOP_RTL),clk hclk,$(VERIFY_LIBS) \
	  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib,dwh_tile,$(TOP_SYNTH)/stages)

# Cell models for simulation
# The kit ships RVT models only. The LVT and SLVT ones are the same functions,
# so each file is copied with the flavour renamed. The UDPs are guarded by
# defines and are read once.
VERIFY_CELLS := $(TILE_VERIFY)/cells
KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

$(VERIFY_CELLS)/models.f: $(KIT_MODELS)
	@mkdir -p $(@D)
	@for model in $(KIT_MODELS); do \
	  for flavour in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	ls $(@D)/*.v > $@

# Scan shift
# Every chain is flushed with scan_en high in four states and zero delay. The
# clock tree then differs only in delta steps, and a race would show as a chain
# that seems short, never as a pass. The run must end on the bench's pass line,
# so a stop for any other reason fails.
SIM_SEED ?= 1
SIM_TIMEOUT_S ?= 1800
SCAN_TILE_NETLIST ?= $(TILE_VERIFY)/6_route/dwh_tile.v
SCAN_TOP_NETLIST  ?= $(TOP_VERIFY)/$(TOP_VERIFY_STAGE)/dwh_top.v

# $(call simulate,top,log,files and plusargs,pass line)
define simulate
	@mkdir -p $(dir $(2))
	timeout $(SIM_TIMEOUT_S) poppy sim --timescale 1ns/10ps --threads $(THREADS) --seed $(SIM_SEED) \
	  --top $(1) $(3) > $(2) 2>&1; status=$$?; \
	grep -E '^(ERROR|FATAL|scan flush|reset check)' $(2) | head -n 40; \
	if [ $$status -ne 0 ] || ! grep -q '^$(4)' $(2); then \
	  echo "$(1): FAIL, exit $$status, see $(2)"; exit 1; \
	fi
endef

scan-tile: $(SCAN_TILE_NETLIST) $(VERIFY_CELLS)/models.f
	$(call simulate,dwh_tile_scan_tb,$(TILE_VERIFY)/scan.log,-nospecify -f $(VERIFY_CELLS)/models.f \
	  $(SCAN_TILE_NETLIST) tb/scan/scan_flush.sv tb/scan/dwh_tile_scan_tb.sv \
	  +scan_report=$(TILE_DIR)/reports/scan_chains.txt +scan_flops=$$(grep -c '^ *SDFH' $(SCAN_TILE_NETLIST)),scan flush: all 4 chains pass)

# The top runs with the tile's routed netlist in each tile slot, so the tiles'
# chains are flushed as segments of the top's. Spare flops (spare_*) belong to
# no chain and are left out of the count.
scan-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(VERIFY_CELLS)/models.f
	$(call simulate,dwh_top_scan_tb,$(TOP_VERIFY)/scan.log,-nospecify -f $(VERIFY_CELLS)/models.f \
	  $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) tb/models/fakeram_256x128.sv tb/scan/scan_flush.sv tb/scan/dwh_top_scan_tb.sv \
	  +scan_report=$(TOP_DIR)/reports/scan_chains.txt +segment_report=$(TILE_DIR)/reports/scan_chains.txt \
	  +scan_flops=$$(( $$(grep '^ *SDFH' $(SCAN_TOP_NETLIST) | grep -vc ' spare_') + \
	    $$(grep -c '^ *dwh_tile ' $(SCAN_TOP_NETLIST)) * $$(grep -c '^ *SDFH' $(SCAN_TILE_NETLIST)) )),scan flush: all 16 chains pass)

# Reset check
# Four-state RTL runs from unknown registers. After reset, and at the top after
# the clear, every control output must be 0 or 1 with idle inputs. Then every
# run of the tile's own-port bench and of the top's bench, in four states from
# unknown registers: their compares fail on an unknown output, so a register
# left out of reset fails once traffic carries its unknown to a port.
RESET_TILE_RTL ?= $(TILE_RTL)
RESET_TOP_RTL  ?= $(TOP_RTL)
TOP_RESET_TB   ?= tb/reset/dwh_top_reset_tb.sv
RESET_BENCH_DIR ?= $(TILE_VERIFY)/reset_bench
RESET_TOP_BENCH_DIR ?= $(TOP_VERIFY)/reset_bench
TILE_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dwh_tile.json'))['bench']['files']))")

reset-check:
	$(call simulate,dwh_tile_reset_tb,$(TILE_VERIFY)/reset.log,tb/models/ICGx1_ASAP7_75t_R.sv \
	  $(RESET_TILE_RTL) tb/reset/dwh_tile_reset_tb.sv,reset check: dwh_tile outputs known)
	$(call simulate,dwh_top_reset_tb,$(TOP_VERIFY)/reset.log,tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv \
	  $(RESET_TOP_RTL) $(TOP_RESET_TB),reset check: dwh_top outputs known)
	@mkdir -p $(RESET_BENCH_DIR)
	@runs=0; failed=0; \
	for plusargs in $$(python3 -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('designs/dwh_tile.json'))['bench']['plusargs']))"); do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ',=' '__'); log=$(RESET_BENCH_DIR)/$$name.log; runs=$$((runs + 1)); \
	  timeout $(SIM_TIMEOUT_S) poppy sim --timescale 1ns/1ps --threads $(THREADS) --seed $(SIM_SEED) --top dwh_tile_tb \
	    tb/models/ICGx1_ASAP7_75t_R.sv $(RESET_TILE_RTL) $(TILE_BENCH_FILES) $$(echo "$$plusargs" | tr ',' ' ') > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "reset check: tile bench $$name in four states: FAIL, exit $$status, see $$log"; grep -m 3 -i 'error' $$log; failed=1; \
	  fi; \
	done; \
	if [ $$runs -eq 0 ]; then echo "reset check: the tile bench lists no run"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "reset check: dwh_tile bench in four states failed"; exit 1; fi; \
	echo "reset check: dwh_tile bench in four states, $$runs runs pass"
	@mkdir -p $(RESET_TOP_BENCH_DIR)
	@runs=0; failed=0; \
	for plusargs in $$(python3 -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('$(TOP_DESIGN_JSON)'))['bench']['plusargs']))"); do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ',=' '__'); log=$(RESET_TOP_BENCH_DIR)/$$name.log; runs=$$((runs + 1)); \
	  timeout $(SIM_TIMEOUT_S) poppy sim --threads $(THREADS) --seed $(SIM_SEED) --top dwh_tb \
	    tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv $(RESET_TOP_RTL) -f $(TOP_BENCH_F) \
	    $$(echo "$$plusargs" | tr ',' ' ') > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$log || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "reset check: top bench $$name in four states: FAIL, exit $$status, see $$log"; grep -m 3 '^BENCH FAIL' $$log; failed=1; \
	  fi; \
	done; \
	if [ $$runs -eq 0 ]; then echo "reset check: the top bench lists no run"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "reset check: dwh_top bench in four states failed"; exit 1; fi; \
	echo "reset check: dwh_top bench in four states, $$runs runs pass"

# White-box checks
# Every run of the top's bench, in four states, with tb/dwh_tb_checks.sv bound
# into the design. The sign-off runs the bench without that file, because it
# takes no bench that reaches inside the design.
BENCH_CHECKS_DIR ?= $(TOP_VERIFY)/checks
TOP_BENCH_CHECKS ?= tb/dwh_tb_checks.sv

bench-checks:
	@mkdir -p $(BENCH_CHECKS_DIR)
	@failed=0; \
	for plusargs in $$(python3 -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('$(TOP_DESIGN_JSON)'))['bench']['plusargs']))"); do \
	  name=$$(echo "$$plusargs" | tr -d '+'); log=$(BENCH_CHECKS_DIR)/$$name.log; \
	  timeout $(SIM_TIMEOUT_S) poppy sim --threads $(THREADS) --seed $(SIM_SEED) --top dwh_tb \
	    -f $(TOP_FILES_F) tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv -f $(TOP_BENCH_F) $(TOP_BENCH_CHECKS) \
	    $$(echo "$$plusargs" | tr ',' ' ') > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$log || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "bench-checks $$name: FAIL, exit $$status, see $$log"; grep -m 5 '^BENCH FAIL' $$log; failed=1; \
	  else \
	    echo "bench-checks $$name: pass"; \
	  fi; \
	done; \
	exit $$failed

# Mutants of an ECO's new logic (scripts/eco_mutants.py), one simulation each
ECO_MUTANTS_SIM := poppy sim --threads 2 --seed $(SIM_SEED) --top dwh_tb

# The same mutants on the RTL as it stands, outside CI. An empty list runs
# every mutant that the merged RTL holds.
SATURATION_MUTANTS ?= start keeps the carry,read sum misses the carry
SATURATION_MUTANTS_DIR ?= $(TOP_VERIFY)/saturation_mutants

.PHONY: saturation-mutants
saturation-mutants:
	SIM_COMMAND='$(ECO_MUTANTS_SIM)' python3 scripts/eco_mutants.py --current --root . \
	  --work $(SATURATION_MUTANTS_DIR) --jobs 3 $(if $(SATURATION_MUTANTS),--only '$(SATURATION_MUTANTS)')
