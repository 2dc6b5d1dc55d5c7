// Row-extent queue with prefetch buffer
module iona_extent_queue
  import iona_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // writes from the host port
  input  logic             write,
  input  logic [27:0]      write_data,
  output logic             full,
  output logic [8:0]       level,

  // next extents, oldest first
  output logic [3:0]       ahead_valid,
  output logic [3:0][11:0] ahead_count,
  output logic [3:0][15:0] ahead_weight,
  output logic [3:0]       ahead_zero,
  output logic [3:0]       ahead_error,
  output logic [3:0][3:0]  ahead_length,
  input  logic [2:0]       ahead_pop
);

  logic        write_pending;
  logic [7:0]  write_address;
  logic [31:0] write_word;
  logic [11:0] write_count;
  logic        read_pending;
  logic        read_done;
  logic [7:0]  read_address;
  logic [8:0]  stored;
  logic        read_issue;
  logic [31:0] read_data;
  logic        landing_valid;
  logic [31:0] landing;
  logic [2:0]  buffered;
  logic [2:0]  in_flight;

  logic [3:0][11:0] buffer_count;
  logic [3:0][15:0] buffer_weight;
  logic [3:0]       buffer_zero;
  logic [3:0]       buffer_error;
  logic [3:0][3:0]  buffer_length;

  // Keep the extents in the two-port macro
  iona_sram_q u_memory (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (write_pending),
    .write_address (write_address),
    .write_data    (write_word),
    .read          (read_pending),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Count extents that the front end has not taken yet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 9'd0;
    end else begin
      level <= level + {8'd0, write} - {6'd0, ahead_pop};
    end
  end

  assign full = level[8];

  // Register the write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= 8'd0;
    end else begin
      write_pending <= write;
      if (write_pending) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  // Store the row's length, capped at 8, in the spare bits
  assign write_count = write_data[27:16];

  always_ff @(posedge clk) begin
    if (write) begin
      write_word[31:28] <= write_count > 12'd8 ? 4'd8 : write_count[3:0];
      write_word[27:0]  <= write_data;
    end
  end

  // Read ahead while the buffer has room for every read in flight. A read
  // is presented for one edge, the macro reads at the next, and the landing
  // register takes the data one edge later.
  assign in_flight  = buffered + {2'd0, read_pending} + {2'd0, read_done} + {2'd0, landing_valid};
  assign read_issue = stored != 9'd0 && in_flight < 3'd4;

  // An entry counts as stored from the edge that loads its write register, so
  // its read reaches the macro at least one edge after its write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored        <= 9'd0;
      read_pending  <= 1'b0;
      read_done     <= 1'b0;
      read_address  <= 8'd0;
      landing_valid <= 1'b0;
    end else begin
      stored        <= stored + {8'd0, write} - {8'd0, read_issue};
      read_pending  <= read_issue;
      read_done     <= read_pending;
      landing_valid <= read_done;
      if (read_pending) begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  // Take the read data straight into a register
  always_ff @(posedge clk) begin
    landing <= read_data;
  end

  // Shift out popped entries and append the landed one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffered <= 3'd0;
    end else begin
      buffered <= buffered - ahead_pop + {2'd0, landing_valid};
    end
  end

  // Work out every shift ahead of the pop count, which arrives late
  logic [4:0][3:0]      shift_keep;
  logic [4:0][3:0]      shift_land;

  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        shift_keep[k][i] = 3'(i + k) < buffered;
        shift_land[k][i] = 3'(i + k) == buffered && landing_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k <= 4; k++) begin
        if (ahead_pop == 3'(k) && shift_keep[k][i]) begin
          buffer_count[i]  <= buffer_count[(i + k) % 4];
          buffer_weight[i] <= buffer_weight[(i + k) % 4];
          buffer_zero[i]   <= buffer_zero[(i + k) % 4];
          buffer_error[i]  <= buffer_error[(i + k) % 4];
          buffer_length[i] <= buffer_length[(i + k) % 4];
        end else if (ahead_pop == 3'(k) && shift_land[k][i]) begin
          buffer_count[i]  <= landing[27:16];
          buffer_weight[i] <= landing[15:0];
          buffer_zero[i]   <= landing[31:28] == 4'd0;
          buffer_error[i]  <= landing[27:16] > 12'(MAX_ROW_NZ);
          buffer_length[i] <= landing[31:28];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ahead_valid[i] = 3'(i) < buffered;
    end
  end

  assign ahead_count  = buffer_count;
  assign ahead_weight = buffer_weight;
  assign ahead_zero   = buffer_zero;
  assign ahead_error  = buffer_error;
  assign ahead_length = buffer_length;

  // Check enable
  // The checks wait for the first reset, because from power-up the synchronized reset takes two edges to assert.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // Check the buffer bounds
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) ahead_pop <= buffered)
    else $error("extent prefetch popped past its entries");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) buffered <= 3'd4)
    else $error("extent prefetch overflow");

endmodule
