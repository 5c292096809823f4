// Link stream input and broadcast to the tiles. Beats are captured at the
// port, queued in a two-entry buffer and sent to the tile that the sequencer
// picks, through one shared register stage and one per tile row. link_ready
// comes from a flop and is high only while a compute phase still expects
// beats and the buffer has room for one more beat in flight.
module dwh_link_bcast (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                link_valid,
  output logic                link_ready,
  input  logic [191:0]        link_data,

  input  logic                compute_start,
  input  logic                compute_active,
  input  logic [15:0]         link_count,
  output logic                beat_accepted,
  output logic                head_valid,

  input  logic                dispatch,
  input  logic                dispatch_last,
  input  logic [11:0]         dispatch_tile,

  output logic [11:0]         tile_valid,
  output logic [1:0]          row_last,
  output logic [1:0][191:0]   row_data,
  output logic [11:0]         beat_pending
);

  logic                push;
  logic [16:0]         beats_left;
  logic [16:0]         beats_left_next;
  logic                beats_remain;
  logic [16:0]         beats_unclaimed;
  logic                several_left;
  logic                one_left;
  logic                left_one;
  logic                left_two;
  logic                left_above_one;
  logic                left_above_two;

  logic                port_clk;
  logic                port_valid;
  logic [191:0]        port_data;

  logic [1:0]          entry_clk;
  logic [1:0]          entry_enable;
  logic [191:0]        entry0_data;
  logic [191:0]        entry1_data;
  logic                write_pointer;
  logic                read_pointer;
  logic [1:0]          queued;
  logic [1:0]          queued_next;
  logic                room_next;

  logic                shared_clk;
  logic [11:0]         shared_valid;
  logic                shared_last;
  logic [191:0]        shared_data;
  logic [1:0]          shared_row;
  logic [1:0]          row_clk;
  logic                row0_last;
  logic                row1_last;
  logic [191:0]        row0_data;
  logic [191:0]        row1_data;

  // Port stage
  assign push = link_valid & link_ready;

  // The budget counts beats in the port register a cycle late, and its
  // flags are registered, so that link_valid reaches the ready flop through
  // a few gates only.
  assign beats_unclaimed = beats_left - {16'd0, port_valid};
  assign beats_left_next = compute_start ? {link_count, 1'b0} : beats_unclaimed;
  assign several_left = port_valid ? left_above_two : left_above_one;
  assign one_left = port_valid ? left_two : left_one;
  assign beats_remain = compute_start ? (link_count != 16'd0) : (several_left | (one_left & ~push));

  assign queued_next = queued + {1'b0, port_valid} - {1'b0, dispatch};

  // Ready promises room for the beat that may arrive at the next edge. With
  // no dispatch, the beat now in the port register and a beat taken now both
  // land in the buffer before that one, so all three must fit in two entries.
  assign room_next = ({1'b0, queued_next} + {1'b0, push}) < 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
      port_valid <= 1'b0;
      beats_left <= '0;
      left_one <= 1'b0;
      left_two <= 1'b0;
      left_above_one <= 1'b0;
      left_above_two <= 1'b0;
    end else begin
      link_ready <= compute_active & beats_remain & room_next;
      port_valid <= push;
      beats_left <= beats_left_next;
      left_one <= beats_left_next == 17'd1;
      left_two <= beats_left_next == 17'd2;
      left_above_one <= beats_left_next > 17'd1;
      left_above_two <= beats_left_next > 17'd2;
    end
  end

  assign beat_accepted = port_valid;

  dwh_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (link_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= link_data;
  end

  // Two-entry buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queued <= '0;
    end else begin
      queued <= queued_next;
      if (port_valid) begin
        write_pointer <= ~write_pointer;
      end
      if (dispatch) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  assign head_valid = queued != 2'd0;

  assign entry_enable[0] = port_valid & ~write_pointer;
  assign entry_enable[1] = port_valid & write_pointer;

  dwh_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[0])
  );

  dwh_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0_data <= port_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1_data <= port_data;
  end

  // Shared broadcast stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_valid <= '0;
      shared_row <= '0;
    end else begin
      shared_valid <= dispatch_tile & {12{dispatch}};
      shared_row[0] <= dispatch & (|dispatch_tile[5:0]);
      shared_row[1] <= dispatch & (|dispatch_tile[11:6]);
    end
  end

  dwh_clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (shared_clk)
  );

  always_ff @(posedge shared_clk) begin
    shared_last <= dispatch_last;
    shared_data <= read_pointer ? entry1_data : entry0_data;
  end

  // Row stage, tiles 0 to 5 and 6 to 11
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= '0;
    end else begin
      tile_valid <= shared_valid;
    end
  end

  dwh_clock_gate u_row0_gate (
    .clk         (clk),
    .enable      (shared_row[0]),
    .test_enable (scan_en),
    .gated_clk   (row_clk[0])
  );

  dwh_clock_gate u_row1_gate (
    .clk         (clk),
    .enable      (shared_row[1]),
    .test_enable (scan_en),
    .gated_clk   (row_clk[1])
  );

  always_ff @(posedge row_clk[0]) begin
    row0_last <= shared_last;
    row0_data <= shared_data;
  end

  always_ff @(posedge row_clk[1]) begin
    row1_last <= shared_last;
    row1_data <= shared_data;
  end

  assign row_last = {row1_last, row0_last};
  assign row_data = {row1_data, row0_data};

  assign beat_pending = shared_valid | tile_valid;

endmodule
