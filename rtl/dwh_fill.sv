// Packs 256-bit fill beats into 384-bit input words: every three beats give
// two words, and an odd count ends on the second beat of a group with its
// upper half unused. The port is registered at the pin, so fill_valid and
// fill_data go straight into flops and fill_ready is a flop that counts down
// the beats of the phase. A bank write leaves in two phases, write_valid and
// write_addr first and write_data in the following cycle.
module dwh_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [10:0]  base,
  input  logic [11:0]  count,
  output logic         busy,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  output logic         write_valid,
  output logic [10:0]  write_addr,
  output logic [383:0] write_data
);

  logic         control_clk;
  logic         control_enable;
  logic         port_clk;
  logic         port_enable;
  logic         hold_low_clk;
  logic         hold_low_enable;
  logic         hold_high_clk;
  logic         hold_high_enable;
  logic         word_clk;
  logic         word_enable;

  logic         in_valid;
  logic [255:0] in_data;
  logic [12:0]  beats_left;
  logic         more_than_one;
  logic         more_than_zero;

  logic [1:0]   port_phase;
  logic [10:0]  next_addr;
  logic [2:0]   in_beat;
  logic [255:0] hold;

  // Control clock, on from the start pulse until the last data phase
  assign control_enable = busy | start | ~rst_n;

  dwh_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Pin flops
  // fill_ready is decided from the beats still owed, without looking at
  // fill_valid. On the last owed beat it drops for a cycle and rises again
  // if that beat was not taken, so the phase never accepts a beat too many.
  assign more_than_one = (beats_left > 13'd2) | ((beats_left == 13'd2) & ~in_valid);
  assign more_than_zero = (beats_left > 13'd1) | ((beats_left == 13'd1) & ~in_valid);

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      in_valid <= 1'b0;
      beats_left <= '0;
    end else if (start) begin
      fill_ready <= count != 12'd0;
      in_valid <= 1'b0;
      beats_left <= {1'b0, count} + {2'b0, count[11:1]} + {12'b0, count[0]};
    end else begin
      fill_ready <= fill_ready ? more_than_one : more_than_zero;
      in_valid <= fill_valid & fill_ready;
      beats_left <= beats_left - {12'b0, in_valid};
    end
  end

  assign port_enable = fill_ready | ~rst_n;

  dwh_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    in_data <= fill_data;
  end

  // Word position of the captured beat
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      port_phase <= '0;
      next_addr <= '0;
    end else if (start) begin
      port_phase <= '0;
      next_addr <= base;
    end else if (in_valid) begin
      port_phase <= (port_phase == 2'd2) ? 2'd0 : port_phase + 2'd1;
      if (port_phase != 2'd0) begin
        next_addr <= next_addr + 11'd1;
      end
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_beat
    assign in_beat[j] = in_valid & (port_phase == 2'(j));
  end

  assign write_valid = in_beat[1] | in_beat[2];
  assign write_addr = next_addr;

  // Packing
  assign hold_low_enable = in_beat[0] | in_beat[1] | ~rst_n;
  assign hold_high_enable = in_beat[0] | ~rst_n;
  assign word_enable = write_valid | ~rst_n;

  dwh_clock_gate u_hold_low_gate (
    .clk         (clk),
    .enable      (hold_low_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_low_clk)
  );

  dwh_clock_gate u_hold_high_gate (
    .clk         (clk),
    .enable      (hold_high_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_high_clk)
  );

  dwh_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge hold_low_clk) begin
    hold[127:0] <= port_phase[0] ? in_data[255:128] : in_data[127:0];
  end

  always_ff @(posedge hold_high_clk) begin
    hold[255:128] <= in_data[255:128];
  end

  always_ff @(posedge word_clk) begin
    write_data[127:0] <= hold[127:0];
    write_data[255:128] <= port_phase[0] ? hold[255:128] : in_data[127:0];
    write_data[383:256] <= port_phase[0] ? in_data[127:0] : in_data[255:128];
  end

  // Busy until the banks have taken the last data phase
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (start & (count != 12'd0))
            | fill_ready
            | more_than_zero
            | in_valid;
    end
  end

endmodule
