// One 256x128 single-port macro behind its own clock gate. The gate enable
// must be high in every cycle that has ce high; the owner registers it a
// cycle early. Chip enable is held off while scan shifts.
module dwh_sram_256x128 (
  input  logic         clk,
  input  logic         clock_enable,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;
  logic macro_ce;

  dwh_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  assign macro_ce = ce & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
