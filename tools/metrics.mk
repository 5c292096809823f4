# Simulator commands of the metrics in flow/metrics.mk

SIM_THREADS ?= 4

# $(call simulate_rtl,test,log)
define simulate_rtl
	@mkdir -p $(dir $(2))
	poppy sim -f rtl/files.f tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv -f tb/bench.f \
	  --top dwh_tb --threads $(SIM_THREADS) +test=$(1) > $(2) 2>&1
endef

# $(call simulate_gates,file_list,test,window_file,vcd,saif,log)
# The run is cut at the window's end, so it ends as a time-out (exit 1); the
# activity step checks the log and the dump instead.
define simulate_gates
	@mkdir -p $(dir $(4))
	begin=$$(sed -n 's/^begin_ps //p' $(3)); end=$$(sed -n 's/^end_ps //p' $(3)); \
	poppy sim -f $(1) --top dwh_tb -nospecify --threads $(SIM_THREADS) +test=$(2) \
	  -vcd $(4) --activity $(5) --activity-from $$begin -timeout $$end > $(6) 2>&1; \
	status=$$?; [ $$status -le 1 ] || { tail -n 20 $(6); exit 1; }
endef
