rtl/dwh_bank_arbiter.sv
rtl/dwh_clock_gate.sv
rtl/dwh_sram_256x128.sv
rtl/dwh_acc_bank.sv
rtl/dwh_scatter_xbar.sv
rtl/dwh_port_stage.sv
rtl/dwh_drain.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/unit/dwh_acc_bank_unit_tb.sv
