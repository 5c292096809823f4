// Link records and the reference arithmetic of the tile testbench
package dwh_tile_tb_pkg;

  typedef struct {
    logic [287:0] elements;
    logic [1:0]   mu;
    logic         fwd_en;
    logic [10:0]  fwd_src;
    logic [9:0]   fwd_dst;
    logic         bwd_en;
    logic [10:0]  bwd_src;
    logic [9:0]   bwd_dst;
    logic [49:0]  reserved;
  } link_t;

  typedef struct {
    logic [10:0]  src;
    logic [9:0]   dst;
    logic [479:0] beats;
    int           link;
    bit           last;
  } contribution_t;

  // Corner counters, so that a run can tell whether its values reached them
  int saturated_high = 0;
  int saturated_low = 0;
  int ties_down = 0;
  int ties_up = 0;

  // Link beats
  function automatic logic [191:0] link_beat0(input link_t link);
    return link.elements[191:0];
  endfunction

  function automatic logic [191:0] link_beat1(input link_t link);
    logic [191:0] beat;
    beat[95:0] = link.elements[287:192];
    beat[97:96] = link.mu;
    beat[98] = link.fwd_en;
    beat[109:99] = link.fwd_src;
    beat[119:110] = link.fwd_dst;
    beat[120] = link.bwd_en;
    beat[131:121] = link.bwd_src;
    beat[141:132] = link.bwd_dst;
    beat[191:142] = link.reserved;
    return beat;
  endfunction

  // Gamma matrices in the DeGrand-Rossi basis, gamma_mu = [[0, B], [B^dagger, 0]],
  // as the real and imaginary parts of each entry
  function automatic void gamma_entry(input int mu, input int row, input int column,
                                      output longint re, output longint im);
    re = 0;
    im = 0;
    case (mu)
      0: begin
        if ((row == 0 && column == 3) || (row == 1 && column == 2))
          im = 1;
        if ((row == 2 && column == 1) || (row == 3 && column == 0))
          im = -1;
      end
      1: begin
        if ((row == 1 && column == 2) || (row == 2 && column == 1))
          re = 1;
        if ((row == 0 && column == 3) || (row == 3 && column == 0))
          re = -1;
      end
      2: begin
        if ((row == 0 && column == 2) || (row == 3 && column == 1))
          im = 1;
        if ((row == 1 && column == 3) || (row == 2 && column == 0))
          im = -1;
      end
      default: begin
        if ((row == 0 && column == 2) || (row == 1 && column == 3) || (row == 2 && column == 0)
            || (row == 3 && column == 1))
          re = 1;
      end
    endcase
  endfunction

  function automatic longint signed16(input logic [15:0] bits);
    return longint'($signed(bits));
  endfunction

  // Rounding from 26 to 12 fraction bits, ties to even
  function automatic longint round_even(input longint value);
    longint below;
    longint rest;
    below = value >>> 14;
    rest = value - (below <<< 14);
    if (rest == 8192) begin
      if (below[0])
        ties_up++;
      else
        ties_down++;
    end
    if ((rest > 8192) || ((rest == 8192) && below[0]))
      return below + 1;
    return below;
  endfunction

  function automatic logic [19:0] saturate20(input longint value);
    if (value > 524287) begin
      saturated_high++;
      return 20'h7FFFF;
    end
    if (value < -524288) begin
      saturated_low++;
      return 20'h80000;
    end
    return value[19:0];
  endfunction

  // One contribution as its four scatter beats, spin k in bits 120k+119:120k.
  // We form (1 -/+ gamma_mu) U' psi with full 4x4 matrices and exact integers,
  // then round and saturate each real on its own.
  function automatic logic [479:0] contribution(input link_t link, input bit backward,
                                                input logic [383:0] word);
    longint psi_re [4][3];
    longint psi_im [4][3];
    longint u_re [3][3];
    longint u_im [3][3];
    longint p_re [4][4];
    longint p_im [4][4];
    longint sign;
    logic [479:0] beats;

    for (int spin = 0; spin < 4; spin++)
      for (int colour = 0; colour < 3; colour++) begin
        psi_re[spin][colour] = signed16(word[32 * (3 * spin + colour) +: 16]);
        psi_im[spin][colour] = signed16(word[32 * (3 * spin + colour) + 16 +: 16]);
      end

    // U or its adjoint
    for (int row = 0; row < 3; row++)
      for (int column = 0; column < 3; column++) begin
        if (backward) begin
          u_re[row][column] = signed16(link.elements[32 * (3 * column + row) +: 16]);
          u_im[row][column] = -signed16(link.elements[32 * (3 * column + row) + 16 +: 16]);
        end else begin
          u_re[row][column] = signed16(link.elements[32 * (3 * row + column) +: 16]);
          u_im[row][column] = signed16(link.elements[32 * (3 * row + column) + 16 +: 16]);
        end
      end

    // Projector
    sign = backward ? 1 : -1;
    for (int row = 0; row < 4; row++)
      for (int column = 0; column < 4; column++) begin
        longint g_re;
        longint g_im;
        gamma_entry(int'(link.mu), row, column, g_re, g_im);
        p_re[row][column] = ((row == column) ? 1 : 0) + sign * g_re;
        p_im[row][column] = sign * g_im;
      end

    for (int spin = 0; spin < 4; spin++)
      for (int colour = 0; colour < 3; colour++) begin
        longint sum_re;
        longint sum_im;
        sum_re = 0;
        sum_im = 0;
        for (int b = 0; b < 4; b++)
          for (int d = 0; d < 3; d++) begin
            longint t_re;
            longint t_im;
            t_re = u_re[colour][d] * psi_re[b][d] - u_im[colour][d] * psi_im[b][d];
            t_im = u_re[colour][d] * psi_im[b][d] + u_im[colour][d] * psi_re[b][d];
            sum_re += p_re[spin][b] * t_re - p_im[spin][b] * t_im;
            sum_im += p_re[spin][b] * t_im + p_im[spin][b] * t_re;
          end
        beats[120 * spin + 40 * colour +: 20] = saturate20(round_even(sum_re));
        beats[120 * spin + 40 * colour + 20 +: 20] = saturate20(round_even(sum_im));
      end
    return beats;
  endfunction

endpackage
