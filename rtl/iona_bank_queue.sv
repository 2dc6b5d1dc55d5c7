// Bank request queue
module iona_bank_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 26
) (
  input  logic               clk,
  input  logic               rst_n,

  // one beat's requests from the pin register, written at tail plus rank
  input  logic [3:0]         write_valid,
  input  logic [7:0]         write_rank,
  input  logic [4*WIDTH-1:0] write_entry,

  // oldest request, offered to the bank
  input  logic               head_ready,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_entry,

  // pop report to the top's occupancy count
  output logic               pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] head_pointer;
  logic [POINTER_BITS-1:0] tail_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [2:0]              writes;
  logic                    empty;
  logic                    take;
  logic [WIDTH-1:0]        direct_entry;
  logic [3:0]              way_valid;
  logic [WIDTH-1:0]        way_data [4];
  logic [POINTER_BITS-1:0] way_position [4];
  logic [DEPTH-1:0]        entry_hit;

  // Step a pointer around the ring
  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer, logic [2:0] step);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (POINTER_BITS + 1)'(step);
    if (sum >= (POINTER_BITS + 1)'(DEPTH)) begin
      sum = sum - (POINTER_BITS + 1)'(DEPTH);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  assign writes = 3'(write_valid[0]) + 3'(write_valid[1]) + 3'(write_valid[2]) + 3'(write_valid[3]);
  assign empty  = count == '0;

  // Pass the rank-0 request on at once when nothing waits
  always_comb begin
    direct_entry = '0;
    for (int i = 0; i < 4; i++) begin
      if (write_valid[i] && write_rank[2*i +: 2] == 2'd0) begin
        direct_entry = direct_entry | write_entry[WIDTH*i +: WIDTH];
      end
    end
  end

  assign head_valid = !empty || write_valid != 4'd0;
  assign head_entry = empty ? direct_entry : storage[head_pointer];
  assign take       = head_valid && head_ready;

  // Entry e belongs to write way e mod 4. The requests of one beat go to
  // consecutive entries from the tail, so each way takes at most one, the
  // one whose rank is the way's distance from the tail.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] offset;
      offset          = 2'(k) - tail_pointer[1:0];
      way_valid[k]    = 1'b0;
      way_data[k]     = '0;
      way_position[k] = advance(tail_pointer, {1'b0, offset});
      for (int i = 0; i < 4; i++) begin
        if (write_valid[i] && write_rank[2*i +: 2] == offset) begin
          way_valid[k] = 1'b1;
          way_data[k]  = way_data[k] | write_entry[WIDTH*i +: WIDTH];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_hit[e] = way_valid[e % 4] && way_position[e % 4] == POINTER_BITS'(e);
    end
  end

  // A request taken straight from the pin register is written too, and the
  // head steps past it, so that the pointers need no bypass case.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_hit[e]) begin
        storage[e] <= way_data[e % 4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pointer <= '0;
    end else if (writes != 3'd0) begin
      tail_pointer <= advance(tail_pointer, writes);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pointer <= '0;
    end else if (take) begin
      head_pointer <= advance(head_pointer, 3'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (writes != 3'd0 || take) begin
      count <= count + COUNT_BITS'(writes) - COUNT_BITS'(take);
    end
  end

  // Pop report register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop <= 1'b0;
    end else begin
      pop <= take;
    end
  end

  // Checks
  initial begin
    a_depth: assert (DEPTH % 4 == 0 && DEPTH >= 8)
      else $error("bank queue: depth %0d is not a multiple of four", DEPTH);
  end

  // Check enable
  // The checks wait for a reset held four edges, because from power-up the synchronizers pass their start state first.
  logic [2:0] reset_edges = 3'd0;
  always_ff @(posedge clk) reset_edges <= (reset_edges == 3'd4) ? 3'd4 : (!rst_n ? reset_edges + 3'd1 : 3'd0);

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
    32'(count) + 32'(writes) <= DEPTH)
    else $error("bank queue: %0d requests written into %0d of %0d entries", writes, count, DEPTH);

  for (genvar i = 0; i < 4; i++) begin : g_rank_check
    a_rank_range: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
      !write_valid[i] || 3'(write_rank[2*i +: 2]) < writes)
      else $error("bank queue: rank %0d of slot %0d beyond %0d requests", write_rank[2*i +: 2], i, writes);

    for (genvar k = i + 1; k < 4; k++) begin : g_pair
      a_rank_unique: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
        !(write_valid[i] && write_valid[k] && write_rank[2*i +: 2] == write_rank[2*k +: 2]))
        else $error("bank queue: slots %0d and %0d share rank %0d", i, k, write_rank[2*i +: 2]);
    end
  end

endmodule
