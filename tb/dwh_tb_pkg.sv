// Reference arithmetic and data packing for the top-level testbench
`timescale 1ns/1ps

package dwh_tb_pkg;

  localparam int INPUT_WORDS = 2048;
  localparam int OUTPUT_WORDS = 1024;
  localparam int REALS = 24;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CMD         = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_FILL_BASE   = 12'h010;
  localparam logic [11:0] REG_FILL_COUNT  = 12'h014;
  localparam logic [11:0] REG_LINK_COUNT  = 12'h018;
  localparam logic [11:0] REG_TILE_MASK   = 12'h01C;
  localparam logic [11:0] REG_SLICES      = 12'h020;
  localparam logic [11:0] REG_DRAIN_BASE  = 12'h024;
  localparam logic [11:0] REG_DRAIN_COUNT = 12'h028;
  localparam logic [11:0] REG_SNAP        = 12'h02C;
  localparam logic [11:0] REG_CYCLES      = 12'h030;
  localparam logic [11:0] REG_CONTRIB     = 12'h034;
  localparam logic [11:0] REG_SATURATED   = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h4457_4801;

  localparam int CMD_CLEAR   = 0;
  localparam int CMD_FILL    = 1;
  localparam int CMD_COMPUTE = 2;
  localparam int CMD_DRAIN   = 3;

  localparam int STATUS_PENDING      = 0;
  localparam int STATUS_CORE_RESET   = 1;
  localparam int STATUS_ABORTED      = 2;
  localparam int STATUS_FILL         = 3;
  localparam int STATUS_COMPUTE      = 4;
  localparam int STATUS_DRAIN        = 5;
  localparam int STATUS_CLEAR        = 6;
  localparam int STATUS_SNAP_PENDING = 8;

  // Descriptor in beat 1 bits 191:96, least significant field last
  typedef struct packed {
    logic [49:0] reserved;
    logic [9:0]  bwd_dst;
    logic [10:0] bwd_src;
    logic        bwd_en;
    logic [9:0]  fwd_dst;
    logic [10:0] fwd_src;
    logic        fwd_en;
    logic [1:0]  mu;
  } descriptor_t;

  typedef struct packed {
    logic [191:0] beat1;
    logic [191:0] beat0;
  } link_t;

  // Shared with the white-box checks of dwh_tb_checks.sv
  // The bench sets the clocks' half periods and the two reset windows; a
  // window opens once that domain's reset has reached every gate.
  realtime core_half_period_ns = 0.37035;
  realtime fabric_half_period_ns = 1.25;
  bit core_reset_held = 1'b0;
  bit fabric_reset_held = 1'b0;
  int check_errors = 0;

  function automatic void check_fail(string message);
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    check_errors++;
  endfunction

  // Gates in front of data registers without a reset: the link port, its
  // two-entry buffer and broadcast stages, the transfer registers and the
  // core's counter snapshot
  localparam int UNRESET_GATES = 8;
  localparam string UNRESET_GATE_NAMES [UNRESET_GATES] = '{
    "u_link_bcast.u_port_gate.", "u_link_bcast.u_entry0_gate.", "u_link_bcast.u_entry1_gate.",
    "u_link_bcast.u_shared_gate.", "u_link_bcast.u_row0_gate.", "u_link_bcast.u_row1_gate.",
    "u_cdc.u_transfer_gate.", "u_cdc.u_snap_gate."
  };

  function automatic bit gate_without_reset(string path);
    foreach (UNRESET_GATE_NAMES[n]) begin
      string name = UNRESET_GATE_NAMES[n];
      for (int i = 0; i + name.len() <= path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // Static methods are compiled once instead of being copied into every
  // caller, which keeps the bench quick to build.
  class reference;

    // Number formats

    static function longint round_half_even_14(longint value);
      longint quotient;
      longint remainder;
      quotient = value >>> 14;
      remainder = value - (quotient <<< 14);
      if (remainder > 8192 || (remainder == 8192 && quotient[0]))
        quotient = quotient + 1;
      return quotient;
    endfunction

    static function int saturate(longint value, int bits);
      longint high;
      longint low;
      high = (64'sd1 <<< (bits - 1)) - 1;
      low = -(64'sd1 <<< (bits - 1));
      if (value > high)
        return int'(high);
      if (value < low)
        return int'(low);
      return int'(value);
    endfunction

    static function int wrap20(longint value);
      longint folded;
      folded = value & 64'hF_FFFF;
      if (folded >= 64'h8_0000)
        folded = folded - 64'h10_0000;
      return int'(folded);
    endfunction

    static function longint signed16(logic [15:0] bits);
      return longint'($signed(bits));
    endfunction

    // Link elements and spinor values

    static function logic [31:0] link_element(link_t link, int index);
      if (index < 6)
        return link.beat0[32*index +: 32];
      return link.beat1[32*(index-6) +: 32];
    endfunction

    static function link_t make_link(logic [31:0] elements [9], descriptor_t descriptor);
      link_t link;
      link.beat0 = '0;
      link.beat1 = '0;
      for (int e = 0; e < 6; e++)
        link.beat0[32*e +: 32] = elements[e];
      for (int e = 6; e < 9; e++)
        link.beat1[32*(e-6) +: 32] = elements[e];
      link.beat1[191:96] = descriptor;
      return link;
    endfunction

    static function descriptor_t link_descriptor(link_t link);
      return descriptor_t'(link.beat1[191:96]);
    endfunction

    // Gamma matrices, DeGrand-Rossi basis. gamma_mu holds B in its upper right
    // block and B^dagger in its lower left block.
    static function void gamma_entry(int mu, int row, int column, output int real_part, output int imag_part);
      int block_row;
      int block_column;
      bit upper_right;
      real_part = 0;
      imag_part = 0;
      if ((row < 2) == (column < 2))
        return;
      upper_right = row < 2;
      block_row = upper_right ? row : column;
      block_column = upper_right ? column - 2 : row - 2;
      case (mu)
        0: if (block_row != block_column) imag_part = 1;
        1: if (block_row == 0 && block_column == 1) real_part = -1;
           else if (block_row == 1 && block_column == 0) real_part = 1;
        2: if (block_row == block_column) imag_part = (block_row == 0) ? 1 : -1;
        default: if (block_row == block_column) real_part = 1;
      endcase
      // The lower left block is the conjugate transpose
      if (!upper_right)
        imag_part = -imag_part;
    endfunction

    // One contribution, (1 - gamma_mu) U psi for a forward use or
    // (1 + gamma_mu) U^dagger psi for a backward use. The real part of value
    // 3*spin+colour is at index 2*(3*spin+colour) and its imaginary part
    // follows. Every real is exact until the single rounding.
    static function void contribution(link_t link, logic [383:0] spinor, bit backward, output int result [REALS]);
      descriptor_t descriptor;
      longint u_re [3][3];
      longint u_im [3][3];
      longint w_re [3][3];
      longint w_im [3][3];
      longint psi_re [4][3];
      longint psi_im [4][3];
      longint chi_re [4][3];
      longint chi_im [4][3];
      longint out_re;
      longint out_im;
      int g_re;
      int g_im;
      int p_re;
      int p_im;

      descriptor = link_descriptor(link);

      for (int e = 0; e < 9; e++) begin
        logic [31:0] element;
        element = link_element(link, e);
        u_re[e/3][e%3] = signed16(element[15:0]);
        u_im[e/3][e%3] = signed16(element[31:16]);
      end

      for (int row = 0; row < 3; row++)
        for (int column = 0; column < 3; column++) begin
          if (backward) begin
            w_re[row][column] = u_re[column][row];
            w_im[row][column] = -u_im[column][row];
          end else begin
            w_re[row][column] = u_re[row][column];
            w_im[row][column] = u_im[row][column];
          end
        end

      for (int spin = 0; spin < 4; spin++)
        for (int colour = 0; colour < 3; colour++) begin
          psi_re[spin][colour] = signed16(spinor[32*(3*spin+colour) +: 16]);
          psi_im[spin][colour] = signed16(spinor[32*(3*spin+colour)+16 +: 16]);
        end

      // Colour product, 26 fraction bits
      for (int spin = 0; spin < 4; spin++)
        for (int row = 0; row < 3; row++) begin
          chi_re[spin][row] = 0;
          chi_im[spin][row] = 0;
          for (int column = 0; column < 3; column++) begin
            chi_re[spin][row] += w_re[row][column] * psi_re[spin][column] - w_im[row][column] * psi_im[spin][column];
            chi_im[spin][row] += w_re[row][column] * psi_im[spin][column] + w_im[row][column] * psi_re[spin][column];
          end
        end

      // Spin projection with the full 4x4 matrix
      for (int spin = 0; spin < 4; spin++)
        for (int row = 0; row < 3; row++) begin
          out_re = 0;
          out_im = 0;
          for (int other = 0; other < 4; other++) begin
            gamma_entry(int'(descriptor.mu), spin, other, g_re, g_im);
            p_re = (spin == other ? 1 : 0) + (backward ? g_re : -g_re);
            p_im = backward ? g_im : -g_im;
            out_re += p_re * chi_re[other][row] - p_im * chi_im[other][row];
            out_im += p_re * chi_im[other][row] + p_im * chi_re[other][row];
          end
          result[2*(3*spin+row)] = saturate(round_half_even_14(out_re), 20);
          result[2*(3*spin+row)+1] = saturate(round_half_even_14(out_im), 20);
        end
    endfunction

    // Drain beat j of an accumulator word, complex values 4j to 4j+3
    static function logic [127:0] drain_beat(int accumulator [REALS], int beat);
      logic [127:0] data;
      for (int k = 0; k < 4; k++) begin
        int index;
        index = 4*beat + k;
        data[32*k +: 16] = 16'(saturate(accumulator[2*index], 16));
        data[32*k+16 +: 16] = 16'(saturate(accumulator[2*index+1], 16));
      end
      return data;
    endfunction

    // Reals of drain beat j that lie outside 16 bits and are clipped
    static function int drain_clipped(int accumulator [REALS], int beat);
      int clipped;
      clipped = 0;
      for (int k = 8 * beat; k < 8 * beat + 8; k++)
        if (accumulator[k] != saturate(accumulator[k], 16))
          clipped++;
      return clipped;
    endfunction

    // Beat 0, 1 or 2 of a pair of fill words packed end to end, LSB first,
    // or with position 3 the second beat of a lone last word
    static function logic [255:0] fill_beat(logic [383:0] first, logic [383:0] second, int position, logic [127:0] filler);
      case (position)
        0: return first[255:0];
        1: return {second[127:0], first[383:256]};
        2: return second[383:128];
        default: return {filler, first[383:256]};
      endcase
    endfunction

    // Random data. Mode 0 draws any 16-bit real, mode 1 reals within
    // plus or minus 0.5, mode 2 only format corners. Mode 3 draws small
    // powers of two, so that many exact results lie halfway between two
    // rounded ones and a rounding or sign slip of one LSB shows.
    static function logic [15:0] random_real(int mode);
      logic [15:0] corners [8];
      logic [15:0] ties [8];
      corners = '{16'h7FFF, 16'h8000, 16'h8001, 16'h7FFE, 16'h0001, 16'hFFFF, 16'h4000, 16'hC000};
      ties = '{16'h0001, 16'hFFFF, 16'h0002, 16'h0003, 16'h1000, 16'h2000, 16'hE000, 16'h6000};
      case (mode)
        0: return 16'($urandom);
        1: return 16'($urandom_range(4095)) - 16'd2048;
        2: return corners[$urandom_range(7)];
        default: return ties[$urandom_range(7)];
      endcase
    endfunction

    static function logic [383:0] random_word(int mode);
      logic [383:0] word;
      for (int k = 0; k < REALS; k++)
        word[16*k +: 16] = random_real(mode);
      return word;
    endfunction

    static function link_t random_link(descriptor_t descriptor, int mode);
      logic [31:0] elements [9];
      for (int e = 0; e < 9; e++)
        elements[e] = {random_real(mode), random_real(mode)};
      return make_link(elements, descriptor);
    endfunction

    static function descriptor_t make_descriptor(int mu, bit fwd_en, int fwd_src, int fwd_dst,
                                                 bit bwd_en, int bwd_src, int bwd_dst);
      descriptor_t descriptor;
      descriptor.reserved = {18'($urandom), 32'($urandom)};
      descriptor.mu = 2'(mu);
      descriptor.fwd_en = fwd_en;
      descriptor.fwd_src = 11'(fwd_src);
      descriptor.fwd_dst = 10'(fwd_dst);
      descriptor.bwd_en = bwd_en;
      descriptor.bwd_src = 11'(bwd_src);
      descriptor.bwd_dst = 10'(bwd_dst);
      return descriptor;
    endfunction

  endclass

endpackage
