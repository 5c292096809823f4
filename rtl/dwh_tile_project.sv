// Spin projection of one site-slice into two half-spinors, DeGrand-Rossi basis
module dwh_tile_project (
  input  logic [383:0] spinor,
  input  logic [1:0]   mu,
  input  logic         backward,
  output logic [1:0][2:0][33:0] half
);

  // Half-spinor spin a is psi(a) + c * psi(partner), where the partner is
  // spin 2 or 3 and c is a power of i. The power comes from B_mu and gets +2
  // (a factor of -1) for forward uses.
  logic       spin0_partner;
  logic       spin1_partner;
  logic [1:0] spin0_power;
  logic [1:0] spin1_power;

  always_comb begin
    case (mu)
      2'd0: begin
        spin0_partner = 1'b1;
        spin0_power = 2'd1;
        spin1_partner = 1'b0;
        spin1_power = 2'd1;
      end
      2'd1: begin
        spin0_partner = 1'b1;
        spin0_power = 2'd2;
        spin1_partner = 1'b0;
        spin1_power = 2'd0;
      end
      2'd2: begin
        spin0_partner = 1'b0;
        spin0_power = 2'd1;
        spin1_partner = 1'b1;
        spin1_power = 2'd3;
      end
      default: begin
        spin0_partner = 1'b0;
        spin0_power = 2'd0;
        spin1_partner = 1'b1;
        spin1_power = 2'd0;
      end
    endcase
  end

  function automatic logic [31:0] value(input logic [383:0] word, input int spin, input int colour);
    return word[32 * (3 * spin + colour) +: 32];
  endfunction

  function automatic logic [31:0] lower(input logic [383:0] word, input logic spin3, input int colour);
    return spin3 ? value(word, 3, colour) : value(word, 2, colour);
  endfunction

  function automatic logic [16:0] widen(input logic [15:0] part);
    return {part[15], part};
  endfunction

  // Multiplying by i swaps the parts, and the sign pattern follows the power
  function automatic logic [33:0] combine(input logic [31:0] own, input logic [31:0] other, input logic [1:0] power);
    logic [16:0] take_re;
    logic [16:0] take_im;
    logic [16:0] sum_re;
    logic [16:0] sum_im;
    take_re = power[0] ? widen(other[31:16]) : widen(other[15:0]);
    take_im = power[0] ? widen(other[15:0]) : widen(other[31:16]);
    sum_re = (power[0] ^ power[1]) ? widen(own[15:0]) - take_re : widen(own[15:0]) + take_re;
    sum_im = power[1] ? widen(own[31:16]) - take_im : widen(own[31:16]) + take_im;
    return {sum_im, sum_re};
  endfunction

  logic [1:0] spin0_power_used;
  logic [1:0] spin1_power_used;

  assign spin0_power_used = spin0_power + (backward ? 2'd0 : 2'd2);
  assign spin1_power_used = spin1_power + (backward ? 2'd0 : 2'd2);

  always_comb begin
    for (int colour = 0; colour < 3; colour++) begin
      half[0][colour] = combine(value(spinor, 0, colour), lower(spinor, spin0_partner, colour), spin0_power_used);
      half[1][colour] = combine(value(spinor, 1, colour), lower(spinor, spin1_partner, colour), spin1_power_used);
    end
  end

endmodule
