rtl/dwh_sync.sv
rtl/dwh_reset_sync.sv
rtl/dwh_clock_gate.sv
rtl/dwh_sram_256x128.sv
rtl/dwh_tile_project.sv
rtl/dwh_tile_cmac.sv
rtl/dwh_tile_result.sv
rtl/dwh_tile.sv
rtl/dwh_bank_arbiter.sv
rtl/dwh_in_bank.sv
rtl/dwh_acc_bank.sv
rtl/dwh_gather_xbar.sv
rtl/dwh_scatter_xbar.sv
rtl/dwh_port_stage.sv
rtl/dwh_fill.sv
rtl/dwh_drain.sv
rtl/dwh_ahb_regs.sv
rtl/dwh_cdc.sv
rtl/dwh_seq.sv
rtl/dwh_link_bcast.sv
rtl/dwh_top.sv
