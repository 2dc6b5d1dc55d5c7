// Partial sum FIFO with credits
module iona_partial_fifo
  import iona_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // pushes from the accumulator and from scatter drains
  input  logic        sum_valid,
  input  logic [39:0] sum_data,
  input  logic        drain_valid,
  input  logic [39:0] drain_data,

  // space reserved when a pushing slot or drain starts
  input  logic        reserve_sum,
  input  logic        reserve_drain,
  output logic        room_sum,
  output logic        room_drain,

  // credit interface to the row reduction
  input  logic        credit,
  output logic        part_valid,
  output logic [39:0] part_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS  = $clog2(PART_CREDITS + 1);

  logic [39:0]             storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   reserved;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    push;
  logic [39:0]             push_data;
  logic                    send;

  assign push      = sum_valid | drain_valid;
  assign push_data = sum_valid ? sum_data : drain_data;
  assign send      = (count != '0) && (credits != '0);

  // Leave room for a drain and a sum that start together
  assign room_sum   = reserved < COUNT_BITS'(DEPTH);
  assign room_drain = reserved < COUNT_BITS'(DEPTH - 1);

  // Store pushes
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      if (write_pointer == POINTER_BITS'(DEPTH - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (send) begin
      if (read_pointer == POINTER_BITS'(DEPTH - 1)) begin
        read_pointer <= '0;
      end else begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Count entries and reservations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push != send) begin
      if (push) begin
        count <= count + 1'b1;
      end else begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (reserve_sum || reserve_drain || send) begin
      reserved <= reserved
                + COUNT_BITS'(reserve_sum)
                + COUNT_BITS'(reserve_drain)
                - COUNT_BITS'(send);
    end
  end

  // Spend a credit for every sum sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(PART_CREDITS);
    end else if (send != credit) begin
      if (credit) begin
        credits <= credits + 1'b1;
      end else begin
        credits <= credits - 1'b1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      part_data <= storage[read_pointer];
    end
  end

  // Check enable
  // The checks wait for a reset held four edges, because from power-up the synchronizers pass their start state first.
  logic [2:0] reset_edges = 3'd0;
  always_ff @(posedge clk) reset_edges <= (reset_edges == 3'd4) ? 3'd4 : (!rst_n ? reset_edges + 3'd1 : 3'd0);

  // Checks
  a_single_push: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
    !(sum_valid && drain_valid))
    else $error("partial FIFO: sum and drain pushed in one cycle");

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
    !(push && !send && count == COUNT_BITS'(DEPTH)))
    else $error("partial FIFO: push into a full FIFO");

  a_reserved_covers: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
    reserved >= count && reserved <= COUNT_BITS'(DEPTH))
    else $error("partial FIFO: reservations %0d against %0d entries", reserved, count);

  a_credit_limit: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
    !(credit && !send && credits == CREDIT_BITS'(PART_CREDITS)))
    else $error("partial FIFO: credit returned beyond %0d", PART_CREDITS);

endmodule
