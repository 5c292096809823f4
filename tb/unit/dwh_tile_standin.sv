// Behavioural stand-in for the tile in the top-level smoke bench. It keeps
// the tile port protocol (link load, gather, scatter, retirement) with one
// request at a time and sends a fixed contribution of 1.0 in colour 0.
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

  typedef enum logic [2:0] {IDLE, PICK, GATHER, GATHER_WAIT, SCATTER, GRANT_WAIT, BEATS} state_t;

  logic         link_valid_q;
  logic         link_last_q;
  logic [191:0] link_data_q;
  logic         gather_valid_q;
  logic         grant_q;
  logic [4:0]   slices_q;
  logic [45:0]  links[$];
  logic [45:0]  descriptor;
  state_t       state;
  int           use_index;
  int           slice;
  int           count;
  logic [10:0]  source;
  logic [9:0]   destination;
  logic         enabled;

  assign scan_out = '0;

  always @(posedge clk) begin
    gather_req <= 1'b0;
    scatter_req <= 1'b0;
    status_retired <= 1'b0;
    link_valid_q <= link_valid;
    link_last_q <= link_last;
    link_data_q <= link_data;
    gather_valid_q <= gather_valid;
    grant_q <= scatter_grant;
    slices_q <= cfg_slices;
    if (!rst_n) begin
      links.delete();
      state = IDLE;
      link_valid_q <= 1'b0;
      gather_valid_q <= 1'b0;
      grant_q <= 1'b0;
      gather_addr <= '0;
      scatter_addr <= '0;
      scatter_data <= '0;
      status_busy <= 1'b0;
    end else begin
      if (link_valid_q && link_last_q) begin
        links.push_back(link_data_q[141:96]);
      end
      case (state)
        IDLE: begin
          if (links.size() != 0) begin
            descriptor = links.pop_front();
            use_index = 0;
            slice = 0;
            state = PICK;
          end
        end
        PICK: begin
          enabled = (use_index == 0) ? descriptor[2] : descriptor[24];
          source = (use_index == 0) ? descriptor[13:3] : descriptor[35:25];
          destination = (use_index == 0) ? descriptor[23:14] : descriptor[45:36];
          if (use_index == 2) begin
            status_retired <= 1'b1;
            state = IDLE;
          end else if (!enabled || slice == int'(slices_q)) begin
            use_index = use_index + 1;
            slice = 0;
          end else begin
            state = GATHER;
          end
        end
        GATHER: begin
          gather_req <= 1'b1;
          gather_addr <= source + 11'(slice);
          count = 0;
          state = GATHER_WAIT;
        end
        GATHER_WAIT: begin
          if (gather_valid_q) begin
            count = count + 1;
            if (count == 3) begin
              state = SCATTER;
            end
          end
        end
        SCATTER: begin
          scatter_req <= 1'b1;
          scatter_addr <= destination + 10'(slice);
          state = GRANT_WAIT;
        end
        GRANT_WAIT: begin
          if (grant_q) begin
            scatter_data <= 120'd4096;
            count = 1;
            state = BEATS;
          end
        end
        default: begin
          scatter_data <= '0;
          count = count + 1;
          if (count == 4) begin
            slice = slice + 1;
            state = PICK;
          end
        end
      endcase
      status_busy <= (links.size() != 0) || (state != IDLE);
    end
  end

endmodule
