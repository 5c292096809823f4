// Result ring and scatter port of the tile. A contribution takes an entry
// when its compute starts, the CMAC units write each rounded colour sum of
// the upper two spins into it, and the entry waits there for its accumulator
// bank. With three entries, two contributions can wait for a grant while the
// next one computes. The lower spins are rebuilt from the rounded upper ones
// and all reals are saturated as each beat is sent.
module dwh_tile_result #(
  parameter int CMAC_UNITS = 2
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        alloc,
  input  logic                        alloc_next,
  input  logic [9:0]                  alloc_dst,
  input  logic [1:0]                  alloc_mu,
  input  logic                        alloc_backward,
  input  logic                        alloc_last,
  output logic [1:0]                  alloc_entry,
  output logic                        room_next,
  input  logic [2:0][1:0][2:0]        field_write,
  input  logic                        issued,
  input  logic [1:0]                  issued_entry,
  input  logic [CMAC_UNITS-1:0][35:0] sum_re,
  input  logic [CMAC_UNITS-1:0][35:0] sum_im,
  input  logic                        grant,
  output logic                        scatter_req,
  output logic [9:0]                  scatter_addr,
  output logic [119:0]                scatter_data,
  output logic                        last_granted,
  output logic                        holding_next
);

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  // Round to nearest even at 12 fraction bits, without saturating
  function automatic logic [21:0] round_sum(input logic [35:0] sum);
    logic up;
    up = sum[13] & ((|sum[12:0]) | sum[14]);
    return sum[35:14] + {21'd0, up};
  endfunction

  logic [CMAC_UNITS-1:0][43:0] rounded;

  always_comb begin
    for (int unit = 0; unit < CMAC_UNITS; unit++)
      rounded[unit] = {round_sum(sum_im[unit]), round_sum(sum_re[unit])};
  end

  // Ring pointers and occupancy
  logic [1:0] alloc_ptr;
  logic [1:0] request_ptr;
  logic [2:0] send_select;
  logic [1:0] used;
  logic [1:0] used_next;
  logic [2:0] ready;
  logic [2:0] tag_write;
  logic [1:0] alloc_ptr_next;
  logic       waiting;
  logic       sending;
  logic [1:0] beat;
  logic       request_now;
  logic       request_ready;
  logic [9:0] request_dst;
  logic       send_last;
  logic       granted;
  logic       free_now;

  assign alloc_entry = alloc_ptr;
  assign alloc_ptr_next = alloc ? next_entry(alloc_ptr) : alloc_ptr;
  assign granted = grant & waiting;
  assign free_now = sending & (beat == 2'd3);
  assign used_next = used + {1'b0, alloc} - {1'b0, free_now};
  assign room_next = used_next != 2'd3;
  assign holding_next = used_next != 2'd0;
  assign request_now = request_ready & (!waiting | grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_ptr <= 2'd0;
      request_ptr <= 2'd0;
      send_select <= 3'b001;
      used <= 2'd0;
      tag_write <= 3'b000;
      waiting <= 1'b0;
      sending <= 1'b0;
      beat <= 2'd0;
    end else begin
      alloc_ptr <= alloc_ptr_next;
      used <= used_next;
      for (int entry = 0; entry < 3; entry++)
        tag_write[entry] <= alloc_next & (alloc_ptr_next == 2'(entry));
      if (request_now)
        request_ptr <= next_entry(request_ptr);
      if (request_now)
        waiting <= 1'b1;
      else if (granted)
        waiting <= 1'b0;
      if (granted)
        sending <= 1'b1;
      else if (free_now)
        sending <= 1'b0;
      if (granted | sending)
        beat <= beat + 2'd1;
      if (free_now) begin
        send_select <= {send_select[1:0], send_select[2]};
      end
    end
  end

  // An entry may be requested once its last step has issued. The sums are
  // still in the CMAC pipeline then, but the grant comes back no earlier than
  // three edges after the request (slot, grant register, our input register),
  // and by then every field that a beat reads has been written.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 3'b000;
    end else begin
      for (int entry = 0; entry < 3; entry++) begin
        if (issued & (issued_entry == 2'(entry)))
          ready[entry] <= 1'b1;
        else if (request_now & (request_ptr == 2'(entry)))
          ready[entry] <= 1'b0;
      end
    end
  end

  // Entry storage
  logic [43:0] field [3][2][3];
  logic [9:0]  entry_dst [3];
  logic [1:0]  entry_mu [3];
  logic        entry_backward [3];
  logic        entry_last [3];

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic       clk_tag;
    logic [9:0] dst;
    logic [1:0] mu;
    logic       backward;
    logic       last;

    dwh_clock_gate u_gate_tag (
      .clk         (clk),
      .enable      (tag_write[entry] | reset),
      .test_enable (scan_en),
      .gated_clk   (clk_tag)
    );

    always_ff @(posedge clk_tag) begin
      dst <= alloc_dst;
      mu <= alloc_mu;
      backward <= alloc_backward;
      last <= alloc_last;
    end

    assign entry_dst[entry] = dst;
    assign entry_mu[entry] = mu;
    assign entry_backward[entry] = backward;
    assign entry_last[entry] = last;

    for (genvar spin = 0; spin < 2; spin++) begin : g_spin
      for (genvar colour = 0; colour < 3; colour++) begin : g_colour
        logic        clk_field;
        logic [43:0] value;

        dwh_clock_gate u_gate_field (
          .clk         (clk),
          .enable      (field_write[entry][spin][colour] | reset),
          .test_enable (scan_en),
          .gated_clk   (clk_field)
        );

        always_ff @(posedge clk_field) begin
          value <= rounded[(CMAC_UNITS == 2) ? spin : 0];
        end

        assign field[entry][spin][colour] = value;
      end
    end
  end

  // Request
  always_comb begin
    request_ready = 1'b0;
    request_dst = '0;
    send_last = 1'b0;
    for (int entry = 0; entry < 3; entry++) begin
      if (request_ptr == 2'(entry)) begin
        request_ready = ready[entry];
        request_dst = entry_dst[entry];
      end
      if (send_select[entry])
        send_last = entry_last[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scatter_req <= 1'b0;
      scatter_addr <= 10'd0;
    end else begin
      scatter_req <= request_now;
      if (request_now)
        scatter_addr <= request_dst;
    end
  end

  assign last_granted = granted & send_last;

  // The request above leaves before the last colour sums are written. That
  // is safe only because a grant comes back at least three edges after the
  // request (bank slot, grant register, our input flop). The unit testbench
  // checks the grant timing, since an assertion here would fire in
  // simulations that start from random register states.

  // Beat k carries spin k. Lower spins are a power of i times an upper spin,
  // with a factor of -1 for forward uses.
  logic [1:0]  send_mu;
  logic        send_backward;
  logic        source_spin;
  logic [1:0]  power;
  logic [1:0]  power_used;

  always_comb begin
    send_mu = 2'd0;
    send_backward = 1'b0;
    for (int entry = 0; entry < 3; entry++) begin
      if (send_select[entry]) begin
        send_mu = entry_mu[entry];
        send_backward = entry_backward[entry];
      end
    end
  end

  always_comb begin
    source_spin = beat[0];
    power = 2'd0;
    if (beat == 2'd2) begin
      case (send_mu)
        2'd0: begin
          source_spin = 1'b1;
          power = 2'd3;
        end
        2'd1: begin
          source_spin = 1'b1;
          power = 2'd0;
        end
        2'd2: begin
          source_spin = 1'b0;
          power = 2'd3;
        end
        default: begin
          source_spin = 1'b0;
          power = 2'd0;
        end
      endcase
    end else if (beat == 2'd3) begin
      case (send_mu)
        2'd0: begin
          source_spin = 1'b0;
          power = 2'd3;
        end
        2'd1: begin
          source_spin = 1'b0;
          power = 2'd2;
        end
        2'd2: begin
          source_spin = 1'b1;
          power = 2'd1;
        end
        default: begin
          source_spin = 1'b1;
          power = 2'd0;
        end
      endcase
    end
  end

  assign power_used = (beat[1] & !send_backward) ? power + 2'd2 : power;

  function automatic logic [19:0] saturate(input logic [21:0] number);
    if (!number[21] && (number[20:19] != 2'b00))
      return 20'h7FFFF;
    if (number[21] && (number[20:19] != 2'b11))
      return 20'h80000;
    return number[19:0];
  endfunction

  logic [119:0] beat_value;
  logic [43:0]  source;
  logic [21:0]  take_re;
  logic [21:0]  take_im;

  always_comb begin
    beat_value = '0;
    source = '0;
    take_re = '0;
    take_im = '0;
    for (int colour = 0; colour < 3; colour++) begin
      source = '0;
      for (int entry = 0; entry < 3; entry++) begin
        if (send_select[entry])
          source = source_spin ? field[entry][1][colour] : field[entry][0][colour];
      end
      take_re = power_used[0] ? source[43:22] : source[21:0];
      take_im = power_used[0] ? source[21:0] : source[43:22];
      if (power_used[0] ^ power_used[1])
        take_re = -take_re;
      if (power_used[1])
        take_im = -take_im;
      beat_value[40 * colour +: 40] = {saturate(take_im), saturate(take_re)};
    end
  end

  // Beat register
  logic clk_beat;

  dwh_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (grant | sending | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_beat)
  );

  always_ff @(posedge clk_beat) begin
    scatter_data <= beat_value;
  end

endmodule
