// Hardened logic tile. A link is loaded into the shadow registers on its
// second beat and moves to the active registers as soon as the previous link
// has finished computing. For every slice of each enabled use we gather the
// spinor, project it to two half-spinors, multiply by the link or its adjoint
// in the CMAC units and hand the rounded colour sums to the result ring,
// which scatters them to the accumulator banks. Gather runs up to two slices
// ahead of compute, so compute does not wait in the steady state.
module dwh_tile #(
  parameter int CMAC_UNITS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   cfg_index,
  input  logic [4:0]   cfg_slices,
  input  logic         link_valid,
  input  logic         link_last,
  input  logic [191:0] link_data,
  output logic         gather_req,
  output logic [10:0]  gather_addr,
  input  logic         gather_valid,
  input  logic [127:0] gather_data,
  output logic         scatter_req,
  output logic [9:0]   scatter_addr,
  input  logic         scatter_grant,
  output logic [119:0] scatter_data,
  output logic         status_retired,
  output logic         status_busy,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int HALF_SELECTS = (CMAC_UNITS == 2) ? 3 : 6;

  typedef struct packed {
    logic [9:0]  bwd_dst;
    logic [10:0] bwd_src;
    logic        bwd_en;
    logic [9:0]  fwd_dst;
    logic [10:0] fwd_src;
    logic        fwd_en;
    logic [1:0]  mu;
  } desc_t;

  // Reset and configuration
  logic       rst_n_q;
  logic       reset;
  logic [3:0] cfg_index_q;
  logic [4:0] cfg_slices_q;
  logic [4:0] index_wrapped;
  logic [3:0] first_slice;
  logic [3:0] last_slice;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    cfg_index_q <= cfg_index;
    cfg_slices_q <= cfg_slices;
  end

  assign reset = !rst_n_q;
  assign index_wrapped = {1'b0, cfg_index_q} - cfg_slices_q;

  // Slice order starts at cfg_index mod Ls, so tiles that start together
  // address different banks
  always_ff @(posedge clk) begin
    first_slice <= index_wrapped[4] ? cfg_index_q : index_wrapped[3:0];
    last_slice <= 4'(cfg_slices_q - 5'd1);
  end

  // Link input
  logic         link_valid_q;
  logic         link_last_q;
  logic [191:0] link_data_q;
  logic         link_room;
  logic         clk_link_in;

  always_ff @(posedge clk) begin
    link_valid_q <= link_valid;
    link_last_q <= link_last;
  end

  // The sequencer sends a beat only while fewer than two links are held, so
  // the input register can sleep while the tile is full
  dwh_clock_gate u_gate_link_in (
    .clk         (clk),
    .enable      (link_room | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_link_in)
  );

  always_ff @(posedge clk_link_in) begin
    link_data_q <= link_data;
  end

  // Beat 0
  logic         beat0_load;
  logic [191:0] beat0;
  logic         clk_beat0;

  assign beat0_load = link_valid_q & !link_last_q;

  dwh_clock_gate u_gate_beat0 (
    .clk         (clk),
    .enable      (beat0_load | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_beat0)
  );

  always_ff @(posedge clk_beat0) begin
    beat0 <= link_data_q;
  end

  // Shadow link
  logic         link_push;
  logic         link_has_work;
  logic         shadow_load;
  logic [287:0] shadow_link;
  desc_t        shadow_desc;
  logic         clk_shadow;

  assign link_push = link_valid_q & link_last_q;
  assign link_has_work = link_data_q[98] | link_data_q[120];
  assign shadow_load = link_push & link_has_work;

  dwh_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (shadow_load | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_shadow)
  );

  always_ff @(posedge clk_shadow) begin
    shadow_link <= {link_data_q[95:0], beat0};
    shadow_desc <= desc_t'(link_data_q[141:96]);
  end

  // Active link
  logic         active_load;
  logic [287:0] active_link;
  desc_t        active_desc;
  logic         clk_active;

  dwh_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (active_load | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_active)
  );

  always_ff @(posedge clk_active) begin
    active_link <= shadow_link;
    active_desc <= shadow_desc;
  end

  // Link state. Links with work alternate a parity bit, which the slices
  // carry so that compute can tell the active link from the next one.
  logic shadow_valid;
  logic shadow_parity;
  logic active_valid;
  logic active_parity;
  logic load_parity;

  // Compute state
  logic       start;
  logic       run;
  logic [1:0] step_column;
  logic [1:0] step_row;
  logic       step_spin;
  logic       last_step;
  logic       before_last_step;
  logic       finish_now;
  logic       current_conj;
  logic       current_last;
  logic [1:0] current_entry;

  // Half-spinor slots. A slot is reserved when its request goes out and
  // filled when lane 2 arrives, so gather can run two slices ahead.
  logic [1:0]      slot_full;
  logic [1:0]      slot_full_after;
  logic [1:0]      slot_backward;
  logic [1:0]      slot_last;
  logic [1:0]      slot_parity;
  logic [1:0][1:0] slot_mu;
  logic [1:0][9:0] slot_dst;
  logic            read_slot;
  logic            write_slot;
  logic            issue_slot;
  logic [1:0]      tokens;
  logic            lane2_in;
  logic            room_next;
  logic [1:0]      alloc_entry;

  assign last_step = (step_column == 2'd2) & (step_row == 2'd2) & ((CMAC_UNITS == 2) | step_spin);
  assign before_last_step = (step_column == 2'd1) & (step_row == 2'd2) & ((CMAC_UNITS == 2) | step_spin);
  assign finish_now = run & last_step & current_last;

  // Predictions for the next cycle, so that the enables of the active link,
  // the current half-spinor and the operand registers are all registers
  logic active_valid_next;
  logic active_parity_next;
  logic shadow_valid_next;
  logic shadow_parity_next;
  logic finish_next;
  logic active_load_next;
  logic active_valid_later;
  logic active_parity_later;
  logic run_next;
  logic free_next;
  logic read_slot_next;
  logic start_next;

  always_comb begin
    active_valid_next = active_load ? shadow_valid : (active_valid & !finish_now);
    active_parity_next = active_load ? shadow_parity : active_parity;
    shadow_valid_next = shadow_load | (shadow_valid & !active_load);
    shadow_parity_next = shadow_load ? load_parity : shadow_parity;
    finish_next = run & before_last_step & current_last;
    active_load_next = shadow_valid_next & (!active_valid_next | finish_next);
    active_valid_later = active_load_next | (active_valid_next & !finish_next);
    active_parity_later = active_load_next ? shadow_parity_next : active_parity_next;
    run_next = start | (run & !last_step);
    free_next = !run_next | (run & before_last_step);
    for (int slot = 0; slot < 2; slot++)
      slot_full_after[slot] = (lane2_in & (write_slot == 1'(slot)))
                            | (slot_full[slot] & !(start & (read_slot == 1'(slot))));
    read_slot_next = read_slot ^ start;
    start_next = free_next & slot_full_after[read_slot_next] & room_next & active_valid_later
               & (active_parity_later == slot_parity[read_slot_next]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_valid <= 1'b0;
      shadow_parity <= 1'b0;
      active_valid <= 1'b0;
      active_parity <= 1'b0;
      load_parity <= 1'b0;
      active_load <= 1'b0;
      start <= 1'b0;
      run <= 1'b0;
    end else begin
      shadow_valid <= shadow_valid_next;
      shadow_parity <= shadow_parity_next;
      active_valid <= active_valid_next;
      active_parity <= active_parity_next;
      if (shadow_load)
        load_parity <= !load_parity;
      active_load <= active_load_next;
      start <= start_next;
      run <= run_next;
    end
  end

  // Gather iterator
  desc_t       gather_desc;
  logic        gather_on_shadow;
  logic        gather_fresh;
  logic        gather_use_backward;
  logic [3:0]  gather_count;
  logic [3:0]  gather_slice;
  logic        gather_link_valid;
  logic        gather_parity;
  logic        use_backward;
  logic [3:0]  slice;
  logic [3:0]  count;
  logic        use_done;
  logic        link_done;
  logic [10:0] request_src;
  logic [9:0]  request_dst;
  logic        awaiting;
  logic        lane0_in;
  logic        gather_issue;

  assign gather_desc = gather_on_shadow ? shadow_desc : active_desc;
  assign gather_link_valid = gather_on_shadow ? shadow_valid : active_valid;
  assign gather_parity = gather_on_shadow ? shadow_parity : active_parity;
  assign use_backward = gather_fresh ? !gather_desc.fwd_en : gather_use_backward;
  assign slice = gather_fresh ? first_slice : gather_slice;
  assign count = gather_fresh ? 4'd0 : gather_count;
  assign use_done = count == last_slice;
  assign link_done = use_done & (use_backward | !gather_desc.bwd_en);
  assign request_src = (use_backward ? gather_desc.bwd_src : gather_desc.fwd_src) + {7'd0, slice};
  assign request_dst = (use_backward ? gather_desc.bwd_dst : gather_desc.fwd_dst) + {6'd0, slice};

  // The next request may go out once the first beat of the previous one is in,
  // and only while a slot is free for it
  assign gather_issue = gather_link_valid & (!awaiting | lane0_in) & ((tokens != 2'd2) | start);

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_on_shadow <= 1'b1;
      gather_fresh <= 1'b1;
      gather_use_backward <= 1'b0;
      gather_count <= 4'd0;
      gather_slice <= 4'd0;
    end else begin
      if (gather_issue & link_done)
        gather_on_shadow <= 1'b1;
      else if (active_load)
        gather_on_shadow <= 1'b0;
      if (gather_issue) begin
        gather_fresh <= link_done;
        gather_use_backward <= use_backward | use_done;
        gather_count <= use_done ? 4'd0 : count + 4'd1;
        if (use_done)
          gather_slice <= first_slice;
        else if (slice == last_slice)
          gather_slice <= 4'd0;
        else
          gather_slice <= slice + 4'd1;
      end
    end
  end

  // Request port and slot tags
  always_ff @(posedge clk) begin
    if (reset) begin
      gather_req <= 1'b0;
      gather_addr <= 11'd0;
    end else begin
      gather_req <= gather_issue;
      if (gather_issue)
        gather_addr <= request_src;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_issue) begin
      slot_backward[issue_slot] <= use_backward;
      slot_last[issue_slot] <= link_done;
      slot_parity[issue_slot] <= gather_parity;
      slot_mu[issue_slot] <= gather_desc.mu;
      slot_dst[issue_slot] <= request_dst;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_slot <= 1'b0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      tokens <= 2'd0;
      slot_full <= 2'b00;
    end else begin
      issue_slot <= issue_slot ^ gather_issue;
      write_slot <= write_slot ^ lane2_in;
      read_slot <= read_slot_next;
      tokens <= tokens + {1'b0, gather_issue} - {1'b0, start};
      slot_full <= slot_full_after;
    end
  end

  // Gather beats. The three lanes come in consecutive cycles, so once lane 0
  // is in, the enables for lane 1 and the slot are known a cycle early.
  logic         gather_valid_q;
  logic [127:0] gather_data_q;
  logic         lane1_in;
  logic [1:0]   fill_slot;
  logic         clk_gather_in;

  always_ff @(posedge clk) begin
    gather_valid_q <= gather_valid;
  end

  dwh_clock_gate u_gate_gather_in (
    .clk         (clk),
    .enable      (awaiting | gather_valid_q | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_gather_in)
  );

  always_ff @(posedge clk_gather_in) begin
    gather_data_q <= gather_data;
  end

  assign lane0_in = gather_valid_q & !lane1_in & !lane2_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      awaiting <= 1'b0;
      lane1_in <= 1'b0;
      lane2_in <= 1'b0;
      fill_slot <= 2'b00;
    end else begin
      awaiting <= gather_issue | (awaiting & !lane0_in);
      lane1_in <= lane0_in;
      lane2_in <= lane1_in;
      fill_slot <= {lane1_in & write_slot, lane1_in & !write_slot};
    end
  end

  // Lanes 0 and 1
  logic [127:0] lane0;
  logic [127:0] lane1;
  logic         clk_lane0;
  logic         clk_lane1;

  dwh_clock_gate u_gate_lane0 (
    .clk         (clk),
    .enable      (lane0_in | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_lane0)
  );

  dwh_clock_gate u_gate_lane1 (
    .clk         (clk),
    .enable      (lane1_in | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_lane1)
  );

  always_ff @(posedge clk_lane0) begin
    lane0 <= gather_data_q;
  end

  always_ff @(posedge clk_lane1) begin
    lane1 <= gather_data_q;
  end

  // Projection into the slot, in the cycle lane 2 is in
  logic [1:0][2:0][33:0] projected;
  logic [1:0][2:0][33:0] slot_half [2];

  dwh_tile_project u_project (
    .spinor   ({gather_data_q, lane1, lane0}),
    .mu       (slot_mu[write_slot]),
    .backward (slot_backward[write_slot]),
    .half     (projected)
  );

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                  clk_slot;
    logic [1:0][2:0][33:0] half;

    dwh_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (fill_slot[slot] | reset),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      half <= projected;
    end

    assign slot_half[slot] = half;
  end

  // Current half-spinor, loaded when a contribution starts
  logic [1:0][2:0][33:0] current_half;
  logic                  clk_current;

  dwh_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (start | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_current)
  );

  always_ff @(posedge clk_current) begin
    current_half <= slot_half[read_slot];
    current_conj <= slot_backward[read_slot];
    current_last <= slot_last[read_slot];
    current_entry <= alloc_entry;
  end

  // Step counters and operand selects. With two units, unit k takes spin k
  // and both read the same link element. The adjoint reads U(j,i).
  logic [1:0]              column_next;
  logic [1:0]              row_next;
  logic                    spin_next;
  logic                    conj_next;
  logic [8:0]              link_select;
  logic [HALF_SELECTS-1:0] half_select;
  logic [CMAC_UNITS-1:0]   issue;

  always_comb begin
    column_next = step_column;
    row_next = step_row;
    spin_next = step_spin;
    if (start) begin
      column_next = 2'd0;
      row_next = 2'd0;
      spin_next = 1'b0;
    end else if (run) begin
      if (step_column == 2'd2) begin
        column_next = 2'd0;
        if (step_row == 2'd2) begin
          row_next = 2'd0;
          spin_next = (CMAC_UNITS == 1) & !step_spin;
        end else begin
          row_next = step_row + 2'd1;
        end
      end else begin
        column_next = step_column + 2'd1;
      end
    end
    conj_next = start ? slot_backward[read_slot] : current_conj;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_column <= 2'd0;
      step_row <= 2'd0;
      step_spin <= 1'b0;
      issue <= '0;
    end else begin
      step_column <= column_next;
      step_row <= row_next;
      step_spin <= spin_next;
      issue <= {CMAC_UNITS{run_next}};
    end
  end

  always_ff @(posedge clk) begin
    for (int element = 0; element < 9; element++) begin
      if (conj_next)
        link_select[element] <= element == 3 * int'(column_next) + int'(row_next);
      else
        link_select[element] <= element == 3 * int'(row_next) + int'(column_next);
    end
    for (int index = 0; index < HALF_SELECTS; index++) begin
      if (CMAC_UNITS == 2)
        half_select[index] <= index == int'(column_next);
      else
        half_select[index] <= index == 3 * int'(spin_next) + int'(column_next);
    end
  end

  // Operand selection
  logic [31:0] link_value;

  always_comb begin
    link_value = '0;
    for (int element = 0; element < 9; element++)
      link_value = link_value | (active_link[32 * element +: 32] & {32{link_select[element]}});
  end

  logic [CMAC_UNITS-1:0][33:0] half_value;

  if (CMAC_UNITS == 2) begin : g_half_two
    always_comb begin
      half_value = '0;
      for (int unit = 0; unit < 2; unit++)
        for (int column = 0; column < 3; column++)
          half_value[unit] = half_value[unit] | (current_half[unit][column] & {34{half_select[column]}});
    end
  end else begin : g_half_one
    always_comb begin
      half_value = '0;
      for (int index = 0; index < 6; index++)
        half_value[0] = half_value[0] | (current_half[index / 3][index % 3] & {34{half_select[index]}});
    end
  end

  // CMAC units
  logic [CMAC_UNITS-1:0][35:0] sum_re;
  logic [CMAC_UNITS-1:0][35:0] sum_im;

  for (genvar unit = 0; unit < CMAC_UNITS; unit++) begin : g_cmac
    dwh_tile_cmac u_cmac (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .issue      (issue[unit]),
      .link_value (link_value),
      .half_value (half_value[unit]),
      .conj       (current_conj),
      .first      (step_column == 2'd0),
      .sum_re     (sum_re[unit]),
      .sum_im     (sum_im[unit])
    );
  end

  // Tags beside the CMAC pipeline, for the result field write enables
  logic [2:0] tag_valid;
  logic [2:0] tag_sum_done;
  logic [1:0] tag_row [3];
  logic       tag_spin [3];
  logic [1:0] tag_entry [3];

  always_ff @(posedge clk) begin
    if (reset)
      tag_valid <= 3'b000;
    else
      tag_valid <= {tag_valid[1:0], run};
  end

  always_ff @(posedge clk) begin
    tag_sum_done[0] <= step_column == 2'd2;
    tag_row[0] <= step_row;
    tag_spin[0] <= step_spin;
    tag_entry[0] <= current_entry;
    for (int stage = 1; stage < 3; stage++) begin
      tag_sum_done[stage] <= tag_sum_done[stage - 1];
      tag_row[stage] <= tag_row[stage - 1];
      tag_spin[stage] <= tag_spin[stage - 1];
      tag_entry[stage] <= tag_entry[stage - 1];
    end
  end

  logic [2:0][1:0][2:0] field_write;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      for (int spin = 0; spin < 2; spin++) begin
        for (int row = 0; row < 3; row++) begin
          if (reset)
            field_write[entry][spin][row] <= 1'b0;
          else
            field_write[entry][spin][row] <= tag_valid[2] & tag_sum_done[2]
                                           & (tag_entry[2] == 2'(entry))
                                           & (tag_row[2] == 2'(row))
                                           & ((CMAC_UNITS == 2) | (tag_spin[2] == 1'(spin)));
        end
      end
    end
  end

  // Result ring and scatter port
  logic grant_q;
  logic last_granted;
  logic holding_next;

  always_ff @(posedge clk) begin
    grant_q <= scatter_grant;
  end

  dwh_tile_result #(
    .CMAC_UNITS (CMAC_UNITS)
  ) u_result (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .alloc          (start),
    .alloc_next     (start_next),
    .alloc_dst      (slot_dst[read_slot]),
    .alloc_mu       (slot_mu[read_slot]),
    .alloc_backward (slot_backward[read_slot]),
    .alloc_last     (slot_last[read_slot]),
    .alloc_entry    (alloc_entry),
    .room_next      (room_next),
    .field_write    (field_write),
    .issued         (run & last_step),
    .issued_entry   (current_entry),
    .sum_re         (sum_re),
    .sum_im         (sum_im),
    .grant          (grant_q),
    .scatter_req    (scatter_req),
    .scatter_addr   (scatter_addr),
    .scatter_data   (scatter_data),
    .last_granted   (last_granted),
    .holding_next   (holding_next)
  );

  // Retirement queue, oldest first. A link without work is ready at once but
  // still waits behind the links loaded before it.
  logic [1:0] held_valid;
  logic [1:0] held_ready;
  logic [1:0] marked_ready;
  logic [1:0] after_valid;
  logic [1:0] after_ready;
  logic       mark_oldest;
  logic       retire_now;

  always_comb begin
    mark_oldest = held_valid[0] & !held_ready[0];
    marked_ready[0] = held_ready[0] | (last_granted & mark_oldest);
    marked_ready[1] = held_ready[1] | (last_granted & !mark_oldest);
    retire_now = held_valid[0] & marked_ready[0];
    if (retire_now) begin
      after_valid = {1'b0, held_valid[1]};
      after_ready = {1'b0, marked_ready[1]};
    end else begin
      after_valid = held_valid;
      after_ready = marked_ready;
    end
    if (link_push) begin
      if (!after_valid[0]) begin
        after_valid[0] = 1'b1;
        after_ready[0] = !link_has_work;
      end else begin
        after_valid[1] = 1'b1;
        after_ready[1] = !link_has_work;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 2'b00;
      held_ready <= 2'b00;
      link_room <= 1'b1;
      status_retired <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      held_valid <= after_valid;
      held_ready <= after_ready;
      link_room <= !after_valid[1];
      status_retired <= retire_now;
      status_busy <= after_valid[0] | holding_next;
    end
  end

  // Scan chains are stitched in the layout
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 4'd0;

endmodule
