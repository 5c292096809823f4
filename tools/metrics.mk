# Simulator commands of the metrics in flow/metrics.mk

SIM_THREADS ?= 4

# $(call simulate_rtl,test,log)
define simulate_rtl
	@mkdir -p $(dir $(2))
	poppy sim -f $(TOP_FILES_F) tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv -f $(TOP_BENCH_F) \
	  --top dwh_tb --threads $(SIM_THREADS) +test=$(1) > $(2) 2>&1
endef

# $(call simulate_activity,test,window_file,saif,log)
# The run stops at the window's end, which the simulator reports as a time-out
# with exit status 1. Only that ending passes: the status file must say so.
# +vcd_arrays brings the registers held in unpacked arrays, such as the tile's
# tag pipeline, into the dump; it also dumps the SRAM models' contents, which
# makes the file about eight times larger (80 MB).
define simulate_activity
	@mkdir -p $(dir $(3))
	begin=$$(sed -n 's/^begin_ps //p' $(2)); end=$$(sed -n 's/^end_ps //p' $(2)); \
	[ -n "$$begin" ] && [ -n "$$end" ] || { echo "$(2): no begin_ps and end_ps" >&2; exit 1; }; \
	poppy sim -f $(TOP_FILES_F) tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv -f $(TOP_BENCH_F) \
	  --top dwh_tb --threads $(SIM_THREADS) +test=$(1) +vcd_arrays \
	  --activity $(3) --activity-scope dwh_tb.dut --activity-from $$begin -timeout $$end \
	  --status $(3).status --status-ended > $(4) 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^timeout ' $(3).status; then \
	  tail -n 20 $(4); echo "activity run of $(1) ended with status $$status, not at its window's end" >&2; \
	  rm -f $(3); exit 1; \
	fi
endef
