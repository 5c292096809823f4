tb/dwh_tb_pkg.sv
tb/dwh_tb.sv
