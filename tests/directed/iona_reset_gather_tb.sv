// Core reset at each of the first cycles of a GATHER
`timescale 1ns/1ps

module iona_reset_gather_tb;

  import iona_pkg::*;

  localparam int  RESET_CYCLES = 4;
  localparam int  DELAYS       = 16;
  localparam int  SLOTS        = 24;
  localparam int  X_LOADED     = 64;
  localparam real PERIOD_NS    = 8.47;

  logic clk = 1'b0;
  logic hk_clk = 1'b0;
  logic rst_n = 1'b0;
  logic hk_rst_n = 1'b0;

  logic                   nz_tvalid = 1'b0;
  logic                   nz_tready;
  logic [127:0]           nz_tdata = '0;
  logic                   nz_tlast = 1'b0;
  logic                   res_tvalid;
  logic                   res_tready = 1'b1;
  logic [63:0]            res_tdata;
  logic [7:0]             res_tkeep;
  logic                   res_tlast;
  logic                   host_valid = 1'b0;
  logic                   host_ready;
  logic [63:0]            host_data = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = !clk;
  always #20.0 hk_clk = !hk_clk;

  iona_spmv dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hk_clk     (hk_clk),
    .hk_rst_n   (hk_rst_n),
    .nz_tvalid  (nz_tvalid),
    .nz_tready  (nz_tready),
    .nz_tdata   (nz_tdata),
    .nz_tlast   (nz_tlast),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tkeep  (res_tkeep),
    .res_tlast  (res_tlast),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .host_data  (host_data),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_clk   ('0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Count clk edges and taken beats
  int  cycle = 0;
  int  beats_taken = 0;
  int  failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (nz_tvalid && nz_tready) begin
      beats_taken <= beats_taken + 1;
    end
  end

  function automatic logic [63:0] operation_word(logic [2:0] opcode, int count);
    return {2'b01, opcode, 35'd0, 24'(count)};
  endfunction

  function automatic logic [31:0] slot_word(logic [15:0] value, int index);
    return {value, 4'd0, 12'(index)};
  endfunction

  function automatic logic [15:0] x_value(int index);
    return 16'(index * 16'h0123) ^ 16'hA5C3;
  endfunction

  task automatic fail(string message);
    $display("DIRECTED FAIL: %s (cycle %0d)", message, cycle);
    failures++;
  endtask

  // Send one host word
  task automatic send_word(logic [63:0] word);
    @(negedge clk);
    host_valid = 1'b1;
    host_data  = word;
    do @(posedge clk); while (!host_ready);
    @(negedge clk);
    host_valid = 1'b0;
  endtask

  // Send the beats of slot words, four to a beat
  task automatic send_slots(logic [31:0] slots[$]);
    for (int first = 0; first < slots.size(); first += 4) begin
      @(negedge clk);
      nz_tvalid = 1'b1;
      nz_tdata  = '0;
      for (int i = 0; i < 4 && first + i < slots.size(); i++) begin
        nz_tdata[32*i +: 32] = slots[first + i];
      end
      nz_tlast = first + 4 >= slots.size();
      do @(posedge clk); while (!nz_tready);
    end
    @(negedge clk);
    nz_tvalid = 1'b0;
    nz_tlast  = 1'b0;
  endtask

  // Take result words until the beat with res_tlast
  task automatic take_results(output logic [31:0] words[$]);
    int waited = 0;
    words = {};
    forever begin
      @(posedge clk);
      if (res_tvalid && res_tready) begin
        words.push_back(res_tdata[31:0]);
        if (res_tkeep == 8'hFF) begin
          words.push_back(res_tdata[63:32]);
        end
        if (res_tlast) begin
          break;
        end
      end
      if (++waited > 2000) begin
        fail("no result beat with res_tlast");
        break;
      end
    end
  endtask

  // Pulse the core reset for exactly RESET_CYCLES rising edges
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    nz_tvalid = 1'b0;
    nz_tlast = 1'b0;
    host_valid = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Check a short GATHER against the loaded x entries
  task automatic check_gather(int first);
    logic [31:0] slots[$];
    logic [31:0] words[$];
    for (int i = 0; i < 5; i++) begin
      slots.push_back(slot_word(16'd0, (first + 7 * i) % X_LOADED));
    end
    fork
      send_word(operation_word(OP_GATHER, slots.size()));
      send_slots(slots);
      take_results(words);
    join
    if (words.size() != slots.size()) begin
      fail($sformatf("GATHER gave %0d results, expected %0d", words.size(), slots.size()));
    end
    for (int i = 0; i < words.size() && i < slots.size(); i++) begin
      if (words[i] !== 32'(signed'(x_value(int'(slots[i][11:0]))))) begin
        fail($sformatf("GATHER result %0d is 0x%08h, expected x[%0d] = 0x%04h", i, words[i], slots[i][11:0],
                       x_value(int'(slots[i][11:0]))));
      end
    end
  endtask

  initial begin
    logic [31:0] slots[$];
    logic [31:0] words[$];

    // Leave both resets
    repeat (6) @(negedge clk);
    hk_rst_n = 1'b1;
    rst_n    = 1'b1;
    repeat (8) @(negedge clk);

    // Load the x entries
    $display("directed: loading %0d x entries", X_LOADED);
    for (int i = 0; i < X_LOADED; i++) begin
      slots.push_back(slot_word(x_value(i), i));
    end
    fork
      send_word(operation_word(OP_LOAD_X, X_LOADED));
      send_slots(slots);
    join
    repeat (20) @(negedge clk);
    check_gather(0);

    // Interrupt a GATHER at each of its first cycles
    for (int delay = 0; delay < DELAYS; delay++) begin
      int start;
      slots = {};
      for (int i = 0; i < SLOTS; i++) begin
        slots.push_back(slot_word(16'd0, $urandom_range(X_LOADED - 1)));
      end
      start = beats_taken;
      fork
        begin
          fork
            send_word(operation_word(OP_GATHER, SLOTS));
            send_slots(slots);
          join
        end
        begin
          wait (beats_taken > start);
          repeat (delay) @(negedge clk);
        end
      join_any
      disable fork;
      core_reset();
      $display("directed: GATHER interrupted %0d cycles after its first beat, reset for %0d cycles", delay,
               RESET_CYCLES);
      repeat (2) @(negedge clk);
      check_gather(delay);
    end

    if (failures == 0) begin
      $display("DIRECTED PASS");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("DIRECTED FAIL: time-out");
    $finish;
  end

endmodule
