// Bank mapping, merge pattern, queue space and issue
module iona_conflict
  import iona_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  // operation control
  input  logic             op_valid,
  input  logic             hold,
  output logic             op_start,
  input  logic             front_done,
  output logic             busy,
  output logic             op_done,

  // split beats
  input  logic             beat_valid,
  input  logic [2:0]       beat_op,
  input  logic [3:0]       beat_real,
  input  logic [3:0]       beat_live,
  input  logic [3:0]       beat_row_end,
  input  logic [3:0][11:0] beat_index,
  input  logic [3:0][15:0] beat_value,
  input  logic [3:0][15:0] beat_weight,
  output logic             beat_take,

  // lane feedback from the lane output registers
  input  logic [3:0]       lane_retire,
  input  logic [3:0][1:0]  lane_x_pop,
  input  logic [3:0]       lane_s_pop,

  // issued beat, valid with issue
  output logic             issue,
  output logic             issue_waiting,
  output logic [TAG_BITS-1:0] issue_tag,
  output logic [2:0]       issue_op,
  output logic [3:0]       issue_real,
  output logic [3:0]       issue_live,
  output logic [3:0]       issue_row_end,
  output logic [3:0][11:0] issue_index,
  output logic [3:0][15:0] issue_value,
  output logic [3:0][15:0] issue_weight,
  output logic [3:0]       issue_x_valid,
  output logic [3:0][1:0]  issue_x_rank,
  output logic [3:0]       issue_s_valid,
  output logic [3:0][1:0]  issue_s_rank,
  output logic [5:0]       issue_member,
  output logic [7:0]       x_queue_empty
);

  localparam int QUEUES     = X_BANKS + LANES;
  localparam int SPACE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int SETTLE     = 6;

  // Merge pattern bit of the slot pair (i, j), i < j
  function automatic int pair(input int i, input int j);
    return (i == 0) ? j - 1 : (i == 1) ? j + 1 : 5;
  endfunction

  // ------------------------------------------------------------------
  // Classify the split beat

  logic             x_operation;
  logic             s_operation;
  logic [3:0]       x_valid;
  logic [3:0][1:0]  x_rank;
  logic [3:0]       s_term;
  logic [3:0]       s_leader;
  logic [3:0][1:0]  s_rank;
  logic [5:0]       member;
  logic [QUEUES-1:0][2:0] need;

  assign x_operation = beat_op == OP_LOAD_X || beat_op == OP_GATHER || beat_op == OP_MAC;
  assign s_operation = beat_op == OP_SCATTER || beat_op == OP_DRAIN_Z;

  always_comb begin
    x_valid  = beat_live & {4{x_operation}};
    s_term   = beat_live & {4{s_operation}};
    member   = 6'd0;
    need     = '0;
    for (int i = 0; i < 4; i++) begin
      x_rank[i]   = 2'd0;
      s_rank[i]   = 2'd0;
      s_leader[i] = s_term[i];
      for (int j = 0; j < i; j++) begin
        if (x_valid[j] && beat_index[j][2:0] == beat_index[i][2:0]) begin
          x_rank[i] = x_rank[i] + 2'd1;
        end
        if (s_term[j] && beat_index[j][10:0] == beat_index[i][10:0]) begin
          s_leader[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        if (s_leader[j] && beat_index[j][1:0] == beat_index[i][1:0]) begin
          s_rank[i] = s_rank[i] + 2'd1;
        end
      end
      for (int j = i + 1; j < 4; j++) begin
        member[pair(i, j)] = s_leader[i] && s_term[j] && beat_index[i][10:0] == beat_index[j][10:0];
      end
      if (x_valid[i]) begin
        need[beat_index[i][2:0]] = need[beat_index[i][2:0]] + 3'd1;
      end
      if (s_leader[i]) begin
        need[X_BANKS + 32'(beat_index[i][1:0])] = need[X_BANKS + 32'(beat_index[i][1:0])] + 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Conflict register: the beat waits here until it issues

  logic                   held_valid;
  logic [2:0]             held_op;
  logic [3:0]             held_real;
  logic [3:0]             held_live;
  logic [3:0]             held_row_end;
  logic [3:0][11:0]       held_index;
  logic [3:0][15:0]       held_value;
  logic [3:0][15:0]       held_weight;
  logic [3:0]             held_x_valid;
  logic [3:0][1:0]        held_x_rank;
  logic [3:0]             held_s_valid;
  logic [3:0][1:0]        held_s_rank;
  logic [5:0]             held_member;
  logic [QUEUES-1:0][2:0] held_need;

  assign beat_take = beat_valid && (!held_valid || issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (beat_take) begin
      held_valid <= 1'b1;
    end else if (issue) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      held_op      <= beat_op;
      held_real    <= beat_real;
      held_live    <= beat_live;
      held_row_end <= beat_row_end;
      held_index   <= beat_index;
      held_value   <= beat_value;
      held_weight  <= beat_weight;
      held_x_valid <= x_valid;
      held_x_rank  <= x_rank;
      held_s_valid <= s_leader;
      held_s_rank  <= s_rank;
      held_member  <= member;
      held_need    <= need;
    end
  end

  // ------------------------------------------------------------------
  // Lane feedback, registered at the top's input

  logic [3:0]        retire;
  logic [QUEUES-1:0] pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire <= 4'd0;
      pop    <= '0;
    end else begin
      retire <= lane_retire;
      for (int lane = 0; lane < LANES; lane++) begin
        pop[2*lane]         <= lane_x_pop[lane][0];
        pop[2*lane+1]       <= lane_x_pop[lane][1];
        pop[X_BANKS + lane] <= lane_s_pop[lane];
      end
    end
  end

  // ------------------------------------------------------------------
  // Queue space: each flag says a queue has room for k more requests

  logic [QUEUES-1:0][SPACE_BITS-1:0] space;
  logic [QUEUES-1:0][4:1]            room;
  logic [QUEUES-1:0]                 fits;
  logic [QUEUES-1:0][SPACE_BITS-1:0] space_next;
  logic [LANES-1:0][5:0]             outstanding;
  logic [LANES-1:0]                  window_full;
  logic                              window_open;
  logic                              active;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      case (held_need[q])
        3'd0:    fits[q] = 1'b1;
        3'd1:    fits[q] = room[q][1];
        3'd2:    fits[q] = room[q][2];
        3'd3:    fits[q] = room[q][3];
        default: fits[q] = room[q][4];
      endcase
    end
  end

  assign window_open = window_full == '0;
  assign issue       = held_valid && active && (&fits) && window_open;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      if (issue) begin
        space_next[q] = space[q] + SPACE_BITS'(pop[q]) - SPACE_BITS'(held_need[q]);
      end else begin
        space_next[q] = space[q] + SPACE_BITS'(pop[q]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        space[q] <= SPACE_BITS'(QUEUE_DEPTH);
        room[q]  <= 4'hF;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        space[q] <= space_next[q];
        for (int k = 1; k <= 4; k++) begin
          room[q][k] <= space_next[q] >= SPACE_BITS'(k);
        end
      end
    end
  end

  // Tag window: beat k waits until every lane retired beat k-32. A lane gets
  // no slot only in the last beat of an operation, and the next operation
  // starts with every lane empty, so counting slots counts beats.
  logic [LANES-1:0][5:0] outstanding_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      outstanding_next[lane] = outstanding[lane] + {5'd0, issue && held_real[lane]} - {5'd0, retire[lane]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      window_full <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        outstanding[lane] <= outstanding_next[lane];
        window_full[lane] <= outstanding_next[lane] == 6'(TAGS);
      end
    end
  end

  // Number the beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_tag <= '0;
    end else if (issue) begin
      issue_tag <= issue_tag + 1'b1;
    end
  end

  assign issue_waiting = held_valid;
  assign issue_op      = held_op;
  assign issue_real    = held_real;
  assign issue_live    = held_live;
  assign issue_row_end = held_row_end;
  assign issue_index   = held_index;
  assign issue_value   = held_value;
  assign issue_weight  = held_weight;
  assign issue_x_valid = held_x_valid;
  assign issue_x_rank  = held_x_rank;
  assign issue_s_valid = held_s_valid;
  assign issue_s_rank  = held_s_rank;
  assign issue_member  = held_member;

  always_comb begin
    for (int b = 0; b < X_BANKS; b++) begin
      x_queue_empty[b] = space[b] == SPACE_BITS'(QUEUE_DEPTH);
    end
  end

  // ------------------------------------------------------------------
  // Operation start and end

  logic [2:0] settle;
  logic       scatter_empty;
  logic       lanes_retired;

  always_comb begin
    scatter_empty = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (space[X_BANKS + lane] != SPACE_BITS'(QUEUE_DEPTH)) begin
        scatter_empty = 1'b0;
      end
    end
  end

  assign lanes_retired = outstanding == '0;
  assign op_start      = !active && op_valid && !hold;
  assign op_done       = active && front_done && !beat_valid && !held_valid
                      && lanes_retired && scatter_empty && settle == 3'd0;
  assign busy          = active;

  // Let the last popped scatter terms reach their banks before the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      settle <= 3'd0;
    end else begin
      if (op_start) begin
        active <= 1'b1;
      end else if (op_done) begin
        active <= 1'b0;
      end
      if (!scatter_empty) begin
        settle <= 3'(SETTLE);
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
    end
  end

  // Check enable
  // The checks wait for the first reset, because from power-up the synchronized reset takes two edges to assert.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // Check the counts
  for (genvar q = 0; q < QUEUES; q++) begin : g_space_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) space[q] <= SPACE_BITS'(QUEUE_DEPTH))
      else $error("occupancy count of queue %0d outside 0 to its depth", q);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_window_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) outstanding[lane] <= 6'(TAGS))
      else $error("lane %0d holds more than 32 beats", lane);
  end

endmodule
