// Request broadcast and slot stream registers
module iona_request_xbar
  import iona_pkg::*;
(
  input  logic [LANES-1:0]            clk_lane,
  input  logic                        rst_n,

  // issued beat
  input  logic                        issue,
  input  logic                        issue_waiting,
  input  logic [4:0]                  issue_tag,
  input  logic [2:0]                  issue_op,
  input  logic [3:0]                  issue_real,
  input  logic [3:0]                  issue_live,
  input  logic [3:0]                  issue_row_end,
  input  logic [3:0][11:0]            issue_index,
  input  logic [3:0][15:0]            issue_value,
  input  logic [3:0][15:0]            issue_weight,
  input  logic [3:0]                  issue_x_valid,
  input  logic [3:0][1:0]             issue_x_rank,
  input  logic [3:0]                  issue_s_valid,
  input  logic [3:0][1:0]             issue_s_rank,

  // merged scatter requests
  input  logic [3:0]                  merge_valid,
  input  logic [3:0][10:0]            merge_index,
  input  logic [3:0][1:0]             merge_rank,
  input  logic [3:0][18:0]            merge_value,

  // lane inputs, one copy per lane
  output logic [LANES-1:0][3:0]       xreq_valid,
  output logic [LANES-1:0]            xreq_write,
  output logic [LANES-1:0][4:0]       xreq_tag,
  output logic [LANES-1:0][3:0][2:0]  xreq_bank,
  output logic [LANES-1:0][3:0][8:0]  xreq_addr,
  output logic [LANES-1:0][3:0][1:0]  xreq_rank,
  output logic [LANES-1:0][3:0][15:0] xreq_wdata,
  output logic [LANES-1:0][3:0]       sreq_valid,
  output logic [LANES-1:0]            sreq_drain,
  output logic [LANES-1:0][3:0][1:0]  sreq_bank,
  output logic [LANES-1:0][3:0][8:0]  sreq_addr,
  output logic [LANES-1:0][3:0][1:0]  sreq_rank,
  output logic [LANES-1:0][3:0][18:0] sreq_value,
  output logic [LANES-1:0]            slot_valid,
  output logic [LANES-1:0][2:0]       slot_op,
  output logic [LANES-1:0][4:0]       slot_tag,
  output logic [LANES-1:0][15:0]      slot_value,
  output logic [LANES-1:0][15:0]      slot_weight,
  output logic [LANES-1:0]            slot_row_end,
  output logic [LANES-1:0]            slot_drop
);

  logic            x_operation;
  logic            drain_operation;
  logic            x_beat;
  logic            drain_beat;
  logic            merged;
  logic            next_load;
  logic [3:0]      next_valid;
  logic            next_scatter;
  logic            next_write;
  logic            next_drain;
  logic [3:0][2:0] next_bank;
  logic [3:0][8:0] next_addr;
  logic [3:0][1:0] next_rank;
  logic [3:0][18:0] next_data;

  assign x_operation     = issue_op == OP_LOAD_X || issue_op == OP_GATHER || issue_op == OP_MAC;
  assign drain_operation = issue_op == OP_DRAIN_Z;
  assign x_beat          = issue && x_operation;
  assign drain_beat      = issue && drain_operation;
  assign merged          = merge_valid != 4'd0;

  // Pick the requests of this cycle: merged scatter terms, or the issued beat's
  // x requests or drains. The op start rule keeps them in different cycles.
  // Only the valid bits wait for issue, the fields follow the waiting beat.
  always_comb begin
    next_valid   = 4'd0;
    next_scatter = 1'b0;
    next_write   = 1'b0;
    next_drain   = 1'b0;
    next_load    = 1'b0;
    for (int i = 0; i < 4; i++) begin
      next_bank[i] = {1'b0, merge_index[i][1:0]};
      next_addr[i] = merge_index[i][10:2];
      next_rank[i] = merge_rank[i];
      next_data[i] = merge_value[i];
    end
    if (merged) begin
      next_valid   = merge_valid;
      next_scatter = 1'b1;
      next_load    = 1'b1;
    end else if (x_operation) begin
      next_valid = issue ? issue_x_valid : 4'd0;
      next_write = issue_op == OP_LOAD_X;
      next_load  = issue_waiting;
      for (int i = 0; i < 4; i++) begin
        next_bank[i] = issue_index[i][2:0];
        next_addr[i] = issue_index[i][11:3];
        next_rank[i] = issue_x_rank[i];
        next_data[i] = {3'd0, issue_value[i]};
      end
    end else if (drain_operation) begin
      next_valid   = issue ? issue_s_valid : 4'd0;
      next_scatter = 1'b1;
      next_drain   = 1'b1;
      next_load    = issue_waiting;
      for (int i = 0; i < 4; i++) begin
        next_bank[i] = {1'b0, issue_index[i][1:0]};
        next_addr[i] = issue_index[i][10:2];
        next_rank[i] = issue_s_rank[i];
        next_data[i] = 19'd0;
      end
    end
  end

  // Register one copy above each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
    logic             request_scatter;
    logic [3:0]       request_valid;
    logic             request_write;
    logic             request_drain;
    logic [4:0]       tag;
    logic [3:0][2:0]  request_bank;
    logic [3:0][8:0]  request_addr;
    logic [3:0][1:0]  request_rank;
    logic [3:0][18:0] request_data;
    logic             slot_present;
    logic [2:0]       slot_code;
    logic [15:0]      slot_data;
    logic [15:0]      slot_scale;
    logic             slot_ends;
    logic             slot_dropped;

    always_ff @(posedge clk_lane[lane] or negedge rst_n) begin
      if (!rst_n) begin
        request_valid   <= 4'd0;
        request_scatter <= 1'b0;
        request_write   <= 1'b0;
        request_drain   <= 1'b0;
        slot_present    <= 1'b0;
      end else begin
        request_valid   <= next_valid;
        request_scatter <= next_scatter;
        request_write   <= next_write;
        request_drain   <= next_drain;
        slot_present    <= issue && issue_real[lane];
      end
    end

    always_ff @(posedge clk_lane[lane]) begin
      if (next_load) begin
        request_bank <= next_bank;
        request_addr <= next_addr;
        request_rank <= next_rank;
        request_data <= next_data;
      end
      if (issue_waiting) begin
        tag          <= issue_tag;
        slot_code    <= issue_op;
        slot_data    <= issue_value[lane];
        slot_scale   <= issue_weight[lane];
        slot_ends    <= issue_row_end[lane];
        slot_dropped <= !issue_live[lane];
      end
    end

    assign xreq_valid[lane]   = request_valid & {4{!request_scatter}};
    assign xreq_write[lane]   = request_write;
    assign xreq_tag[lane]     = tag;
    assign sreq_valid[lane]   = request_valid & {4{request_scatter}};
    assign sreq_drain[lane]   = request_drain;
    assign slot_valid[lane]   = slot_present;
    assign slot_op[lane]      = slot_code;
    assign slot_tag[lane]     = tag;
    assign slot_value[lane]   = slot_data;
    assign slot_weight[lane]  = slot_scale;
    assign slot_row_end[lane] = slot_ends;
    assign slot_drop[lane]    = slot_dropped;

    for (genvar i = 0; i < 4; i++) begin : g_slot
      assign xreq_bank[lane][i]  = request_bank[i];
      assign xreq_addr[lane][i]  = request_addr[i];
      assign xreq_rank[lane][i]  = request_rank[i];
      assign xreq_wdata[lane][i] = request_data[i][15:0];
      assign sreq_bank[lane][i]  = request_bank[i][1:0];
      assign sreq_addr[lane][i]  = request_addr[i];
      assign sreq_rank[lane][i]  = request_rank[i];
      assign sreq_value[lane][i] = request_data[i];
    end
  end

  // Check enable
  // The checks wait for the first reset, because from power-up the synchronized reset takes two edges to assert.
  logic checks_on = 1'b0;
  always_ff @(posedge clk_lane[0]) if (!rst_n) checks_on <= 1'b1;

  // Check that merged terms never meet x requests or drains
  assert property (@(posedge clk_lane[0]) disable iff (!rst_n || !checks_on) !(merged && (x_beat || drain_beat)))
    else $error("merged scatter requests collide with an issued beat");

endmodule
