// Iona-SPMV top level
module iona_spmv
  import iona_pkg::*;
(
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hk_clk,
  input  logic         hk_rst_n,

  // nonzero stream
  input  logic         nz_tvalid,
  output logic         nz_tready,
  input  logic [127:0] nz_tdata,
  input  logic         nz_tlast,

  // result stream
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [63:0]  res_tdata,
  output logic [7:0]   res_tkeep,
  output logic         res_tlast,

  // host port
  input  logic         host_valid,
  output logic         host_ready,
  input  logic [63:0]  host_data,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [PHASES-1:0]      scan_clk,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Bank queue depth, the lane's REQ_QUEUE_DEPTH
  localparam int REQ_QUEUE_DEPTH = BANK_QUEUE_DEPTH;

  // Phase group of each unit instance, balanced on flop counts
  localparam int PHASE_RESET    = 0;
  localparam int PHASE_HK       = 0;
  localparam int PHASE_HOST     = 0;
  localparam int PHASE_EXTENT   = 0;
  localparam int PHASE_STREAM   = 1;
  localparam int PHASE_CONFLICT = 2;
  localparam int PHASE_REGISTER = 2;
  localparam int PHASE_MERGE    = 3;
  localparam int PHASE_REDUCE   = 4;
  localparam int PHASE_RESULT   = 4;
  localparam int PHASE_RETURN  [LANES] = '{0, 0, 0, 0};
  localparam int PHASE_REQUEST [LANES] = '{1, 2, 3, 4};
  localparam int PHASE_RECEIVE [LANES] = '{1, 2, 3, 4};

  // ------------------------------------------------------------------
  // Combine the phase clocks

  logic [PHASES-1:0] clk_phase;
  logic              hk_clk_phase;

  for (genvar k = 0; k < PHASES; k++) begin : g_phase
    iona_clock_combine u_clock (
      .clk_in    (clk),
      .scan_clk  (scan_clk[k]),
      .scan_mode (scan_mode),
      .clk_out   (clk_phase[k])
    );
  end

  iona_clock_combine u_hk_clock (
    .clk_in    (hk_clk),
    .scan_clk  (scan_clk[PHASE_HK]),
    .scan_mode (scan_mode),
    .clk_out   (hk_clk_phase)
  );

  // ------------------------------------------------------------------
  // Synchronize the resets

  logic rst_sync_n;
  logic rst_core_n;
  logic hk_rst_sync_n;
  logic core_in_reset;

  // Lanes retime the synchronized reset once as well, so every level leaves
  // reset on the same edge.
  iona_reset_sync u_reset_sync (
    .clk       (clk_phase[PHASE_RESET]),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sync_n)
  );

  iona_reset_retime u_reset_retime (
    .clk       (clk_phase[PHASE_RESET]),
    .rst_in_n  (rst_sync_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  iona_hk_reset_sync u_hk_reset_sync (
    .clk       (hk_clk_phase),
    .rst_in_n  (hk_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (hk_rst_sync_n)
  );

  iona_hk_core_reset u_hk_core_reset (
    .clk           (hk_clk_phase),
    .core_rst_n    (rst_n),
    .scan_mode     (scan_mode),
    .core_in_reset (core_in_reset)
  );

  // ------------------------------------------------------------------
  // Host port and operation queue

  logic        op_valid;
  logic [2:0]  op_code;
  logic [15:0] op_rows;
  logic [23:0] op_count;
  logic        op_start;
  logic [3:0]  op_level;
  logic        extent_write;
  logic [27:0] extent_data;
  logic        extent_full;
  logic [8:0]  extent_level;
  logic        host_error_extent;
  logic        host_error_decode;

  iona_host_if u_host_if (
    .clk          (clk_phase[PHASE_HOST]),
    .rst_n        (rst_core_n),
    .host_valid   (host_valid),
    .host_ready   (host_ready),
    .host_data    (host_data),
    .op_valid     (op_valid),
    .op_code      (op_code),
    .op_rows      (op_rows),
    .op_count     (op_count),
    .op_pop       (op_start),
    .op_level     (op_level),
    .extent_write (extent_write),
    .extent_data  (extent_data),
    .extent_full  (extent_full),
    .error_extent (host_error_extent),
    .error_decode (host_error_decode)
  );

  // ------------------------------------------------------------------
  // Row-extent queue

  logic [3:0]       ahead_valid;
  logic [3:0][11:0] ahead_count;
  logic [3:0][15:0] ahead_weight;
  logic [3:0]       ahead_zero;
  logic [3:0]       ahead_error;
  logic [3:0][3:0]  ahead_length;
  logic [2:0]       ahead_pop;

  iona_extent_queue u_extent_queue (
    .clk          (clk_phase[PHASE_EXTENT]),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .write        (extent_write),
    .write_data   (extent_data),
    .full         (extent_full),
    .level        (extent_level),
    .ahead_valid  (ahead_valid),
    .ahead_count  (ahead_count),
    .ahead_weight (ahead_weight),
    .ahead_zero   (ahead_zero),
    .ahead_error  (ahead_error),
    .ahead_length (ahead_length),
    .ahead_pop    (ahead_pop)
  );

  // ------------------------------------------------------------------
  // Nonzero intake and row splitting

  logic             front_done;
  logic             desc_room;
  logic [2:0]       desc_count;
  logic [3:0][3:0]  desc_mask;
  logic [3:0]       desc_last;
  logic             desc_mac;
  logic             desc_run;
  logic [15:0]      desc_run_rows;
  logic             run_room;
  logic             beat_valid;
  logic [2:0]       beat_op;
  logic [3:0]       beat_real;
  logic [3:0]       beat_live;
  logic [3:0]       beat_row_end;
  logic [3:0][11:0] beat_index;
  logic [3:0][15:0] beat_value;
  logic [3:0][15:0] beat_weight;
  logic             beat_take;
  logic             stream_error_count;
  logic             stream_error_extent;
  logic             stream_error_reserved;
  logic [2:0]       dropped_add;

  iona_stream_in u_stream_in (
    .clk            (clk_phase[PHASE_STREAM]),
    .rst_n          (rst_core_n),
    .nz_tvalid      (nz_tvalid),
    .nz_tready      (nz_tready),
    .nz_tdata       (nz_tdata),
    .nz_tlast       (nz_tlast),
    .op_start       (op_start),
    .op_code        (op_code),
    .op_rows        (op_rows),
    .op_count       (op_count),
    .front_done     (front_done),
    .ahead_valid    (ahead_valid),
    .ahead_count    (ahead_count),
    .ahead_weight   (ahead_weight),
    .ahead_zero     (ahead_zero),
    .ahead_error    (ahead_error),
    .ahead_length   (ahead_length),
    .ahead_pop      (ahead_pop),
    .desc_room      (desc_room),
    .run_room       (run_room),
    .desc_count     (desc_count),
    .desc_mask      (desc_mask),
    .desc_last      (desc_last),
    .desc_mac       (desc_mac),
    .desc_run       (desc_run),
    .desc_run_rows  (desc_run_rows),
    .beat_valid     (beat_valid),
    .beat_op        (beat_op),
    .beat_real      (beat_real),
    .beat_live      (beat_live),
    .beat_row_end   (beat_row_end),
    .beat_index     (beat_index),
    .beat_value     (beat_value),
    .beat_weight    (beat_weight),
    .beat_take      (beat_take),
    .error_count    (stream_error_count),
    .error_extent   (stream_error_extent),
    .error_reserved (stream_error_reserved),
    .dropped_add    (dropped_add)
  );

  // ------------------------------------------------------------------
  // Conflict detection and issue

  logic             hold;
  logic             busy;
  logic             op_done;
  logic [3:0]       lane_retire;
  logic [3:0][1:0]  lane_x_pop;
  logic [3:0]       lane_s_pop;
  logic             issue;
  logic             issue_waiting;
  logic [4:0]       issue_tag;
  logic [2:0]       issue_op;
  logic [3:0]       issue_real;
  logic [3:0]       issue_live;
  logic [3:0]       issue_row_end;
  logic [3:0][11:0] issue_index;
  logic [3:0][15:0] issue_value;
  logic [3:0][15:0] issue_weight;
  logic [3:0]       issue_x_valid;
  logic [3:0][1:0]  issue_x_rank;
  logic [3:0]       issue_s_valid;
  logic [3:0][1:0]  issue_s_rank;
  logic [5:0]       issue_member;
  logic [7:0]       x_queue_empty;

  iona_conflict #(
    .QUEUE_DEPTH (REQ_QUEUE_DEPTH)
  ) u_conflict (
    .clk           (clk_phase[PHASE_CONFLICT]),
    .rst_n         (rst_core_n),
    .op_valid      (op_valid),
    .hold          (hold),
    .op_start      (op_start),
    .front_done    (front_done),
    .busy          (busy),
    .op_done       (op_done),
    .beat_valid    (beat_valid),
    .beat_op       (beat_op),
    .beat_real     (beat_real),
    .beat_live     (beat_live),
    .beat_row_end  (beat_row_end),
    .beat_index    (beat_index),
    .beat_value    (beat_value),
    .beat_weight   (beat_weight),
    .beat_take     (beat_take),
    .lane_retire   (lane_retire),
    .lane_x_pop    (lane_x_pop),
    .lane_s_pop    (lane_s_pop),
    .issue         (issue),
    .issue_waiting (issue_waiting),
    .issue_tag     (issue_tag),
    .issue_op      (issue_op),
    .issue_real    (issue_real),
    .issue_live    (issue_live),
    .issue_row_end (issue_row_end),
    .issue_index   (issue_index),
    .issue_value   (issue_value),
    .issue_weight  (issue_weight),
    .issue_x_valid (issue_x_valid),
    .issue_x_rank  (issue_x_rank),
    .issue_s_valid (issue_s_valid),
    .issue_s_rank  (issue_s_rank),
    .issue_member  (issue_member),
    .x_queue_empty (x_queue_empty)
  );

  // ------------------------------------------------------------------
  // Scatter merge

  logic [LANES-1:0]       term_valid;
  logic [LANES-1:0][16:0] term_value;
  logic [3:0]             merge_valid;
  logic [3:0][10:0]       merge_index;
  logic [3:0][1:0]        merge_rank;
  logic [3:0][18:0]       merge_value;

  iona_scatter_merge u_scatter_merge (
    .clk           (clk_phase[PHASE_MERGE]),
    .rst_n         (rst_core_n),
    .issue         (issue),
    .issue_op      (issue_op),
    .issue_s_valid (issue_s_valid),
    .issue_index   (issue_index),
    .issue_s_rank  (issue_s_rank),
    .issue_member  (issue_member),
    .term_valid    (term_valid),
    .term_value    (term_value),
    .merge_valid   (merge_valid),
    .merge_index   (merge_index),
    .merge_rank    (merge_rank),
    .merge_value   (merge_value)
  );

  // ------------------------------------------------------------------
  // Request and return broadcasts

  logic [LANES-1:0]            request_clk;
  logic [LANES-1:0]            return_clk;
  logic [LANES-1:0]            receive_clk;
  logic [LANES-1:0][3:0]       xreq_valid;
  logic [LANES-1:0]            xreq_write;
  logic [LANES-1:0][4:0]       xreq_tag;
  logic [LANES-1:0][3:0][2:0]  xreq_bank;
  logic [LANES-1:0][3:0][8:0]  xreq_addr;
  logic [LANES-1:0][3:0][1:0]  xreq_rank;
  logic [LANES-1:0][3:0][15:0] xreq_wdata;
  logic [LANES-1:0][3:0]       sreq_valid;
  logic [LANES-1:0]            sreq_drain;
  logic [LANES-1:0][3:0][1:0]  sreq_bank;
  logic [LANES-1:0][3:0][8:0]  sreq_addr;
  logic [LANES-1:0][3:0][1:0]  sreq_rank;
  logic [LANES-1:0][3:0][18:0] sreq_value;
  logic [LANES-1:0]            slot_valid;
  logic [LANES-1:0][2:0]       slot_op;
  logic [LANES-1:0][4:0]       slot_tag;
  logic [LANES-1:0][15:0]      slot_value;
  logic [LANES-1:0][15:0]      slot_weight;
  logic [LANES-1:0]            slot_row_end;
  logic [LANES-1:0]            slot_drop;
  logic [LANES-1:0][1:0]       xret_valid;
  logic [LANES-1:0][1:0][15:0] xret_data;
  logic [LANES-1:0][1:0][1:0]  xret_lane;
  logic [LANES-1:0][1:0][4:0]  xret_tag;
  logic [X_BANKS-1:0]          ret_valid;
  logic [X_BANKS-1:0][15:0]    ret_data;
  logic [X_BANKS-1:0][1:0]     ret_lane;
  logic [X_BANKS-1:0][4:0]     ret_tag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    assign request_clk[lane] = clk_phase[PHASE_REQUEST[lane]];
    assign return_clk[lane]  = clk_phase[PHASE_RETURN[lane]];
    assign receive_clk[lane] = clk_phase[PHASE_RECEIVE[lane]];
  end

  iona_request_xbar u_request_xbar (
    .clk_lane      (request_clk),
    .rst_n         (rst_core_n),
    .issue         (issue),
    .issue_waiting (issue_waiting),
    .issue_tag     (issue_tag),
    .issue_op      (issue_op),
    .issue_real    (issue_real),
    .issue_live    (issue_live),
    .issue_row_end (issue_row_end),
    .issue_index   (issue_index),
    .issue_value   (issue_value),
    .issue_weight  (issue_weight),
    .issue_x_valid (issue_x_valid),
    .issue_x_rank  (issue_x_rank),
    .issue_s_valid (issue_s_valid),
    .issue_s_rank  (issue_s_rank),
    .merge_valid   (merge_valid),
    .merge_index   (merge_index),
    .merge_rank    (merge_rank),
    .merge_value   (merge_value),
    .xreq_valid    (xreq_valid),
    .xreq_write    (xreq_write),
    .xreq_tag      (xreq_tag),
    .xreq_bank     (xreq_bank),
    .xreq_addr     (xreq_addr),
    .xreq_rank     (xreq_rank),
    .xreq_wdata    (xreq_wdata),
    .sreq_valid    (sreq_valid),
    .sreq_drain    (sreq_drain),
    .sreq_bank     (sreq_bank),
    .sreq_addr     (sreq_addr),
    .sreq_rank     (sreq_rank),
    .sreq_value    (sreq_value),
    .slot_valid    (slot_valid),
    .slot_op       (slot_op),
    .slot_tag      (slot_tag),
    .slot_value    (slot_value),
    .slot_weight   (slot_weight),
    .slot_row_end  (slot_row_end),
    .slot_drop     (slot_drop)
  );

  iona_return_xbar u_return_xbar (
    .clk_lane   (return_clk),
    .rst_n      (rst_core_n),
    .xret_valid (xret_valid),
    .xret_data  (xret_data),
    .xret_lane  (xret_lane),
    .xret_tag   (xret_tag),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .ret_lane   (ret_lane),
    .ret_tag    (ret_tag)
  );

  // ------------------------------------------------------------------
  // Row reduction and result queue

  logic [LANES-1:0]       part_valid;
  logic [LANES-1:0][39:0] part_data;
  logic [LANES-1:0]       part_credit;
  logic                   result_room;
  logic                   result_last_room;
  logic                   result_reserve;
  logic                   result_reserve_last;
  logic                   result_valid;
  logic [31:0]            result_data;
  logic                   result_last;

  iona_row_reduce u_row_reduce (
    .clk                 (clk_phase[PHASE_REDUCE]),
    .clk_fifo            (receive_clk),
    .rst_n               (rst_core_n),
    .desc_count          (desc_count),
    .desc_mask           (desc_mask),
    .desc_last           (desc_last),
    .desc_mac            (desc_mac),
    .desc_run            (desc_run),
    .desc_run_rows       (desc_run_rows),
    .desc_room           (desc_room),
    .run_room            (run_room),
    .part_valid          (part_valid),
    .part_data           (part_data),
    .part_credit         (part_credit),
    .result_room         (result_room),
    .result_last_room    (result_last_room),
    .result_reserve      (result_reserve),
    .result_reserve_last (result_reserve_last),
    .result_valid        (result_valid),
    .result_data         (result_data),
    .result_last         (result_last)
  );

  iona_result_queue u_result_queue (
    .clk          (clk_phase[PHASE_RESULT]),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .reserve      (result_reserve),
    .reserve_last (result_reserve_last),
    .room         (result_room),
    .last_room    (result_last_room),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_last  (result_last),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tdata    (res_tdata),
    .res_tkeep    (res_tkeep),
    .res_tlast    (res_tlast)
  );

  // ------------------------------------------------------------------
  // Registers

  logic [3:0] error_set;

  always_comb begin
    error_set               = 4'd0;
    error_set[ERR_COUNT]    = stream_error_count;
    error_set[ERR_EXTENT]   = stream_error_extent || host_error_extent;
    error_set[ERR_RESERVED] = stream_error_reserved;
    error_set[ERR_DECODE]   = host_error_decode;
  end

  iona_reg_if u_reg_if (
    .hk_clk        (hk_clk_phase),
    .hk_rst_n      (hk_rst_sync_n),
    .core_in_reset (core_in_reset),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .clk           (clk_phase[PHASE_REGISTER]),
    .rst_n         (rst_core_n),
    .hold          (hold),
    .busy          (busy),
    .op_level      (op_level),
    .extent_level  (extent_level),
    .error_set     (error_set),
    .dropped_add   (dropped_add),
    .op_done       (op_done)
  );

  // ------------------------------------------------------------------
  // Lanes

  iona_lane u_lane0 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .lane_id      (2'd0),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_clk     (scan_clk),
    .scan_in      (scan_in[TOP_CHAINS + LANE_CHAINS*0 +: LANE_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + LANE_CHAINS*0 +: LANE_CHAINS]),
    .xreq_valid   (xreq_valid[0]),
    .xreq_write   (xreq_write[0]),
    .xreq_tag     (xreq_tag[0]),
    .xreq_bank    (xreq_bank[0]),
    .xreq_addr    (xreq_addr[0]),
    .xreq_rank    (xreq_rank[0]),
    .xreq_wdata   (xreq_wdata[0]),
    .sreq_valid   (sreq_valid[0]),
    .sreq_drain   (sreq_drain[0]),
    .sreq_bank    (sreq_bank[0]),
    .sreq_addr    (sreq_addr[0]),
    .sreq_rank    (sreq_rank[0]),
    .sreq_value   (sreq_value[0]),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .ret_lane     (ret_lane),
    .ret_tag      (ret_tag),
    .slot_valid   (slot_valid[0]),
    .slot_op      (slot_op[0]),
    .slot_tag     (slot_tag[0]),
    .slot_value   (slot_value[0]),
    .slot_weight  (slot_weight[0]),
    .slot_row_end (slot_row_end[0]),
    .slot_drop    (slot_drop[0]),
    .part_credit  (part_credit[0]),
    .xret_valid   (xret_valid[0]),
    .xret_data    (xret_data[0]),
    .xret_lane    (xret_lane[0]),
    .xret_tag     (xret_tag[0]),
    .xq_pop       (lane_x_pop[0]),
    .sq_pop       (lane_s_pop[0]),
    .lane_retire  (lane_retire[0]),
    .part_valid   (part_valid[0]),
    .part_data    (part_data[0]),
    .term_valid   (term_valid[0]),
    .term_value   (term_value[0])
  );

  iona_lane u_lane1 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .lane_id      (2'd1),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_clk     (scan_clk),
    .scan_in      (scan_in[TOP_CHAINS + LANE_CHAINS*1 +: LANE_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + LANE_CHAINS*1 +: LANE_CHAINS]),
    .xreq_valid   (xreq_valid[1]),
    .xreq_write   (xreq_write[1]),
    .xreq_tag     (xreq_tag[1]),
    .xreq_bank    (xreq_bank[1]),
    .xreq_addr    (xreq_addr[1]),
    .xreq_rank    (xreq_rank[1]),
    .xreq_wdata   (xreq_wdata[1]),
    .sreq_valid   (sreq_valid[1]),
    .sreq_drain   (sreq_drain[1]),
    .sreq_bank    (sreq_bank[1]),
    .sreq_addr    (sreq_addr[1]),
    .sreq_rank    (sreq_rank[1]),
    .sreq_value   (sreq_value[1]),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .ret_lane     (ret_lane),
    .ret_tag      (ret_tag),
    .slot_valid   (slot_valid[1]),
    .slot_op      (slot_op[1]),
    .slot_tag     (slot_tag[1]),
    .slot_value   (slot_value[1]),
    .slot_weight  (slot_weight[1]),
    .slot_row_end (slot_row_end[1]),
    .slot_drop    (slot_drop[1]),
    .part_credit  (part_credit[1]),
    .xret_valid   (xret_valid[1]),
    .xret_data    (xret_data[1]),
    .xret_lane    (xret_lane[1]),
    .xret_tag     (xret_tag[1]),
    .xq_pop       (lane_x_pop[1]),
    .sq_pop       (lane_s_pop[1]),
    .lane_retire  (lane_retire[1]),
    .part_valid   (part_valid[1]),
    .part_data    (part_data[1]),
    .term_valid   (term_valid[1]),
    .term_value   (term_value[1])
  );

  iona_lane u_lane2 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .lane_id      (2'd2),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_clk     (scan_clk),
    .scan_in      (scan_in[TOP_CHAINS + LANE_CHAINS*2 +: LANE_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + LANE_CHAINS*2 +: LANE_CHAINS]),
    .xreq_valid   (xreq_valid[2]),
    .xreq_write   (xreq_write[2]),
    .xreq_tag     (xreq_tag[2]),
    .xreq_bank    (xreq_bank[2]),
    .xreq_addr    (xreq_addr[2]),
    .xreq_rank    (xreq_rank[2]),
    .xreq_wdata   (xreq_wdata[2]),
    .sreq_valid   (sreq_valid[2]),
    .sreq_drain   (sreq_drain[2]),
    .sreq_bank    (sreq_bank[2]),
    .sreq_addr    (sreq_addr[2]),
    .sreq_rank    (sreq_rank[2]),
    .sreq_value   (sreq_value[2]),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .ret_lane     (ret_lane),
    .ret_tag      (ret_tag),
    .slot_valid   (slot_valid[2]),
    .slot_op      (slot_op[2]),
    .slot_tag     (slot_tag[2]),
    .slot_value   (slot_value[2]),
    .slot_weight  (slot_weight[2]),
    .slot_row_end (slot_row_end[2]),
    .slot_drop    (slot_drop[2]),
    .part_credit  (part_credit[2]),
    .xret_valid   (xret_valid[2]),
    .xret_data    (xret_data[2]),
    .xret_lane    (xret_lane[2]),
    .xret_tag     (xret_tag[2]),
    .xq_pop       (lane_x_pop[2]),
    .sq_pop       (lane_s_pop[2]),
    .lane_retire  (lane_retire[2]),
    .part_valid   (part_valid[2]),
    .part_data    (part_data[2]),
    .term_valid   (term_valid[2]),
    .term_value   (term_value[2])
  );

  iona_lane u_lane3 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .lane_id      (2'd3),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_clk     (scan_clk),
    .scan_in      (scan_in[TOP_CHAINS + LANE_CHAINS*3 +: LANE_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS + LANE_CHAINS*3 +: LANE_CHAINS]),
    .xreq_valid   (xreq_valid[3]),
    .xreq_write   (xreq_write[3]),
    .xreq_tag     (xreq_tag[3]),
    .xreq_bank    (xreq_bank[3]),
    .xreq_addr    (xreq_addr[3]),
    .xreq_rank    (xreq_rank[3]),
    .xreq_wdata   (xreq_wdata[3]),
    .sreq_valid   (sreq_valid[3]),
    .sreq_drain   (sreq_drain[3]),
    .sreq_bank    (sreq_bank[3]),
    .sreq_addr    (sreq_addr[3]),
    .sreq_rank    (sreq_rank[3]),
    .sreq_value   (sreq_value[3]),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .ret_lane     (ret_lane),
    .ret_tag      (ret_tag),
    .slot_valid   (slot_valid[3]),
    .slot_op      (slot_op[3]),
    .slot_tag     (slot_tag[3]),
    .slot_value   (slot_value[3]),
    .slot_weight  (slot_weight[3]),
    .slot_row_end (slot_row_end[3]),
    .slot_drop    (slot_drop[3]),
    .part_credit  (part_credit[3]),
    .xret_valid   (xret_valid[3]),
    .xret_data    (xret_data[3]),
    .xret_lane    (xret_lane[3]),
    .xret_tag     (xret_tag[3]),
    .xq_pop       (lane_x_pop[3]),
    .sq_pop       (lane_s_pop[3]),
    .lane_retire  (lane_retire[3]),
    .part_valid   (part_valid[3]),
    .part_data    (part_data[3]),
    .term_valid   (term_valid[3]),
    .term_value   (term_value[3])
  );

  // Scan chains of the top are stitched in the flow
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // ------------------------------------------------------------------
  // Gather round trip: a request that issues into an empty queue reaches the
  // return broadcast register exactly five edges after the conflict register.

  logic [X_BANKS-1:0]      direct_gather;
  logic [X_BANKS-1:0][1:0] direct_lane;

  always_comb begin
    direct_gather = '0;
    direct_lane   = '0;
    for (int i = 0; i < 4; i++) begin
      if (issue && issue_op == OP_GATHER && issue_x_valid[i] && issue_x_rank[i] == 2'd0
          && x_queue_empty[issue_index[i][2:0]]) begin
        direct_gather[issue_index[i][2:0]] = 1'b1;
        direct_lane[issue_index[i][2:0]]   = 2'(i);
      end
    end
  end

  // Check enable
  // The checks wait for the first reset, because from power-up the synchronized reset takes two edges to assert.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_core_n) checks_on <= 1'b1;

  // Hold the check off until its five-edge history lies after the reset, since a
  // core reset of the minimum length discards requests that are still in flight.
  logic [2:0] reset_age;
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      reset_age <= 3'd0;
    end else if (reset_age != 3'd5) begin
      reset_age <= reset_age + 3'd1;
    end
  end

  for (genvar b = 0; b < X_BANKS; b++) begin : g_round_trip
    assert property (@(posedge clk) disable iff (!rst_core_n || !checks_on || reset_age != 3'd5)
                     $past(direct_gather[b], 5) |-> ret_valid[b]
                                                 && ret_tag[b] == $past(issue_tag, 5)
                                                 && ret_lane[b] == $past(direct_lane[b], 5))
      else $error("gather to bank %0d missed its five-edge round trip", b);
  end

endmodule
