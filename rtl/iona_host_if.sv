// Host port, word decode and operation queue
module iona_host_if
  import iona_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // host port
  input  logic        host_valid,
  output logic        host_ready,
  input  logic [63:0] host_data,

  // operation queue head
  output logic        op_valid,
  output logic [2:0]  op_code,
  output logic [15:0] op_rows,
  output logic [23:0] op_count,
  input  logic        op_pop,
  output logic [3:0]  op_level,

  // row-extent writes
  output logic        extent_write,
  output logic [27:0] extent_data,
  input  logic        extent_full,

  // error events
  output logic        error_extent,
  output logic        error_decode
);

  localparam int OP_QUEUE_DEPTH = 8;

  logic        word_valid;
  logic [63:59] word_head;
  logic [55:0]  word_body;
  logic        ready;
  logic        upper_half;
  logic [15:0] owed;
  logic        consume;
  logic        accept;
  logic        push;

  logic [1:0]  kind;
  logic [2:0]  opcode;
  logic        rows_operation;
  logic        half_valid;
  logic [27:0] half_extent;

  logic [2:0]  queue_code  [OP_QUEUE_DEPTH];
  logic [15:0] queue_rows  [OP_QUEUE_DEPTH];
  logic [23:0] queue_count [OP_QUEUE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  queue_level;
  logic        queue_full;

  // Decode the held word
  assign kind           = word_head[63:62];
  assign opcode         = word_head[61:59];
  assign rows_operation = opcode == OP_MAC || opcode == OP_SCATTER;
  assign half_valid     = upper_half ? word_head[61] : word_head[60];
  assign half_extent    = upper_half ? word_body[55:28] : word_body[27:0];
  assign queue_full     = queue_level == 4'(OP_QUEUE_DEPTH);

  // Enforce the order of operation and extent words
  always_comb begin
    consume      = 1'b0;
    push         = 1'b0;
    extent_write = 1'b0;
    extent_data  = 28'd0;
    error_extent = 1'b0;
    error_decode = 1'b0;
    if (word_valid) begin
      case (kind)
        WORD_OP: begin
          if (opcode > OP_DRAIN_Z) begin
            consume      = 1'b1;
            error_decode = 1'b1;
          end else if (owed != 16'd0) begin
            // Pad the missing extents of the previous operation
            extent_write = !extent_full;
            error_extent = 1'b1;
          end else if (!queue_full) begin
            push    = 1'b1;
            consume = 1'b1;
          end
        end
        WORD_EXTENT: begin
          if (half_valid && owed != 16'd0) begin
            extent_write = !extent_full;
            extent_data  = half_extent;
            consume      = upper_half && !extent_full;
          end else begin
            error_extent = half_valid;
            consume      = upper_half;
          end
        end
        default: begin
          consume      = 1'b1;
          error_decode = 1'b1;
        end
      endcase
    end
  end

  assign accept = host_valid && ready;

  // Take one word at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      ready      <= 1'b0;
      upper_half <= 1'b0;
      owed       <= 16'd0;
    end else begin
      word_valid <= (word_valid && !consume) || accept;
      ready      <= !((word_valid && !consume) || accept);

      // Step through the halves of an extent pair word
      if (consume) begin
        upper_half <= 1'b0;
      end else if (word_valid && kind == WORD_EXTENT && !(half_valid && owed != 16'd0 && extent_full)) begin
        upper_half <= 1'b1;
      end

      // Count the extents still owed
      if (extent_write) begin
        owed <= owed - 16'd1;
      end else if (push) begin
        owed <= rows_operation ? word_body[55:40] : 16'd0;
      end
    end
  end

  // Hold the word, less the bits that no kind uses
  always_ff @(posedge clk) begin
    if (accept) begin
      word_head <= host_data[63:59];
      word_body <= host_data[55:0];
    end
  end

  assign host_ready = ready;

  // Queue the operation words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      queue_level   <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (op_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_level <= queue_level + {3'd0, push} - {3'd0, op_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_code[write_pointer]  <= opcode;
      queue_rows[write_pointer]  <= word_body[55:40];
      queue_count[write_pointer] <= word_body[23:0];
    end
  end

  assign op_valid = queue_level != 4'd0;
  assign op_code  = queue_code[read_pointer];
  assign op_rows  = queue_rows[read_pointer];
  assign op_count = queue_count[read_pointer];
  assign op_level = queue_level;

  // Check enable
  // The checks wait for the first reset, because from power-up the synchronized reset takes two edges to assert.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // Check the queue bounds
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(op_pop && queue_level == 4'd0))
    else $error("operation queue popped while empty");

endmodule
