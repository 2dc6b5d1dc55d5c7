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
  logic        any_stored;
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

  // Space is taken when a row is popped, ahead of its result. The counters
  // take a read one cycle late, from read_pending, so that the read decision
  // never feeds their adders. Both tests below subtract that pending read.
  assign room      = reserved < 9'd256 || (reserved == 9'd256 && read_pending);
  assign any_stored = stored > 9'd1 || (stored == 9'd1 && !read_pending);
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
      reserved      <= reserved + {8'd0, reserve} - {8'd0, read_pending};
      ends_reserved <= ends_reserved + {2'd0, reserve_last} - {2'd0, read_last};
      // A word counts as stored after the edge that writes it
      stored        <= stored + {8'd0, result_valid} - {8'd0, read_pending};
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
  // Read side: landing register, word buffer, packer, output stage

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
  logic        consume;
  logic        beat_ends;
  logic        emit;
  logic        lower_held;
  logic [31:0] lower_word;
  logic [73:0] emit_beat;
  logic        spare_valid;
  logic [73:0] spare_beat;
  logic        output_load;
  logic        keep_upper;
  logic [2:0]  words;
  logic [2:0]  in_flight;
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
  assign beat_ends   = lower_held || word_last;
  assign consume     = word_valid && (!beat_ends || !spare_valid);
  assign emit        = consume && beat_ends;
  assign park        = landing_valid && !(consume && buffered == 2'd0);
  assign unpark      = consume && buffered != 2'd0;

  // Three words in flight keep one word a cycle going, and the buffer takes
  // all three when the stream stops. The words between the read and the
  // packer are counted in their own register, so that the read decision
  // waits on no adder.
  assign read_issue = any_stored && (in_flight <= 3'd2 || (in_flight == 3'd3 && consume));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
    end else if (read_issue && !consume) begin
      in_flight <= in_flight + 3'd1;
    end else if (!read_issue && consume) begin
      in_flight <= in_flight - 3'd1;
    end
  end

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
      lower_held <= 1'b0;
    end else if (consume) begin
      lower_held <= !lower_held && !word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && !lower_held) begin
      lower_word <= word;
    end
  end

  // The upper half of an odd last word carries no data, so it repeats the word.
  assign emit_beat = {word_last, lower_held, word, lower_held ? lower_word : word};

  // Hold a finished beat in the spare register while the output waits, so
  // that res_tready only loads the output register and never reaches the
  // packer or the queue counters.
  assign output_load = !res_tvalid || res_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (output_load) begin
        res_tvalid <= spare_valid || emit;
      end
      spare_valid <= !output_load && (spare_valid || emit);
    end
  end

  always_ff @(posedge clk) begin
    if (emit && !spare_valid) begin
      spare_beat <= emit_beat;
    end
    if (output_load && (spare_valid || emit)) begin
      {res_tlast, keep_upper, res_tdata} <= spare_valid ? spare_beat : emit_beat;
    end
  end

  assign res_tkeep = {{4{keep_upper}}, 4'hF};

  // Check the buffer bounds and the word count
  assign words = {2'd0, read_pending} + {2'd0, read_done} + {2'd0, landing_valid} + {1'b0, buffered};

  // Check enable
  // The checks wait for the first reset, because from power-up the synchronized reset takes two edges to assert.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) in_flight == words)
    else $error("result word count differs from the words in flight");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(park && !unpark && buffered == 2'd3))
    else $error("result word buffer overflow");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(result_valid && stored - {8'd0, read_pending} == 9'd256))
    else $error("result queue overflow");

endmodule
