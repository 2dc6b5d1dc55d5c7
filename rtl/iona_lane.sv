// Lane partition
module iona_lane
  import iona_pkg::*;
#(
  parameter int REQ_QUEUE_DEPTH = BANK_QUEUE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_id,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [4:0]   scan_clk,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,

  // x request broadcast
  input  logic [3:0]   xreq_valid,
  input  logic         xreq_write,
  input  logic [4:0]   xreq_tag,
  input  logic [11:0]  xreq_bank,
  input  logic [35:0]  xreq_addr,
  input  logic [7:0]   xreq_rank,
  input  logic [63:0]  xreq_wdata,

  // scatter request broadcast
  input  logic [3:0]   sreq_valid,
  input  logic         sreq_drain,
  input  logic [7:0]   sreq_bank,
  input  logic [35:0]  sreq_addr,
  input  logic [7:0]   sreq_rank,
  input  logic [75:0]  sreq_value,

  // return broadcast
  input  logic [7:0]   ret_valid,
  input  logic [127:0] ret_data,
  input  logic [15:0]  ret_lane,
  input  logic [39:0]  ret_tag,

  // slot stream
  input  logic         slot_valid,
  input  logic [2:0]   slot_op,
  input  logic [4:0]   slot_tag,
  input  logic [15:0]  slot_value,
  input  logic [15:0]  slot_weight,
  input  logic         slot_row_end,
  input  logic         slot_drop,
  input  logic         part_credit,

  // x bank read data
  output logic [1:0]   xret_valid,
  output logic [31:0]  xret_data,
  output logic [3:0]   xret_lane,
  output logic [9:0]   xret_tag,

  // queue pops, retires, partial sums and terms
  output logic [1:0]   xq_pop,
  output logic         sq_pop,
  output logic         lane_retire,
  output logic         part_valid,
  output logic [39:0]  part_data,
  output logic         term_valid,
  output logic [16:0]  term_value
);

  // Phase group of every unit. Move a unit by changing its number here.
  localparam int PHASE_RESET         = 1;
  localparam int PHASE_X_PINS        = 4;
  localparam int PHASE_SCATTER_PINS  = 3;
  localparam int PHASE_RETURN_PINS   = 1;
  localparam int PHASE_SLOT_PINS     = 4;
  localparam int PHASE_ISSUE         = 0;
  localparam int PHASE_REORDER       = 1;
  localparam int PHASE_MAC           = 4;
  localparam int PHASE_PARTIAL       = 4;
  localparam int PHASE_X_QUEUE0      = 2;
  localparam int PHASE_X_QUEUE1      = 2;
  localparam int PHASE_X_BANK0       = 3;
  localparam int PHASE_X_BANK1       = 4;
  localparam int PHASE_SCATTER_QUEUE = 3;
  localparam int PHASE_SCATTER_BANK  = 3;

  localparam int X_ENTRY_BITS       = 26;
  localparam int SCATTER_ENTRY_BITS = 29;

  logic [PHASES-1:0] phase_clock;
  logic              reset_n;
  logic [5:0]        unused_scan_in;

  // Phase clocks
  for (genvar k = 0; k < PHASES; k++) begin : g_phase
    iona_clock_combine u_clock (
      .clk_in    (clk),
      .scan_clk  (scan_clk[k]),
      .scan_mode (scan_mode),
      .clk_out   (phase_clock[k])
    );
  end

  // Reset retiming register
  iona_reset_retime u_reset (
    .clk       (phase_clock[PHASE_RESET]),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reset_n)
  );

  // Chains are stitched in the flow
  assign unused_scan_in = scan_in;
  assign scan_out       = 6'd0;

  // Input pin registers

  logic [1:0]   lane_id_q;
  logic [3:0]   xreq_valid_q;
  logic         xreq_write_q;
  logic [4:0]   xreq_tag_q;
  logic [11:0]  xreq_bank_q;
  logic [35:0]  xreq_addr_q;
  logic [7:0]   xreq_rank_q;
  logic [63:0]  xreq_wdata_q;
  logic [3:0]   sreq_valid_q;
  logic         sreq_drain_q;
  logic [7:0]   sreq_bank_q;
  logic [35:0]  sreq_addr_q;
  logic [7:0]   sreq_rank_q;
  logic [75:0]  sreq_value_q;
  logic [7:0]   ret_valid_q;
  logic [127:0] ret_data_q;
  logic [15:0]  ret_lane_q;
  logic [39:0]  ret_tag_q;
  logic         slot_valid_q;
  logic [2:0]   slot_op_q;
  logic [4:0]   slot_tag_q;
  logic [15:0]  slot_value_q;
  logic [15:0]  slot_weight_q;
  logic         slot_row_end_q;
  logic         slot_drop_q;
  logic         part_credit_q;

  // x requests
  always_ff @(posedge phase_clock[PHASE_X_PINS] or negedge reset_n) begin
    if (!reset_n) begin
      xreq_valid_q <= 4'd0;
    end else begin
      xreq_valid_q <= xreq_valid;
    end
  end

  // Load the data pin registers only with a valid request, so that their
  // clocks can be gated
  always_ff @(posedge phase_clock[PHASE_X_PINS]) begin
    lane_id_q <= lane_id;
    if (xreq_valid != 4'd0) begin
      xreq_write_q <= xreq_write;
      xreq_tag_q   <= xreq_tag;
      xreq_bank_q  <= xreq_bank;
      xreq_addr_q  <= xreq_addr;
      xreq_rank_q  <= xreq_rank;
      xreq_wdata_q <= xreq_wdata;
    end
  end

  // Scatter requests
  always_ff @(posedge phase_clock[PHASE_SCATTER_PINS] or negedge reset_n) begin
    if (!reset_n) begin
      sreq_valid_q <= 4'd0;
    end else begin
      sreq_valid_q <= sreq_valid;
    end
  end

  always_ff @(posedge phase_clock[PHASE_SCATTER_PINS]) begin
    if (sreq_valid != 4'd0) begin
      sreq_drain_q <= sreq_drain;
      sreq_bank_q  <= sreq_bank;
      sreq_addr_q  <= sreq_addr;
      sreq_rank_q  <= sreq_rank;
      sreq_value_q <= sreq_value;
    end
  end

  // Returns
  always_ff @(posedge phase_clock[PHASE_RETURN_PINS] or negedge reset_n) begin
    if (!reset_n) begin
      ret_valid_q <= 8'd0;
    end else begin
      ret_valid_q <= ret_valid;
    end
  end

  always_ff @(posedge phase_clock[PHASE_RETURN_PINS]) begin
    for (int b = 0; b < X_BANKS; b++) begin
      if (ret_valid[b]) begin
        ret_data_q[16*b +: 16] <= ret_data[16*b +: 16];
        ret_lane_q[2*b +: 2]   <= ret_lane[2*b +: 2];
        ret_tag_q[5*b +: 5]    <= ret_tag[5*b +: 5];
      end
    end
  end

  // Slots and credits
  always_ff @(posedge phase_clock[PHASE_SLOT_PINS] or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid_q  <= 1'b0;
      part_credit_q <= 1'b0;
    end else begin
      slot_valid_q  <= slot_valid;
      part_credit_q <= part_credit;
    end
  end

  always_ff @(posedge phase_clock[PHASE_SLOT_PINS]) begin
    if (slot_valid) begin
      slot_op_q      <= slot_op;
      slot_tag_q     <= slot_tag;
      slot_value_q   <= slot_value;
      slot_weight_q  <= slot_weight;
      slot_row_end_q <= slot_row_end;
      slot_drop_q    <= slot_drop;
    end
  end

  // x banks 2L and 2L+1

  logic [1:0]                x_head_valid;
  logic [X_ENTRY_BITS-1:0]   x_head_entry [2];
  logic [4*X_ENTRY_BITS-1:0] x_entries;

  // Pack each slot's entry: write, address, then data or requesting lane and tag
  for (genvar i = 0; i < 4; i++) begin : g_x_entry
    assign x_entries[X_ENTRY_BITS*i +: X_ENTRY_BITS] = {
      xreq_write_q,
      xreq_addr_q[9*i +: 9],
      xreq_write_q ? xreq_wdata_q[16*i +: 16] : {9'd0, 2'(i), xreq_tag_q}
    };
  end

  for (genvar j = 0; j < 2; j++) begin : g_x
    logic [3:0] mine;

    // Take the slots aimed at this bank
    for (genvar i = 0; i < 4; i++) begin : g_match
      assign mine[i] = xreq_valid_q[i] && xreq_bank_q[3*i +: 3] == {lane_id_q, 1'(j)};
    end

    iona_bank_queue #(
      .DEPTH (REQ_QUEUE_DEPTH),
      .WIDTH (X_ENTRY_BITS)
    ) u_queue (
      .clk         (phase_clock[j == 0 ? PHASE_X_QUEUE0 : PHASE_X_QUEUE1]),
      .rst_n       (reset_n),
      .write_valid (mine),
      .write_rank  (xreq_rank_q),
      .write_entry (x_entries),
      .head_ready  (1'b1),
      .head_valid  (x_head_valid[j]),
      .head_entry  (x_head_entry[j]),
      .pop         (xq_pop[j])
    );

    iona_x_bank u_bank (
      .clk             (phase_clock[j == 0 ? PHASE_X_BANK0 : PHASE_X_BANK1]),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .request_valid   (x_head_valid[j]),
      .request_write   (x_head_entry[j][25]),
      .request_address (x_head_entry[j][24:16]),
      .request_data    (x_head_entry[j][15:0]),
      .request_lane    (x_head_entry[j][6:5]),
      .request_tag     (x_head_entry[j][4:0]),
      .return_valid    (xret_valid[j]),
      .return_data     (xret_data[16*j +: 16]),
      .return_lane     (xret_lane[2*j +: 2]),
      .return_tag      (xret_tag[5*j +: 5])
    );
  end

  // Scatter bank L

  logic [3:0]                      scatter_mine;
  logic [4*SCATTER_ENTRY_BITS-1:0] scatter_entries;
  logic                            scatter_head_valid;
  logic                            scatter_head_ready;
  logic [SCATTER_ENTRY_BITS-1:0]   scatter_head_entry;
  logic                            drain_valid;
  logic [39:0]                     drain_data;
  logic                            reserve_drain;
  logic                            room_drain;

  // Pack each request's entry: drain, address, merged term
  for (genvar i = 0; i < 4; i++) begin : g_s_entry
    assign scatter_mine[i] = sreq_valid_q[i] && sreq_bank_q[2*i +: 2] == lane_id_q;
    assign scatter_entries[SCATTER_ENTRY_BITS*i +: SCATTER_ENTRY_BITS] = {
      sreq_drain_q,
      sreq_addr_q[9*i +: 9],
      sreq_value_q[19*i +: 19]
    };
  end

  iona_bank_queue #(
    .DEPTH (REQ_QUEUE_DEPTH),
    .WIDTH (SCATTER_ENTRY_BITS)
  ) u_scatter_queue (
    .clk         (phase_clock[PHASE_SCATTER_QUEUE]),
    .rst_n       (reset_n),
    .write_valid (scatter_mine),
    .write_rank  (sreq_rank_q),
    .write_entry (scatter_entries),
    .head_ready  (scatter_head_ready),
    .head_valid  (scatter_head_valid),
    .head_entry  (scatter_head_entry),
    .pop         (sq_pop)
  );

  iona_scatter_bank u_scatter_bank (
    .clk           (phase_clock[PHASE_SCATTER_BANK]),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .head_valid    (scatter_head_valid),
    .head_drain    (scatter_head_entry[28]),
    .head_address  (scatter_head_entry[27:19]),
    .head_term     (scatter_head_entry[18:0]),
    .head_ready    (scatter_head_ready),
    .room_drain    (room_drain),
    .reserve_drain (reserve_drain),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data)
  );

  // Slot path

  logic [7:0]  ret_mine;
  logic [4:0]  reorder_tag;
  logic        reorder_valid;
  logic [15:0] reorder_data;
  logic        reorder_take;
  logic        room_sum;
  logic        reserve_sum;
  logic        operand_valid;
  logic        operand_term;
  logic        operand_accumulate;
  logic        operand_push;
  logic [15:0] operand_value;
  logic [15:0] operand_factor;
  logic        multiplier_retire;
  logic        sum_valid;
  logic [39:0] sum_data;

  // Keep the returns of this lane's requests
  for (genvar b = 0; b < X_BANKS; b++) begin : g_ret
    assign ret_mine[b] = ret_valid_q[b] && ret_lane_q[2*b +: 2] == lane_id_q;
  end

  iona_reorder u_reorder (
    .clk         (phase_clock[PHASE_REORDER]),
    .rst_n       (reset_n),
    .write_valid (ret_mine),
    .write_tag   (ret_tag_q),
    .write_data  (ret_data_q),
    .read_tag    (reorder_tag),
    .read_valid  (reorder_valid),
    .read_data   (reorder_data),
    .read_take   (reorder_take)
  );

  iona_lane_issue u_issue (
    .clk                (phase_clock[PHASE_ISSUE]),
    .rst_n              (reset_n),
    .slot_valid         (slot_valid_q),
    .slot_op            (slot_op_q),
    .slot_tag           (slot_tag_q),
    .slot_value         (slot_value_q),
    .slot_weight        (slot_weight_q),
    .slot_row_end       (slot_row_end_q),
    .slot_drop          (slot_drop_q),
    .reorder_tag        (reorder_tag),
    .reorder_valid      (reorder_valid),
    .reorder_data       (reorder_data),
    .reorder_take       (reorder_take),
    .room               (room_sum),
    .reserve            (reserve_sum),
    .operand_valid      (operand_valid),
    .operand_term       (operand_term),
    .operand_accumulate (operand_accumulate),
    .operand_push       (operand_push),
    .operand_value      (operand_value),
    .operand_factor     (operand_factor),
    .multiplier_retire  (multiplier_retire),
    .lane_retire        (lane_retire)
  );

  iona_mac u_mac (
    .clk                (phase_clock[PHASE_MAC]),
    .rst_n              (reset_n),
    .operand_valid      (operand_valid),
    .operand_term       (operand_term),
    .operand_accumulate (operand_accumulate),
    .operand_push       (operand_push),
    .operand_value      (operand_value),
    .operand_factor     (operand_factor),
    .retire_next        (multiplier_retire),
    .push_valid         (sum_valid),
    .push_data          (sum_data),
    .term_valid         (term_valid),
    .term_value         (term_value)
  );

  iona_partial_fifo #(
    .DEPTH (8)
  ) u_partial (
    .clk           (phase_clock[PHASE_PARTIAL]),
    .rst_n         (reset_n),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .reserve_sum   (reserve_sum),
    .reserve_drain (reserve_drain),
    .room_sum      (room_sum),
    .room_drain    (room_drain),
    .credit        (part_credit_q),
    .part_valid    (part_valid),
    .part_data     (part_data)
  );

  // Checks

  // Check enable
  // The checks wait for a reset held four edges, because from power-up the synchronizers pass their start state first.
  logic [2:0] reset_edges = 3'd0;
  always_ff @(posedge clk) reset_edges <= (reset_edges == 3'd4) ? 3'd4 : (!reset_n ? reset_edges + 3'd1 : 3'd0);

  // A scatter term leaves on the fourth edge after the top launched its slot
  a_term_latency: assert property (@(posedge clk) disable iff (!reset_n || reset_edges != 3'd4)
    term_valid == $past(slot_valid_q && slot_op_q == OP_SCATTER && !slot_drop_q, 3))
    else $error("lane: scatter term off its fixed latency");

endmodule
