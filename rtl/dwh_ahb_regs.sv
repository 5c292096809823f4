// AHB-Lite slave and job registers in the fabric clock domain. Reads are
// registered at the end of the address phase and writes land at the end of
// the data phase, so every bus output comes from a flop. A write whose
// refusal depends on its data (SLICES and CMD) takes one wait state, because
// the data arrives too late in the cycle to decide the response from a flop.
module dwh_ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic         cmd_write,
  output logic         cmd_commit,
  output logic [1:0]   cmd_code,
  output logic [10:0]  fill_base,
  output logic [11:0]  fill_count,
  output logic [15:0]  link_count,
  output logic [11:0]  tile_mask,
  output logic [4:0]   slices,
  output logic [9:0]   drain_base,
  output logic [10:0]  drain_count,
  output logic         snap_write,

  input  logic         status_pending,
  input  logic         status_core_reset,
  input  logic         status_aborted,
  input  logic [3:0]   status_phase,
  input  logic         status_snap_pending,
  input  logic [31:0]  cycles,
  input  logic [31:0]  contrib,
  input  logic [16:0]  saturated
);

  localparam logic [31:0] BLOCK_ID = 32'h4457_4801;

  localparam int REG_ID          = 0;
  localparam int REG_CMD         = 1;
  localparam int REG_STATUS      = 2;
  localparam int REG_FILL_BASE   = 4;
  localparam int REG_FILL_COUNT  = 5;
  localparam int REG_LINK_COUNT  = 6;
  localparam int REG_TILE_MASK   = 7;
  localparam int REG_SLICES      = 8;
  localparam int REG_DRAIN_BASE  = 9;
  localparam int REG_DRAIN_COUNT = 10;
  localparam int REG_SNAP        = 11;
  localparam int REG_CYCLES      = 12;
  localparam int REG_CONTRIB     = 13;
  localparam int REG_SATURATED   = 14;

  localparam logic [15:0] MAPPED   = 16'b0111_1111_1111_0111;
  localparam logic [15:0] WRITABLE = 16'b0000_1111_1111_0010;

  logic         access;
  logic         legal_size;
  logic [15:0]  select;
  logic         mapped;
  logic         writable;
  logic         cmd_busy;
  logic         refusable;
  logic         refuse;
  logic         needs_check;
  logic         read_access;

  logic         dp_write;
  logic         dp_check;
  logic         dp_error_first;
  logic [15:0]  dp_select;
  logic         data_bad;
  logic         commit;
  logic         next_check;
  logic         next_error_first;

  logic         regs_clk;
  logic         regs_enable;
  logic         read_clk;
  logic         read_enable;

  logic [10:0]  fill_base_next;
  logic [11:0]  fill_count_next;
  logic [15:0]  link_count_next;
  logic [11:0]  tile_mask_next;
  logic [4:0]   slices_next;
  logic [9:0]   drain_base_next;
  logic [10:0]  drain_count_next;
  logic [31:0]  status_word;
  logic [31:0]  read_word;
  logic         unused_bits;
  logic [15:0]  saturated_sum;

  // Address phase decode
  assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign legal_size = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);

  always_comb begin
    select = '0;
    if (ahb_haddr[11:6] == 6'd0) begin
      select[ahb_haddr[5:2]] = 1'b1;
    end
  end

  assign mapped = |(select & MAPPED);
  assign writable = |(select & WRITABLE);

  // A CMD in its data phase now makes PENDING set for the next one. Only a
  // write without a wait state can overlap an address phase, so the
  // registered flags are enough here.
  assign cmd_busy = status_core_reset | status_pending | (dp_write & dp_select[REG_CMD]);
  assign refuse = ~legal_size
                | ~mapped
                | (ahb_hwrite & ~writable)
                | (ahb_hwrite & select[REG_CMD] & cmd_busy);

  // Every CMD write waits a cycle, so refusable already holds a LINK_COUNT
  // or TILE_MASK written in the data phase that overlapped its address.
  assign needs_check = ahb_hwrite & (select[REG_SLICES] | select[REG_CMD]);

  assign read_access = access & ~ahb_hwrite & ~refuse;
  assign unused_bits = ^{ahb_htrans[0], ahb_hwdata[31:16]};

  // Data phase
  assign data_bad = (dp_select[REG_SLICES] & ((ahb_hwdata[4:0] < 5'd8) | (ahb_hwdata[4:0] > 5'd16)))
                  | (dp_select[REG_CMD] & refusable & (ahb_hwdata[1:0] == 2'd2));

  assign commit = dp_write | (dp_check & ~data_bad);

  assign next_check = ~dp_check & ~dp_error_first & access & ~refuse & needs_check;
  assign next_error_first = (dp_check & data_bad) | (~dp_check & ~dp_error_first & access & refuse);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      dp_write <= 1'b0;
      dp_check <= 1'b0;
      dp_error_first <= 1'b0;
      dp_select <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      refusable <= 1'b0;
    end else begin
      refusable <= (link_count_next != 16'd0) & (tile_mask_next == 12'd0);
      dp_write <= ~dp_check & ~dp_error_first & access & ahb_hwrite & ~refuse & ~needs_check;
      dp_check <= next_check;
      dp_error_first <= next_error_first;
      if (~dp_check & ~dp_error_first) begin
        dp_select <= access ? select : '0;
      end
      ahb_hreadyout <= ~next_check & ~next_error_first;
      ahb_hresp <= next_error_first | dp_error_first;
    end
  end

  // To the crossing
  assign cmd_write = (dp_write | dp_check) & dp_select[REG_CMD];
  assign cmd_commit = commit & dp_select[REG_CMD];
  assign cmd_code = ahb_hwdata[1:0];
  assign snap_write = commit & dp_select[REG_SNAP];

  // Job registers
  assign fill_base_next   = (commit & dp_select[REG_FILL_BASE])   ? ahb_hwdata[10:0] : fill_base;
  assign fill_count_next  = (commit & dp_select[REG_FILL_COUNT])  ? ahb_hwdata[11:0] : fill_count;
  assign link_count_next  = (commit & dp_select[REG_LINK_COUNT])  ? ahb_hwdata[15:0] : link_count;
  assign tile_mask_next   = (commit & dp_select[REG_TILE_MASK])   ? ahb_hwdata[11:0] : tile_mask;
  assign slices_next      = (commit & dp_select[REG_SLICES])      ? ahb_hwdata[4:0]  : slices;
  assign drain_base_next  = (commit & dp_select[REG_DRAIN_BASE])  ? ahb_hwdata[9:0]  : drain_base;
  assign drain_count_next = (commit & dp_select[REG_DRAIN_COUNT]) ? ahb_hwdata[10:0] : drain_count;

  assign regs_enable = dp_write | dp_check | ~hresetn;

  dwh_clock_gate u_regs_gate (
    .clk         (hclk),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  always_ff @(posedge regs_clk) begin
    if (!hresetn) begin
      fill_base <= '0;
      fill_count <= '0;
      link_count <= '0;
      tile_mask <= 12'hfff;
      slices <= 5'd16;
      drain_base <= '0;
      drain_count <= '0;
    end else begin
      fill_base <= fill_base_next;
      fill_count <= fill_count_next;
      link_count <= link_count_next;
      tile_mask <= tile_mask_next;
      slices <= slices_next;
      drain_base <= drain_base_next;
      drain_count <= drain_count_next;
    end
  end

  // Read data
  assign status_word = {23'd0,
                        status_snap_pending | snap_write,
                        1'b0,
                        status_phase,
                        status_aborted & ~cmd_commit,
                        status_core_reset,
                        status_pending | cmd_commit};

  // The core's saturation count arrives as {upper, carry, lower}.
  assign saturated_sum = {saturated[16:5] + {11'd0, saturated[4]}, saturated[3:0]};

  always_comb begin
    read_word = '0;
    if (select[REG_ID]) read_word = BLOCK_ID;
    if (select[REG_STATUS]) read_word = status_word;
    if (select[REG_FILL_BASE]) read_word[10:0] = fill_base_next;
    if (select[REG_FILL_COUNT]) read_word[11:0] = fill_count_next;
    if (select[REG_LINK_COUNT]) read_word[15:0] = link_count_next;
    if (select[REG_TILE_MASK]) read_word[11:0] = tile_mask_next;
    if (select[REG_SLICES]) read_word[4:0] = slices_next;
    if (select[REG_DRAIN_BASE]) read_word[9:0] = drain_base_next;
    if (select[REG_DRAIN_COUNT]) read_word[10:0] = drain_count_next;
    if (select[REG_CYCLES]) read_word = cycles;
    if (select[REG_CONTRIB]) read_word = contrib;
    if (select[REG_SATURATED]) read_word[15:0] = saturated_sum;
  end

  assign read_enable = read_access | ~hresetn;

  dwh_clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= read_word;
    end
  end

endmodule
