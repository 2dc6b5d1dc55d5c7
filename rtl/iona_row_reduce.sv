// Row reduction of lane partial sums
module iona_row_reduce
  import iona_pkg::*;
(
  input  logic                   clk,
  input  logic [LANES-1:0]       clk_fifo,
  input  logic                   rst_n,

  // row descriptors from the front end
  input  logic [2:0]             desc_count,
  input  logic [3:0][3:0]        desc_mask,
  input  logic [3:0]             desc_last,
  input  logic                   desc_mac,
  input  logic                   desc_run,
  input  logic [15:0]            desc_run_rows,
  output logic                   desc_room,
  output logic                   run_room,

  // partial sums from the lanes
  input  logic [LANES-1:0]       part_valid,
  input  logic [LANES-1:0][39:0] part_data,
  output logic [LANES-1:0]       part_credit,

  // results
  input  logic                   result_room,
  input  logic                   result_last_room,
  output logic                   result_reserve,
  output logic                   result_reserve_last,
  output logic                   result_valid,
  output logic [31:0]            result_data,
  output logic                   result_last
);

  localparam int DESC_DEPTH = 32;
  localparam int DESC_BITS  = $clog2(DESC_DEPTH);
  localparam int RUN_DEPTH  = 4;

  // ------------------------------------------------------------------
  // Queue the descriptors, up to four a cycle

  logic [DESC_DEPTH-1:0][3:0] queue_mask;
  logic [DESC_DEPTH-1:0]      queue_last;
  logic [DESC_DEPTH-1:0]      queue_mac;
  logic [DESC_DEPTH-1:0]      queue_run;
  logic [DESC_BITS-1:0]       write_pointer;
  logic [DESC_BITS-1:0]       read_pointer;
  logic [DESC_BITS:0]         queued;
  logic                       row_pop;
  logic                       head_valid;
  logic [3:0]                 head_mask;
  logic                       head_last;
  logic                       head_mac;
  logic                       head_more;
  logic [15:0]                head_rows;
  logic                       head_take;
  logic                       head_fill;

  // Leave room for the group in the front end's output register as well
  assign desc_room = queued + (DESC_BITS+1)'(head_valid) <= (DESC_BITS+1)'(DESC_DEPTH - 8);

  // Keep the oldest descriptor in a register of its own. A run of empty rows
  // stays there until its last row is taken.
  assign head_take = !head_valid || (row_pop && !head_more);
  assign head_fill = head_take && queued != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queued        <= '0;
      head_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + DESC_BITS'(desc_count);
      if (head_fill) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queued <= queued + (DESC_BITS+1)'(desc_count) - (DESC_BITS+1)'(head_fill);
      if (head_take) begin
        head_valid <= queued != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < desc_count) begin
        queue_mask[write_pointer + DESC_BITS'(j)] <= desc_mask[j];
        queue_last[write_pointer + DESC_BITS'(j)] <= desc_last[j];
        queue_mac[write_pointer + DESC_BITS'(j)]  <= desc_mac;
        queue_run[write_pointer + DESC_BITS'(j)]  <= desc_run;
      end
    end
    if (head_fill) begin
      head_mask <= queue_mask[read_pointer];
      head_last <= queue_last[read_pointer];
      head_mac  <= queue_mac[read_pointer];
    end
  end

  // ------------------------------------------------------------------
  // Queue the row counts of runs beside the descriptors

  localparam int RUN_BITS = $clog2(RUN_DEPTH);

  logic [RUN_DEPTH-1:0][15:0] run_rows;
  logic [RUN_BITS-1:0]        run_write;
  logic [RUN_BITS-1:0]        run_read;
  logic [RUN_BITS:0]          runs_queued;
  logic                       run_fill;

  assign run_fill = head_fill && queue_run[read_pointer];

  // Leave room for a run in the front end's output register as well
  assign run_room = runs_queued + (RUN_BITS+1)'(desc_run) < (RUN_BITS+1)'(RUN_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_write   <= '0;
      run_read    <= '0;
      runs_queued <= '0;
    end else begin
      if (desc_run) begin
        run_write <= run_write + 1'b1;
      end
      if (run_fill) begin
        run_read <= run_read + 1'b1;
      end
      runs_queued <= runs_queued + (RUN_BITS+1)'(desc_run) - (RUN_BITS+1)'(run_fill);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_run) begin
      run_rows[run_write] <= desc_run_rows;
    end
  end

  // Count down the rows of the head descriptor after the current one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_more <= 1'b0;
      head_rows <= 16'd0;
    end else if (head_fill) begin
      head_more <= run_fill && run_rows[run_read] != 16'd1;
      head_rows <= run_fill ? run_rows[run_read] - 16'd1 : 16'd0;
    end else if (row_pop && head_more) begin
      head_more <= head_rows != 16'd1;
      head_rows <= head_rows - 16'd1;
    end
  end

  // ------------------------------------------------------------------
  // Receive the partial sums, one queue per lane sized by its credits

  logic [LANES-1:0]       present;
  logic [LANES-1:0][39:0] head_part;
  logic [LANES-1:0]       lane_pop;

  // The head register is one of the entries, so the adders start from a
  // register and not from a read multiplexer.
  localparam int STORED = PART_CREDITS - 1;

  // Check enable
  // The checks wait for the first reset, because from power-up the synchronized reset takes two edges to assert.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_receive
    logic [STORED-1:0][39:0] entry;
    logic [2:0]              write_slot;
    logic [2:0]              read_slot;
    logic [2:0]              stored;
    logic                    head_full;
    logic [39:0]             head;
    logic                    head_load;
    logic                    from_store;
    logic                    to_store;
    logic                    credit;

    assign head_load  = !head_full || lane_pop[lane];
    assign from_store = head_load && stored != 3'd0;
    assign to_store   = part_valid[lane] && !(head_load && stored == 3'd0);

    always_ff @(posedge clk_fifo[lane] or negedge rst_n) begin
      if (!rst_n) begin
        write_slot <= 3'd0;
        read_slot  <= 3'd0;
        stored     <= 3'd0;
        head_full <= 1'b0;
        credit     <= 1'b0;
      end else begin
        if (to_store) begin
          write_slot <= write_slot == 3'(STORED - 1) ? 3'd0 : write_slot + 3'd1;
        end
        if (from_store) begin
          read_slot <= read_slot == 3'(STORED - 1) ? 3'd0 : read_slot + 3'd1;
        end
        stored <= stored + {2'd0, to_store} - {2'd0, from_store};
        if (head_load) begin
          head_full <= stored != 3'd0 || part_valid[lane];
        end
        credit <= lane_pop[lane];
      end
    end

    always_ff @(posedge clk_fifo[lane]) begin
      if (to_store) begin
        entry[write_slot] <= part_data[lane];
      end
      if (from_store) begin
        head <= entry[read_slot];
      end else if (head_load && part_valid[lane]) begin
        head <= part_data[lane];
      end
    end

    assign present[lane]     = head_full;
    assign head_part[lane]   = head;
    assign part_credit[lane] = credit;

    assert property (@(posedge clk_fifo[lane]) disable iff (!rst_n || !checks_on)
                     !(to_store && stored == 3'(STORED) && !from_store))
      else $error("lane %0d sent a partial sum without a credit", lane);
  end

  // ------------------------------------------------------------------
  // Take one row a cycle once every lane in its mask has its partial

  assign row_pop = head_valid
                && (head_mask & ~present) == 4'd0
                && result_room
                && (result_last_room || !head_last || head_more);

  assign lane_pop            = head_mask & {LANES{row_pop}};
  assign result_reserve      = row_pop;
  assign result_reserve_last = row_pop && head_last && !head_more;

  // Add the partials in pairs
  logic [LANES-1:0][40:0] selected;
  logic                   pair_valid;
  logic                   pair_mac;
  logic                   pair_last;
  logic [40:0]            pair_low;
  logic [40:0]            pair_high;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      selected[lane] = head_mask[lane] ? {head_part[lane][39], head_part[lane]} : 41'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= row_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (row_pop) begin
      pair_mac  <= head_mac;
      pair_last <= head_last && !head_more;
      pair_low  <= selected[0] + selected[1];
      pair_high <= selected[2] + selected[3];
    end
  end

  // Round half up and shift a row sum. The sum of four 40-bit partials over
  // 2^15 fits in 27 bits, so sign extension is all that saturation leaves.
  logic [41:0] total;
  logic [31:0] value;

  assign total = {pair_low[40], pair_low} + {pair_high[40], pair_high}
               + (pair_mac ? 42'd16384 : 42'd0);
  assign value = pair_mac ? {{5{total[41]}}, total[41:15]} : total[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_last  <= 1'b0;
    end else begin
      result_valid <= pair_valid;
      result_last  <= pair_valid && pair_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      result_data <= value;
    end
  end

  // Check the descriptor and run queue bounds
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   queued + (DESC_BITS+1)'(desc_count) <= (DESC_BITS+1)'(DESC_DEPTH))
    else $error("row descriptor queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   runs_queued + (RUN_BITS+1)'(desc_run) <= (RUN_BITS+1)'(RUN_DEPTH))
    else $error("run queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   !desc_run || (desc_count == 3'd1 && desc_run_rows != 16'd0))
    else $error("run descriptor without rows");

endmodule
