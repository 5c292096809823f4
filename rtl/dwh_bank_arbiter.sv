// Round-robin pick among the twelve request slots of a bank
module dwh_bank_arbiter (
  input  logic [11:0] request,
  input  logic [11:0] priority_mask,
  output logic [11:0] grant,
  output logic [11:0] next_mask
);

  logic [11:0] masked;
  logic [11:0] candidates;
  logic [11:0] below;
  logic [11:0] granted_below;

  // Slots above the last winner go first
  assign masked = request & priority_mask;
  assign candidates = (|masked) ? masked : request;

  // Lowest candidate wins
  assign below[0] = 1'b0;
  assign granted_below[0] = 1'b0;

  for (genvar i = 1; i < 12; i++) begin : g_prefix
    assign below[i] = below[i-1] | candidates[i-1];
    assign granted_below[i] = granted_below[i-1] | grant[i-1];
  end

  assign grant = candidates & ~below;

  // Next time, start above the winner
  assign next_mask = granted_below;

endmodule
