// Lane slot issue
module iona_lane_issue
  import iona_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // slot pin register
  input  logic        slot_valid,
  input  logic [2:0]  slot_op,
  input  logic [4:0]  slot_tag,
  input  logic [15:0] slot_value,
  input  logic [15:0] slot_weight,
  input  logic        slot_row_end,
  input  logic        slot_drop,

  // reorder buffer, read at the head tag
  output logic [4:0]  reorder_tag,
  input  logic        reorder_valid,
  input  logic [15:0] reorder_data,
  output logic        reorder_take,

  // partial FIFO space
  input  logic        room,
  output logic        reserve,

  // multiplier input
  output logic        operand_valid,
  output logic        operand_term,
  output logic        operand_accumulate,
  output logic        operand_push,
  output logic [15:0] operand_value,
  output logic [15:0] operand_factor,
  input  logic        multiplier_retire,

  output logic        lane_retire
);

  localparam int SLOTS = TAGS;

  // waiting slot: tag, value, push, accumulate, needs x
  typedef struct packed {
    logic [4:0]  tag;
    logic [15:0] value;
    logic        push;
    logic        accumulate;
    logic        needs_x;
  } waiting_t;

  waiting_t       storage [SLOTS];
  waiting_t       incoming;
  waiting_t       head;
  logic           head_valid;
  logic [4:0]     write_pointer;
  logic [4:0]     read_pointer;
  logic [5:0]     count;
  logic           storage_empty;
  logic           arriving;
  logic           head_free;
  logic           issue;
  logic           store;
  logic           scatter_slot;
  logic           arrival_retire;

  logic           issued_valid;
  logic           issued_push;
  logic           issued_accumulate;
  logic [15:0]    issued_value;
  logic [15:0]    issued_factor;

  // Sort the arriving slot
  assign arriving       = slot_valid && (slot_op == OP_GATHER || slot_op == OP_MAC);
  assign scatter_slot   = slot_valid && slot_op == OP_SCATTER;
  assign arrival_retire = slot_valid && !arriving && !scatter_slot;

  // A gather multiplies x by one, and a dropped slot by zero. Both push on
  // row_end, which the front end sets on every gather slot with a result.
  assign incoming.tag        = slot_tag;
  assign incoming.value      = slot_drop ? 16'd0 : (slot_op == OP_GATHER ? 16'd1 : slot_value);
  assign incoming.push       = slot_row_end;
  assign incoming.accumulate = slot_op == OP_MAC;
  assign incoming.needs_x    = !slot_drop;

  // Decide whether the head can go
  assign reorder_tag  = head.tag;
  assign issue        = head_valid && (!head.needs_x || reorder_valid) && (!head.push || room);
  assign reorder_take = issue && head.needs_x;
  assign reserve      = issue && head.push;

  // Keep slots in arrival order behind the head register
  assign storage_empty = count == 6'd0;
  assign head_free     = !head_valid || issue;
  assign store         = arriving && !(head_free && storage_empty);

  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
    end else if (store) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
    end else if (head_free && !storage_empty) begin
      read_pointer <= read_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 6'd0;
    end else if (store != (head_free && !storage_empty)) begin
      if (store) begin
        count <= count + 6'd1;
      end else begin
        count <= count - 6'd1;
      end
    end
  end

  // Load the head from storage, or straight from the pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= !storage_empty || arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (!storage_empty) begin
        head <= storage[read_pointer];
      end else if (arriving) begin
        head <= incoming;
      end
    end
  end

  // Operand register of an issued slot. A dropped slot takes a factor of 0
  // rather than the unwritten entry, so that no unknown reaches the sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_push       <= head.push;
      issued_accumulate <= head.accumulate;
      issued_value      <= head.value;
      issued_factor     <= head.needs_x ? reorder_data : 16'd0;
    end
  end

  // Scatter slots go to the multiplier at once, at fixed latency. The
  // operands are picked by the issued flag alone, straight from a register,
  // to keep the op decode off the multiplier path. A dropped scatter slot
  // multiplies its own value, but its term is not valid.
  assign operand_valid      = issued_valid || scatter_slot;
  assign operand_term       = scatter_slot && !slot_drop;
  assign operand_accumulate = issued_valid && issued_accumulate;
  assign operand_push       = issued_valid && issued_push;
  assign operand_value      = issued_valid ? issued_value : slot_value;
  assign operand_factor     = issued_valid ? issued_factor : slot_weight;

  // Retire output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_retire <= 1'b0;
    end else begin
      lane_retire <= arrival_retire || multiplier_retire;
    end
  end

  // Check enable
  // The checks wait for a reset held four edges, because from power-up the synchronizers pass their start state first.
  logic [2:0] reset_edges = 3'd0;
  always_ff @(posedge clk) reset_edges <= (reset_edges == 3'd4) ? 3'd4 : (!rst_n ? reset_edges + 3'd1 : 3'd0);

  // Checks
  a_slot_room: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
    !(store && count == 6'(SLOTS) && !(head_free && !storage_empty)))
    else $error("lane issue: more than %0d slots waiting", SLOTS);

  a_one_operand: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
    !(issued_valid && scatter_slot))
    else $error("lane issue: scatter slot met an issued slot at the multiplier");

  a_one_retire: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
    !(arrival_retire && multiplier_retire))
    else $error("lane issue: two retires in one cycle");

endmodule
