// One complex multiply-accumulate unit of the tile. Each real product is split
// on the bytes of the link real, so the 17x16 multiply spans two register
// stages, and the colour sum accumulates exactly in 36 bits over three cycles.
// For the adjoint we flip the signs of the cross products instead of negating
// the link, because -2.0 (0x8000) has no positive counterpart.
module dwh_tile_cmac (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [31:0] link_value,
  input  logic [33:0] half_value,
  input  logic        conj,
  input  logic        first,
  output logic [35:0] sum_re,
  output logic [35:0] sum_im
);

  // Stage valids
  logic op_valid;
  logic m1_valid;
  logic m2_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      op_valid <= issue;
      m1_valid <= op_valid;
      m2_valid <= m1_valid;
    end
  end

  // Operand registers
  logic        clk_op;
  logic [15:0] op_ur;
  logic [15:0] op_ui;
  logic [16:0] op_hr;
  logic [16:0] op_hi;
  logic        op_conj;
  logic        op_first;

  dwh_clock_gate u_gate_op (
    .clk         (clk),
    .enable      (issue | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_op)
  );

  always_ff @(posedge clk_op) begin
    op_ur <= link_value[15:0];
    op_ui <= link_value[31:16];
    op_hr <= half_value[16:0];
    op_hi <= half_value[33:17];
    op_conj <= conj;
    op_first <= first;
  end

  // Stage 1: half-spinor real times one byte of a link real
  function automatic logic [24:0] times_low(input logic [16:0] half, input logic [7:0] link_byte);
    logic signed [24:0] product;
    product = $signed(half) * $signed({1'b0, link_byte});
    return product;
  endfunction

  function automatic logic [24:0] times_high(input logic [16:0] half, input logic [7:0] link_byte);
    logic signed [24:0] product;
    product = $signed(half) * $signed(link_byte);
    return product;
  endfunction

  logic        clk_m1;
  logic [24:0] m1_rr_low;
  logic [24:0] m1_rr_high;
  logic [24:0] m1_ii_low;
  logic [24:0] m1_ii_high;
  logic [24:0] m1_ri_low;
  logic [24:0] m1_ri_high;
  logic [24:0] m1_ir_low;
  logic [24:0] m1_ir_high;
  logic        m1_conj;
  logic        m1_first;

  dwh_clock_gate u_gate_m1 (
    .clk         (clk),
    .enable      (op_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_m1)
  );

  always_ff @(posedge clk_m1) begin
    m1_rr_low <= times_low(op_hr, op_ur[7:0]);
    m1_rr_high <= times_high(op_hr, op_ur[15:8]);
    m1_ii_low <= times_low(op_hi, op_ui[7:0]);
    m1_ii_high <= times_high(op_hi, op_ui[15:8]);
    m1_ri_low <= times_low(op_hi, op_ur[7:0]);
    m1_ri_high <= times_high(op_hi, op_ur[15:8]);
    m1_ir_low <= times_low(op_hr, op_ui[7:0]);
    m1_ir_high <= times_high(op_hr, op_ui[15:8]);
    m1_conj <= op_conj;
    m1_first <= op_first;
  end

  // Stage 2: complex product
  // A subtracted pair is inverted and gets +2, so the sum stays one
  // carry-save tree instead of an adder followed by a negation.
  function automatic logic [33:0] place_low(input logic [24:0] part);
    return {{9{part[24]}}, part};
  endfunction

  function automatic logic [33:0] place_high(input logic [24:0] part);
    return {part[24], part, 8'd0};
  endfunction

  logic [33:0] flip_re;
  logic [33:0] flip_im;
  logic [33:0] product_re;
  logic [33:0] product_im;

  assign flip_re = {34{!m1_conj}};
  assign flip_im = {34{m1_conj}};

  assign product_re = place_high(m1_rr_high) + place_low(m1_rr_low)
                    + (place_high(m1_ii_high) ^ flip_re) + (place_low(m1_ii_low) ^ flip_re)
                    + {32'd0, !m1_conj, 1'b0};
  assign product_im = place_high(m1_ri_high) + place_low(m1_ri_low)
                    + (place_high(m1_ir_high) ^ flip_im) + (place_low(m1_ir_low) ^ flip_im)
                    + {32'd0, m1_conj, 1'b0};

  logic        clk_m2;
  logic [33:0] m2_re;
  logic [33:0] m2_im;
  logic        m2_first;

  dwh_clock_gate u_gate_m2 (
    .clk         (clk),
    .enable      (m1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_m2)
  );

  always_ff @(posedge clk_m2) begin
    m2_re <= product_re;
    m2_im <= product_im;
    m2_first <= m1_first;
  end

  // Colour sum
  logic clk_acc;

  dwh_clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (m2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_acc)
  );

  always_ff @(posedge clk_acc) begin
    if (m2_first) begin
      sum_re <= {{2{m2_re[33]}}, m2_re};
      sum_im <= {{2{m2_im[33]}}, m2_im};
    end else begin
      sum_re <= sum_re + {{2{m2_re[33]}}, m2_re};
      sum_im <= sum_im + {{2{m2_im[33]}}, m2_im};
    end
  end

endmodule
