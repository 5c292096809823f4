// Reads accumulator words in address order and sends each as three saturated
// 128-bit beats. A bank keeps the word it returned in its drain_data register
// until its next drain read, so we use the four bank registers as the drain
// buffer and read a word only after the word four places earlier, which sat
// in the same bank, has been turned into beats. Beats leave through a skid
// register, so the beat sequencing never sees drain_ready. Only the output
// stage (drain_valid, skid_valid and the output clock gate) depends on it.
// The reals clipped in each beat are counted as the beat is produced, since
// the start of the phase, for the SATURATED register.
module dwh_drain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic [9:0]        base,
  input  logic [10:0]       count,
  output logic              busy,
  output logic [3:0]        read_valid,
  output logic [7:0]        read_word,
  input  logic [3:0]        read_data_valid,
  input  logic [3:0][479:0] read_data,
  output logic              drain_valid,
  input  logic              drain_ready,
  output logic [127:0]      drain_data,
  output logic [16:0]       saturated
);

  logic         control_clk;
  logic         control_enable;
  logic         skid_clk;
  logic         skid_enable;
  logic         out_clk;
  logic         out_enable;

  logic [9:0]   issue_addr;
  logic [10:0]  issue_left;
  logic [2:0]   outstanding;
  logic         issue;

  logic [3:0]   returned;
  logic [3:0]   head_bank;
  logic [2:0]   beat_index;
  logic [10:0]  send_left;
  logic         produce;
  logic         consume;

  logic [479:0] head_word;
  logic [159:0] head_beat;
  logic [127:0] next_beat;

  logic         skid_valid;
  logic [1:0]   skid_select;
  logic [127:0] skid_data;
  logic         take;
  logic         offer;

  logic [7:0]   next_clipped;
  logic [7:0]   made_clipped;
  logic [3:0]   made_count;
  logic [3:0]   clipped_count;
  logic [4:0]   low_next;
  logic [3:0]   saturated_low;
  logic [11:0]  saturated_high;
  logic         saturated_carry;

  // Control clock, on from the start pulse until the last beat has left
  assign control_enable = busy | start | ~rst_n;

  dwh_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Read issue
  assign issue = (issue_left != 11'd0) & ~outstanding[2];

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      issue_left <= '0;
      read_valid <= '0;
    end else if (start) begin
      issue_left <= count;
      read_valid <= '0;
    end else begin
      if (issue) begin
        issue_left <= issue_left - 11'd1;
      end
      for (int b = 0; b < 4; b++) begin
        read_valid[b] <= issue & (issue_addr[1:0] == 2'(b));
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (start) begin
      issue_addr <= base;
    end else if (issue) begin
      issue_addr <= issue_addr + 10'd1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (issue) begin
      read_word <= issue_addr[9:2];
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (start) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(issue) - 3'(consume);
    end
  end

  // Words waiting in the bank registers
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= (returned & ~(head_bank & {4{consume}})) | read_data_valid;
    end
  end

  // Beat production, one a cycle while the skid register is empty
  assign produce = ~skid_valid & (|(returned & head_bank));
  assign consume = produce & beat_index[2];

  always_comb begin
    head_word = '0;
    for (int b = 0; b < 4; b++) begin
      head_word = head_word | (read_data[b] & {480{head_bank[b]}});
    end
  end

  assign head_beat = (head_word[159:0] & {160{beat_index[0]}})
                   | (head_word[319:160] & {160{beat_index[1]}})
                   | (head_word[479:320] & {160{beat_index[2]}});

  // Each complex value is 40 bits here, so value 4j+m of beat j starts at
  // bit 160j+40m of the word.
  for (genvar m = 0; m < 8; m++) begin : g_saturate
    logic [19:0] value;

    assign value = head_beat[20*m +: 20];
    assign next_clipped[m] = ~(value[19:15] == 5'b00000 || value[19:15] == 5'b11111);
    assign next_beat[16*m +: 16] = (value[19:15] == 5'b00000 || value[19:15] == 5'b11111)
                                 ? value[15:0]
                                 : {value[19], {15{~value[19]}}};
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      head_bank <= 4'b0001;
      beat_index <= 3'b001;
      send_left <= '0;
    end else if (start) begin
      head_bank <= 4'b0001 << base[1:0];
      beat_index <= 3'b001;
      send_left <= count;
    end else begin
      if (produce) begin
        beat_index <= {beat_index[1:0], beat_index[2]};
      end
      if (consume) begin
        head_bank <= {head_bank[2:0], head_bank[3]};
        send_left <= send_left - 11'd1;
      end
    end
  end

  // Skid register. It copies every produced beat and counts as full only when
  // the output register could not take that beat.
  assign skid_enable = produce | ~rst_n;

  dwh_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= next_beat;
  end

  // Output stage, the only logic behind drain_ready. The port steers the data
  // flops' load enable, not the gate: a gate enable must be settled before its
  // early clock and the port's budget leaves no time for that.
  assign take = ~drain_valid | drain_ready;
  assign offer = skid_valid | produce;
  assign out_enable = busy | ~rst_n;

  dwh_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // skid_select holds two copies of skid_valid, one for each half of the
  // output mux, to keep the data select off the control flop.
  always_ff @(posedge out_clk) begin
    if (take & offer) begin
      drain_data[63:0] <= skid_select[0] ? skid_data[63:0] : next_beat[63:0];
      drain_data[127:64] <= skid_select[1] ? skid_data[127:64] : next_beat[127:64];
    end
  end

  // Saturation count
  // A beat's clipped flags are taken as it is produced, so the count leads
  // the port by the beats in the skid and output registers, at most two, and
  // drain_ready reaches none of it. The flags are counted in the next cycle
  // and added in the one after, the upper twelve bits through a registered
  // carry. The count leaves as {upper, carry, lower} and is summed on the
  // fabric side, where a read has a whole hclk cycle. The last beat is
  // produced at least two cycles before busy falls, so its count lands while
  // the control clock still runs.
  always_comb begin
    clipped_count = '0;
    for (int m = 0; m < 8; m++) begin
      clipped_count = clipped_count + 4'(made_clipped[m]);
    end
  end

  assign low_next = {1'b0, saturated_low} + {1'b0, made_count};
  assign saturated = {saturated_high, saturated_carry, saturated_low};

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      made_clipped <= '0;
      made_count <= '0;
      saturated_low <= '0;
      saturated_high <= '0;
      saturated_carry <= 1'b0;
    end else if (start) begin
      made_clipped <= '0;
      made_count <= '0;
      saturated_low <= '0;
      saturated_high <= '0;
      saturated_carry <= 1'b0;
    end else begin
      made_clipped <= produce ? next_clipped : 8'd0;
      made_count <= clipped_count;
      saturated_low <= low_next[3:0];
      saturated_carry <= low_next[4];
      if (saturated_carry) begin
        saturated_high <= saturated_high + 12'd1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= '0;
    end else if (start) begin
      drain_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= '0;
    end else begin
      drain_valid <= offer | (drain_valid & ~drain_ready);
      skid_valid <= (skid_valid | produce) & ~take;
      skid_select <= {2{(skid_valid | produce) & ~take}};
    end
  end

  // Busy until the last beat has been taken
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= count != 11'd0;
    end else begin
      busy <= (send_left != 11'd0) | skid_valid | drain_valid;
    end
  end

endmodule
