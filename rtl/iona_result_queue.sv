// Result queue and output packer
module iona_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // reservations and results from the row reduction
  input  logic        reserve,
  input  logic        reserve_last,
  output logic        room,
  output logic        last_room,
  input  logic        result_valid,
  input  logic [31:0] result_data,
  input  logic        result_last,

  // result stream
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [63:0] res_tdata,
  output logic [7:0]  res_tkeep,
  output logic        res_tlast
);

  localparam int ENDS = 4;

  logic [8:0]  reserved;
  logic [2:0]  ends_reserved;
  logic [8:0]  stored;
  logic [7:0]  write_address;
  logic        read_pending;
  logic        read_done;
  logic        done_last;
  logic [7:0]  read_address;
  logic        read_issue;
  logic        read_last;
  logic [31:0] read_data;

  // Record the address of each operation's last word
  logic [ENDS-1:0][7:0] end_address;
  logic [1:0]           end_write;
  logic [1:0]           end_read;
  logic [2:0]           ends_held;

  // Keep the results in the two-port macro
  iona_sram_q u_memory (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (result_valid),
    .write_address (write_address),
    .write_data    (result_data),
    .read          (read_pending),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Space is taken when a row is popped, ahead of its result
  assign room      = !reserved[8];
  assign last_room = ends_reserved < 3'(ENDS);
  assign read_last = read_pending && ends_held != 3'd0 && end_address[end_read] == read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved      <= 9'd0;
      ends_reserved <= 3'd0;
      stored        <= 9'd0;
      write_address <= 8'd0;
      read_pending  <= 1'b0;
      read_address  <= 8'd0;
      end_write     <= 2'd0;
      end_read      <= 2'd0;
      ends_held     <= 3'd0;
    end else begin
      reserved      <= reserved + {8'd0, reserve} - {8'd0, read_issue};
      ends_reserved <= ends_reserved + {2'd0, reserve_last} - {2'd0, read_last};
      // A word counts as stored after the edge that writes it
      stored        <= stored + {8'd0, result_valid} - {8'd0, read_issue};
      read_pending  <= read_issue;
      if (result_valid) begin
        write_address <= write_address + 8'd1;
      end
      if (read_pending) begin
        read_address <= read_address + 8'd1;
      end
      if (result_valid && result_last) begin
        end_write <= end_write + 2'd1;
      end
      if (read_last) begin
        end_read <= end_read + 2'd1;
      end
      ends_held <= ends_held + {2'd0, result_valid && result_last} - {2'd0, read_last};
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_last) begin
      end_address[end_write] <= write_address;
    end
  end

  // ------------------------------------------------------------------
  // Read side: landing register, two-word buffer, packer

  logic        landing_valid;
  logic        landing_last;
  logic [31:0] landing;
  logic [2:0][32:0] buffer;
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;
  logic [1:0]  buffered;
  logic        word_valid;
  logic [31:0] word;
  logic        word_last;
  logic        output_free;
  logic        consume;
  logic        lower_held;
  logic        keep_upper;
  logic [2:0]  words;
  logic        park;
  logic        unpark;

  // Take the read data straight into a register
  always_ff @(posedge clk) begin
    landing <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done     <= 1'b0;
      done_last     <= 1'b0;
      landing_valid <= 1'b0;
      landing_last  <= 1'b0;
    end else begin
      read_done     <= read_pending;
      done_last     <= read_last;
      landing_valid <= read_done;
      landing_last  <= done_last;
    end
  end

  assign word_valid  = buffered != 2'd0 || landing_valid;
  assign word        = buffered != 2'd0 ? buffer[buffer_head][31:0] : landing;
  assign word_last   = buffered != 2'd0 ? buffer[buffer_head][32] : landing_last;
  assign output_free = !res_tvalid || res_tready;
  assign consume     = word_valid && output_free;
  assign park        = landing_valid && !(consume && buffered == 2'd0);
  assign unpark      = consume && buffered != 2'd0;

  // Three words in flight keep one word a cycle going, and the buffer takes
  // all three when the stream stops.
  assign words      = {2'd0, read_pending} + {2'd0, read_done} + {2'd0, landing_valid} + {1'b0, buffered};
  assign read_issue = stored != 9'd0 && (words - {2'd0, consume}) <= 3'd2;

  // Park the landed word when the packer does not take it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      buffered    <= 2'd0;
    end else begin
      if (unpark) begin
        buffer_head <= buffer_head == 2'd2 ? 2'd0 : buffer_head + 2'd1;
      end
      if (park) begin
        buffer_tail <= buffer_tail == 2'd2 ? 2'd0 : buffer_tail + 2'd1;
      end
      buffered <= buffered + {1'b0, park} - {1'b0, unpark};
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      buffer[buffer_tail] <= {landing_last, landing};
    end
  end

  // Pack two words a beat, lower word first, and close each operation's beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tlast  <= 1'b0;
      keep_upper <= 1'b0;
      lower_held <= 1'b0;
    end else if (consume) begin
      if (!lower_held) begin
        res_tvalid <= word_last;
        res_tlast  <= word_last;
        keep_upper <= 1'b0;
        lower_held <= !word_last;
      end else begin
        res_tvalid <= 1'b1;
        res_tlast  <= word_last;
        keep_upper <= 1'b1;
        lower_held <= 1'b0;
      end
    end else if (res_tready) begin
      res_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && !lower_held) begin
      res_tdata[31:0] <= word;
    end
    if (consume && lower_held) begin
      res_tdata[63:32] <= word;
    end
  end

  assign res_tkeep = {{4{keep_upper}}, 4'hF};

  // Check the buffer bounds
  assert property (@(posedge clk) disable iff (!rst_n) !(park && !unpark && buffered == 2'd3))
    else $error("result word buffer overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(result_valid && stored == 9'd256))
    else $error("result queue overflow");

endmodule
