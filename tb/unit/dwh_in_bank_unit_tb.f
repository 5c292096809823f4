rtl/dwh_bank_arbiter.sv
rtl/dwh_clock_gate.sv
rtl/dwh_sram_256x128.sv
rtl/dwh_in_bank.sv
rtl/dwh_gather_xbar.sv
rtl/dwh_port_stage.sv
rtl/dwh_fill.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/unit/dwh_in_bank_unit_tb.sv
