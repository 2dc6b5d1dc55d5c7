// Iona-SPMV top-level testbench
`timescale 1ns/1ps

module iona_spmv_tb;

  import iona_pkg::*;

  // record kinds of the case files
  localparam logic [7:0] RECORD_HEADER      = 8'h01;
  localparam logic [7:0] RECORD_HOST        = 8'h02;
  localparam logic [7:0] RECORD_BEAT        = 8'h03;
  localparam logic [7:0] RECORD_EXPECT      = 8'h04;
  localparam logic [7:0] COMMAND_NOTE       = 8'h10;
  localparam logic [7:0] COMMAND_SEGMENT    = 8'h11;
  localparam logic [7:0] COMMAND_WAIT_DONE  = 8'h12;
  localparam logic [7:0] COMMAND_REG_WRITE  = 8'h13;
  localparam logic [7:0] COMMAND_REG_READ   = 8'h14;
  localparam logic [7:0] COMMAND_REG_POLL   = 8'h15;
  localparam logic [7:0] COMMAND_MODE       = 8'h16;
  localparam logic [7:0] COMMAND_WAIT_CLK   = 8'h17;
  localparam logic [7:0] COMMAND_WAIT_HK    = 8'h18;
  localparam logic [7:0] COMMAND_RESET_ON   = 8'h19;
  localparam logic [7:0] COMMAND_RESET_OFF  = 8'h1A;
  localparam logic [7:0] COMMAND_FIGURE     = 8'h1B;
  localparam logic [7:0] COMMAND_TRIGGER    = 8'h1C;
  localparam logic [7:0] COMMAND_REG_RESET  = 8'h1D;
  localparam logic [7:0] COMMAND_QUIET      = 8'h1E;
  localparam logic [7:0] COMMAND_END        = 8'h1F;
  localparam logic [7:0] COMMAND_FIRST_HOST = 8'h20;
  localparam logic [7:0] COMMAND_TIMING     = 8'h21;
  localparam logic [7:0] COMMAND_BOUND      = 8'h22;
  localparam logic [7:0] COMMAND_SCAN_BEAT  = 8'h23;
  localparam logic [7:0] COMMAND_SCAN       = 8'h24;

  // figures and timing measurements
  localparam logic [7:0] FIGURE_WORKLOAD    = 8'd0;
  localparam logic [7:0] FIGURE_RANDOM_MAC  = 8'd1;
  localparam logic [7:0] FIGURE_BEAT_RATE   = 8'd2;
  localparam logic [7:0] FIGURE_RESULT_RATE = 8'd3;
  localparam int TIMING_OFF        = 0;
  localparam int TIMING_LATENCY    = 1;
  localparam int TIMING_TURNAROUND = 2;

  localparam logic [31:0] CASE_MAGIC = 32'h494F4E41;

  localparam int IMAGE_DEPTH   = 65536;
  localparam int HOST_DEPTH    = 16384;
  localparam int BEAT_DEPTH    = 32768;
  localparam int EXPECT_DEPTH  = 32768;
  localparam int COMMAND_DEPTH = 16384;

  localparam int HK_HALF_PERIOD_PS = 20000;
  localparam int REG_TIMEOUT       = 64;
  localparam int HK_REG_CYCLES     = 3;
  localparam int CORE_REG_CYCLES   = 12;
  localparam int MAX_FAILURES      = 8;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int HK_RESET_CYCLES   = 3;
  localparam int EFFECT_EDGES      = 3;
  localparam int RELEASE_EDGES     = 4;
  localparam int HK_RELEASE_EDGES  = 2;
  localparam int CAPTURE_PULSES    = 3;

  // clocks and resets
  logic clk = 1'b0;
  logic hk_clk = 1'b0;
  logic rst_n = 1'b1;
  logic hk_rst_n = 1'b1;
  real period_ns = 8.47;
  bit  clk_running = 1'b1;
  bit  hk_running = 1'b1;

  // ports
  logic                   nz_tvalid = 1'b0;
  logic                   nz_tready;
  logic [127:0]           nz_tdata = '0;
  logic                   nz_tlast = 1'b0;
  logic                   res_tvalid;
  logic                   res_tready = 1'b0;
  logic [63:0]            res_tdata;
  logic [7:0]             res_tkeep;
  logic                   res_tlast;
  logic                   host_valid = 1'b0;
  logic                   host_ready;
  logic [63:0]            host_data = '0;
  logic                   reg_req = 1'b0;
  logic                   reg_ack;
  logic                   reg_we = 1'b0;
  logic [7:0]             reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic [31:0]            reg_rdata;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [PHASES-1:0]      scan_clk = '0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // functional inputs that a scan session holds on the ports while it shifts
  bit                     scan_busy = 1'b0;
  logic [63:0]            scan_word = '0;
  logic [127:0]           scan_beat = '0;

  iona_spmv dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hk_clk     (hk_clk),
    .hk_rst_n   (hk_rst_n),
    .nz_tvalid  (nz_tvalid | scan_busy),
    .nz_tready  (nz_tready),
    .nz_tdata   (scan_busy ? scan_beat : nz_tdata),
    .nz_tlast   (nz_tlast | scan_busy),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tkeep  (res_tkeep),
    .res_tlast  (res_tlast),
    .host_valid (host_valid | scan_busy),
    .host_ready (host_ready),
    .host_data  (scan_busy ? scan_word : host_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_clk   (scan_clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case image and its queues
  logic [159:0] image [IMAGE_DEPTH];
  logic [63:0]  host_words [HOST_DEPTH];
  logic [127:0] beat_words [BEAT_DEPTH];
  logic         beat_lasts [BEAT_DEPTH];
  int           beat_repeats [BEAT_DEPTH];
  logic [74:0]  expect_words [EXPECT_DEPTH];
  int           expect_repeats [EXPECT_DEPTH];
  logic [159:0] commands [COMMAND_DEPTH];
  int           host_total = 0;
  int           beat_total = 0;
  int           expect_total = 0;
  int           command_total = 0;
  longint       cycle_limit = 0;
  string        test_name = "";

  // pump state, changed by the controller on falling clk edges only
  int  host_limit = 0;
  int  beat_limit = 0;
  int  expect_limit = 0;
  bit  host_flush = 1'b0;
  bit  beat_flush = 1'b0;
  bit  expect_flush = 1'b0;
  bit  discard_results = 1'b0;
  int  ready_percent = 100;
  int  host_gap_percent = 0;
  int  beat_gap_percent = 0;

  // pump state, changed by the pumps on rising clk edges only
  int     host_index = 0;
  int     beat_index = 0;
  int     beat_done = 0;
  int     expect_index = 0;
  int     expect_done = 0;
  longint host_transfers = 0;
  longint beat_transfers = 0;
  longint result_transfers = 0;
  longint cycle = 0;
  longint last_progress = 0;
  longint segment_hosts = 0;
  longint segment_beats = 0;
  longint segment_results = 0;

  // measurement
  bit     measure_armed = 1'b0;
  longint first_beat_cycle = -1;
  longint last_result_cycle = -1;
  realtime first_beat_time = 0.0;
  realtime last_beat_time = 0.0;
  longint  measured_beats = 0;
  longint  last_beat_cycle = -1;
  longint  first_result_cycle = -1;
  longint  measured_words = 0;

  // latency and turnaround samples
  int     timing_kind = TIMING_OFF;
  longint timing_beat_cycle = -1;
  longint timing_result_cycle = -1;
  longint timing_samples = 0;
  longint timing_worst = 0;
  longint timing_best = 0;

  // checking state
  int      failures = 0;
  int      error_responses = 0;
  int      core_low_edges = 0;
  int      core_high_edges = 100;
  int      hk_high_edges = 100;
  int      hk_low_edges = 0;
  bit      hk_was_low = 1'b0;
  bit      started = 1'b0;
  bit      held_valid = 1'b0;
  logic [63:0] held_data = '0;
  logic [7:0]  held_keep = '0;
  logic        held_last = 1'b0;
  bit      previous_ack = 1'b0;
  bit      previous_req = 1'b0;
  int      acks_this_request = 0;
  bit      watch_first_host = 1'b0;
  longint  release_cycle = 0;
  longint  core_reset_cycle = 0;
  realtime hk_reset_time = 0.0;
  longint  first_host_delay = -1;
  int      worst_core_reg_cycles = 0;

  // random numbers for gaps and back-pressure
  logic [31:0] host_random = 32'h1234_5678;
  logic [31:0] beat_random = 32'h9ABC_DEF1;
  logic [31:0] ready_random = 32'h0F1E_2D3C;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endtask

  // Vary the gaps and back-pressure with +seed
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      host_random  = host_random ^ (32'(seed) * 32'h9E37_79B9);
      beat_random  = beat_random ^ (32'(seed) * 32'h85EB_CA6B);
      ready_random = ready_random ^ (32'(seed) * 32'hC2B2_AE35);
    end
  end

  // Generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.47;
    end
    forever begin
      #(period_ns / 2.0);
      if (clk_running) begin
        clk = ~clk;
      end
    end
  end

  initial begin
    #(1.3);
    forever begin
      #(HK_HALF_PERIOD_PS * 1ps);
      if (hk_running) begin
        hk_clk = ~hk_clk;
      end
    end
  end

  // Count cycles and watch for a hang
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d clk cycles", cycle_limit));
      $finish;
    end
  end

  // Drive host words
  always @(posedge clk) begin
    if (host_valid && host_ready) begin
      host_index = host_index + 1;
      host_transfers = host_transfers + 1;
      last_progress = cycle;
      if (watch_first_host) begin
        first_host_delay = cycle - release_cycle + 1;
        watch_first_host = 1'b0;
      end
    end
    host_random = next_random(host_random);
    if (host_flush) begin
      host_valid <= 1'b0;
      host_index = host_limit;
      host_flush = 1'b0;
    end else if (!host_valid || host_ready) begin
      if (host_index < host_limit && (host_random % 100) >= host_gap_percent) begin
        host_valid <= 1'b1;
        host_data  <= host_words[host_index];
      end else begin
        host_valid <= 1'b0;
      end
    end
  end

  // Drive nonzero beats
  always @(posedge clk) begin
    if (nz_tvalid && nz_tready) begin
      beat_transfers = beat_transfers + 1;
      last_progress = cycle;
      beat_done = beat_done + 1;
      if (beat_done >= beat_repeats[beat_index]) begin
        beat_done = 0;
        beat_index = beat_index + 1;
      end
      if (measure_armed) begin
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
          first_beat_time = $realtime;
        end
        last_beat_time = $realtime;
        last_beat_cycle = cycle;
        measured_beats = measured_beats + 1;
      end
      timing_beat_cycle = cycle;
    end
    beat_random = next_random(beat_random);
    if (beat_flush) begin
      nz_tvalid <= 1'b0;
      beat_index = beat_limit;
      beat_done = 0;
      beat_flush = 1'b0;
    end else if (!nz_tvalid || nz_tready) begin
      if (beat_index < beat_limit && (beat_random % 100) >= beat_gap_percent) begin
        nz_tvalid <= 1'b1;
        nz_tdata  <= beat_words[beat_index];
        nz_tlast  <= beat_lasts[beat_index];
      end else begin
        nz_tvalid <= 1'b0;
      end
    end
  end

  // Keep the extremes of the timing samples
  function automatic void take_sample(input longint cycles);
    if (timing_samples == 0 || cycles > timing_worst) begin
      timing_worst = cycles;
    end
    if (timing_samples == 0 || cycles < timing_best) begin
      timing_best = cycles;
    end
    timing_samples = timing_samples + 1;
  endfunction

  // Check result beats against the expected ones
  always @(posedge clk) begin
    logic [74:0] expected;
    if (res_tvalid && res_tready && started) begin
      result_transfers = result_transfers + 1;
      last_progress = cycle;
      if (measure_armed) begin
        if (first_result_cycle < 0) begin
          first_result_cycle = cycle;
        end
        last_result_cycle = cycle;
        measured_words = measured_words + (res_tkeep[4] ? 2 : 1);
      end
      if (timing_kind == TIMING_LATENCY && timing_beat_cycle >= 0) begin
        take_sample(cycle - timing_beat_cycle);
        timing_beat_cycle = -1;
      end else if (timing_kind == TIMING_TURNAROUND && timing_result_cycle >= 0) begin
        take_sample(cycle - timing_result_cycle);
      end
      timing_result_cycle = cycle;
      if (!discard_results) begin
        if (expect_index >= expect_limit) begin
          fail($sformatf("unexpected result beat %h keep %h last %b", res_tdata, res_tkeep, res_tlast));
        end else begin
          expected = expect_words[expect_index];
          if (res_tkeep !== expected[71:64] || res_tlast !== expected[72]
              || (!expected[73] && res_tdata[31:0] !== expected[31:0])
              || (!expected[74] && res_tdata[63:32] !== expected[63:32])) begin
            fail($sformatf("result beat %0d: got data %h keep %h last %b, expected data %h keep %h last %b (undefined words %b%b)",
                           result_transfers, res_tdata, res_tkeep, res_tlast, expected[63:0], expected[71:64], expected[72],
                           expected[74], expected[73]));
          end
          expect_done = expect_done + 1;
          if (expect_done >= expect_repeats[expect_index]) begin
            expect_done = 0;
            expect_index = expect_index + 1;
          end
        end
      end
    end
    if (expect_flush) begin
      expect_index = expect_limit;
      expect_done = 0;
      expect_flush = 1'b0;
    end
    ready_random = next_random(ready_random);
    res_tready <= (ready_random % 100) < ready_percent;
  end

  // Check the ports while the core is in reset, and that a result beat stays put until taken
  always @(posedge clk) begin
    if (started && rst_n && core_high_edges > RELEASE_EDGES) begin
      if (held_valid && (!res_tvalid || res_tdata !== held_data || res_tkeep !== held_keep || res_tlast !== held_last)) begin
        fail("res_tvalid fell or the result beat changed before res_tready took it");
      end
    end
    held_valid = res_tvalid && !res_tready;
    held_data  = res_tdata;
    held_keep  = res_tkeep;
    held_last  = res_tlast;
    if (!rst_n) begin
      if (core_low_edges >= EFFECT_EDGES && (nz_tready || host_ready || res_tvalid)) begin
        fail($sformatf("core in reset, but nz_tready %b host_ready %b res_tvalid %b", nz_tready, host_ready, res_tvalid));
      end
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      if (core_high_edges < RELEASE_EDGES && (nz_tready || host_ready || res_tvalid)) begin
        fail($sformatf("%0d clk edges after rst_n rose, nz_tready %b host_ready %b res_tvalid %b",
                       core_high_edges + 1, nz_tready, host_ready, res_tvalid));
      end
      core_high_edges = core_high_edges + 1;
      core_low_edges = 0;
      if (core_high_edges == RELEASE_EDGES + 1) begin
        started = 1'b1;
      end
    end
    if (started && !scan_mode && scan_out !== '0) begin
      fail($sformatf("scan_out %h with scan_mode low", scan_out));
    end
  end

  // Check the register handshake
  always @(posedge hk_clk) begin
    if (!hk_rst_n) begin
      // The value sampled at the reset's first edge is still the one from before the reset.
      if (hk_low_edges >= 1 && reg_ack) begin
        fail("reg_ack high during the housekeeping reset");
      end
      hk_low_edges = hk_low_edges + 1;
      hk_high_edges = 0;
      hk_was_low = 1'b1;
      acks_this_request = 0;
    end else begin
      if (hk_was_low && hk_high_edges < HK_RELEASE_EDGES && reg_ack) begin
        fail($sformatf("reg_ack high %0d hk_clk edges after hk_rst_n rose", hk_high_edges + 1));
      end
      hk_high_edges = hk_high_edges + 1;
      hk_low_edges = 0;
      if (reg_req && !previous_req) begin
        acks_this_request = 0;
      end
      if (reg_ack && !previous_ack) begin
        if (!reg_req) begin
          fail("reg_ack rose without reg_req");
        end
        acks_this_request = acks_this_request + 1;
        if (acks_this_request > 1) begin
          fail("one register request acknowledged twice");
        end
      end
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
  end

  // Run one four-phase register transfer, abandoned by a housekeeping reset
  task automatic reg_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit acknowledged, output int waited);
    @(negedge hk_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    acknowledged = 1'b0;
    read_data = '0;
    waited = 0;
    while (!acknowledged && waited < REG_TIMEOUT) begin
      @(posedge hk_clk);
      waited++;
      if (!hk_rst_n) begin
        break;
      end
      if (reg_ack) begin
        acknowledged = 1'b1;
        read_data = reg_rdata;
      end
    end
    if (!acknowledged && hk_rst_n) begin
      fail($sformatf("no reg_ack for %s of 0x%02h after %0d hk_clk cycles", write ? "write" : "read", address, waited));
    end
    @(negedge hk_clk);
    reg_req = 1'b0;
    if (acknowledged) begin
      for (int i = 0; i < REG_TIMEOUT && reg_ack && hk_rst_n; i++) begin
        @(posedge hk_clk);
      end
      if (reg_ack && hk_rst_n) begin
        fail($sformatf("reg_ack stayed high after reg_req fell (address 0x%02h)", address));
      end
    end
    if (acknowledged && read_data == ERROR_RESPONSE) begin
      error_responses++;
    end
  endtask

  function automatic bit core_register(input logic [7:0] address);
    return address == REG_CONTROL || address == REG_STATUS || address == REG_ERROR
           || address == REG_DROPPED || address == REG_OPS_DONE;
  endfunction

  // Check how long an acknowledged access took
  task automatic check_latency(input logic [7:0] address, input int waited);
    if (core_register(address)) begin
      if (waited > worst_core_reg_cycles) begin
        worst_core_reg_cycles = waited;
      end
      if (waited > CORE_REG_CYCLES) begin
        fail($sformatf("core register 0x%02h took %0d hk_clk cycles", address, waited));
      end
    end else if (waited > HK_REG_CYCLES) begin
      fail($sformatf("housekeeping register 0x%02h took %0d hk_clk cycles, over %0d", address, waited, HK_REG_CYCLES));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input bit allow_error, input bit want_error);
    logic [31:0] read_data;
    bit acknowledged;
    int waited;
    reg_transfer(1'b1, address, data, read_data, acknowledged, waited);
    if (acknowledged) begin
      if (want_error) begin
        if (read_data !== ERROR_RESPONSE) begin
          fail($sformatf("write of 0x%08h to 0x%02h returned 0x%08h, expected the error response", data, address, read_data));
        end
      end else if (read_data == ERROR_RESPONSE) begin
        if (!allow_error) begin
          fail($sformatf("write of 0x%08h to 0x%02h got the error response", data, address));
        end
      end else begin
        check_latency(address, waited);
        if (read_data !== 32'h0) begin
          fail($sformatf("write to 0x%02h returned reg_rdata 0x%08h, expected 0", address, read_data));
        end
      end
    end
  endtask

  task automatic reg_read(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input bit allow_error, input bit count_check, output logic [31:0] read_data);
    bit acknowledged;
    int waited;
    logic [31:0] wanted;
    reg_transfer(1'b0, address, 32'h0, read_data, acknowledged, waited);
    wanted = expected;
    if (count_check) begin
      wanted[15:8] = error_responses[7:0];
    end
    if (acknowledged) begin
      if (read_data == ERROR_RESPONSE && allow_error) begin
        return;
      end
      check_latency(address, waited);
      if ((read_data & mask) !== (wanted & mask)) begin
        fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h under mask 0x%08h", address, read_data, wanted, mask));
      end
    end
  endtask

  // Apply and remove resets, aligned to the falling edge of their own clock
  task automatic reset_on(input bit core, input bit housekeeping);
    if (core) begin
      @(negedge clk);
    end else begin
      @(negedge hk_clk);
    end
    if (core) begin
      rst_n = 1'b0;
      core_reset_cycle = cycle;
      host_flush = 1'b1;
      beat_flush = 1'b1;
      expect_flush = 1'b1;
      discard_results = 1'b1;
      measure_armed = 1'b0;
    end
    if (housekeeping) begin
      hk_rst_n = 1'b0;
      hk_reset_time = $realtime;
      reg_req = 1'b0;
      #(1.0);
      if (reg_ack) begin
        fail("reg_ack did not fall with hk_rst_n");
      end
    end
  endtask

  task automatic reset_off(input bit core, input bit housekeeping);
    // Hold each reset for at least its minimum length
    if (core) begin
      @(negedge clk);
      while (cycle - core_reset_cycle < CORE_RESET_CYCLES) begin
        @(negedge clk);
      end
      rst_n = 1'b1;
      discard_results = 1'b0;
      release_cycle = cycle;
    end
    if (housekeeping) begin
      @(negedge hk_clk);
      while ($realtime - hk_reset_time < HK_RESET_CYCLES * 40.0 - 1.0) begin
        @(negedge hk_clk);
      end
      hk_rst_n = 1'b1;
      error_responses = 0;
    end
  endtask

  // One register access with a reset in the middle of it
  task automatic reg_with_reset(input logic [159:0] command);
    logic [7:0]  address;
    logic        write;
    logic [31:0] value;
    int          offset;
    int          core_length;
    int          hk_length;
    bit          core;
    bit          housekeeping;
    logic [31:0] read_data;
    bit          acknowledged;
    int          waited;
    address      = command[7:0];
    write        = command[8];
    value        = command[63:32];
    offset       = int'(command[79:64]);
    core_length  = int'(command[87:80]);
    hk_length    = int'(command[95:88]);
    core         = command[128];
    housekeeping = command[129];
    fork
      begin
        reg_transfer(write, address, value, read_data, acknowledged, waited);
      end
      begin
        @(posedge reg_req);
        if (core) begin
          repeat (offset) @(posedge clk);
        end else begin
          repeat (offset) @(posedge hk_clk);
        end
        reset_on(core, housekeeping);
        if (core) begin
          repeat (core_length - 1) @(negedge clk);
          reset_off(1'b1, 1'b0);
        end
        if (housekeeping) begin
          repeat (hk_length - HK_RESET_CYCLES) @(negedge hk_clk);
          reset_off(1'b0, 1'b1);
        end
      end
    join
    if (acknowledged) begin
      if (write) begin
        if (read_data !== 32'h0 && read_data !== ERROR_RESPONSE) begin
          fail($sformatf("write to 0x%02h around a reset returned 0x%08h", address, read_data));
        end
      end else if (read_data !== value && !(core && read_data === ERROR_RESPONSE)) begin
        fail($sformatf("read of 0x%02h around a reset returned 0x%08h, expected 0x%08h%s", address, read_data, value,
                       core ? " or the error response" : ""));
      end
    end else if (!housekeeping) begin
      fail($sformatf("access to 0x%02h around a core reset was never acknowledged", address));
    end
  endtask

  // Shift with the functional clocks stopped while the ports offer an operation that would write x if the
  // memories were enabled, then leave scan mode through both resets as a tester does.
  task automatic scan_session(input logic [63:0] word, input int periods);
    logic [31:0] pattern;
    pattern = 32'h5CA9_1E55;

    // The design's assertions check functional traffic. In a netlist simulation the shifting flops feed the
    // levels around them inputs that no functional transfer makes, so the assertions are off until the
    // resets are released.
    $assertoff;

    // Stop both clocks low
    @(negedge clk);
    clk_running = 1'b0;
    @(negedge hk_clk);
    hk_running = 1'b0;
    #(period_ns);

    // Enter shift with the ports busy
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_word = word;
    scan_busy = 1'b1;
    #(period_ns);

    // Pulse the five phases 8 ns apart in each 40 ns period
    for (int period = 0; period < periods; period++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        scan_clk[phase] = 1'b1;
        #(4.0);
        scan_clk[phase] = 1'b0;
        #(2.0);
        if (phase == PHASES - 1) begin
          pattern = next_random(pattern);
          scan_in = pattern;
        end
        #(2.0);
      end
    end

    // Assert both resets between pulses, then drop scan_en and release the ports
    rst_n = 1'b0;
    hk_rst_n = 1'b0;
    discard_results = 1'b1;
    #(period_ns);
    scan_en = 1'b0;
    scan_busy = 1'b0;
    scan_in = '0;

    // Hold scan_en low for three clk cycles, then capture on clk and on hk_clk in turn
    #(3.0 * period_ns);
    repeat (CAPTURE_PULSES) begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
    repeat (CAPTURE_PULSES) begin
      hk_clk = 1'b1;
      #(HK_HALF_PERIOD_PS * 1ps);
      hk_clk = 1'b0;
      #(HK_HALF_PERIOD_PS * 1ps);
    end
    scan_mode = 1'b0;

    // Restart the clocks with both resets held, and release them as after power-up
    clk_running = 1'b1;
    hk_running = 1'b1;
    core_reset_cycle = cycle;
    hk_reset_time = $realtime;
    reset_off(1'b1, 1'b0);
    reset_off(1'b0, 1'b1);
    $asserton;
  endtask

  // Wait until every released word, beat and result has gone through
  function automatic bit pumps_done();
    return host_index >= host_limit && beat_index >= beat_limit && expect_index >= expect_limit
           && !host_valid && !nz_tvalid;
  endfunction

  task automatic wait_done(input int stall_limit);
    longint since;
    since = cycle;
    while (!pumps_done()) begin
      @(negedge clk);
      if (last_progress > since) begin
        since = last_progress;
      end
      if (cycle - since > stall_limit) begin
        fail($sformatf("stalled for %0d cycles: host %0d/%0d, beats %0d/%0d, results %0d/%0d", stall_limit,
                       host_index, host_limit, beat_index, beat_limit, expect_index, expect_limit));
        $finish;
      end
    end
  endtask

  // Load the case file
  initial begin
    string case_file;
    logic [7:0] kind;
    for (int i = 0; i < IMAGE_DEPTH; i++) begin
      image[i] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ops";
    end
    case_file = $sformatf("tests/cases/%s.hex", test_name);
    $readmemh(case_file, image);
    for (int i = 0; i < IMAGE_DEPTH; i++) begin
      kind = image[i][159:152];
      if (kind == RECORD_HEADER) begin
        cycle_limit = longint'(image[i][63:32]);
      end else if (kind == RECORD_HOST && host_total < HOST_DEPTH) begin
        host_words[host_total] = image[i][63:0];
        host_total++;
      end else if (kind == RECORD_BEAT && beat_total < BEAT_DEPTH) begin
        beat_words[beat_total] = image[i][127:0];
        beat_lasts[beat_total] = image[i][128];
        beat_repeats[beat_total] = int'(image[i][151:136]) + 1;
        beat_total++;
      end else if (kind == RECORD_EXPECT && expect_total < EXPECT_DEPTH) begin
        expect_words[expect_total] = image[i][74:0];
        expect_repeats[expect_total] = int'(image[i][151:136]) + 1;
        expect_total++;
      end else if (kind >= COMMAND_NOTE && command_total < COMMAND_DEPTH) begin
        commands[command_total] = image[i];
        command_total++;
      end
    end
  end

  // Run the commands
  initial begin
    logic [159:0] command;
    logic [7:0]   kind;
    string        message;
    logic [31:0]  read_data;
    longint       since;
    longint       rate;
    int           tries;
    bit           finished;
    finished = 1'b0;
    message = "";

    // Assert both resets with a real falling edge, so that asynchronous clears act from any start state
    #(1.0);
    rst_n = 1'b0;
    hk_rst_n = 1'b0;
    if (image[0][159:152] != RECORD_HEADER || image[0][31:0] != CASE_MAGIC) begin
      $display("BENCH FAIL: tests/cases/%s.hex is missing or has no header", test_name);
      $finish;
    end
    $display("iona_spmv_tb: test %s, clk period %0.3f ns, %0d host words, %0d beat records, %0d result records, %0d commands",
             test_name, period_ns, host_total, beat_total, expect_total, command_total);

    // Reset both domains from power-up
    repeat (8) @(negedge hk_clk);
    reset_off(1'b1, 1'b0);
    reset_off(1'b0, 1'b1);
    repeat (4) @(negedge hk_clk);

    for (int pc = 0; pc < command_total && !finished; pc++) begin
      command = commands[pc];
      kind = command[159:152];
      case (kind)
        COMMAND_NOTE: begin
          for (int i = 15; i >= 0; i--) begin
            if (command[8*i +: 8] != 8'h0) begin
              message = $sformatf("%s%c", message, command[8*i +: 8]);
            end
          end
          if (command[128]) begin
            $display("[%0d] %s", cycle, message);
            message = "";
          end
        end
        COMMAND_SEGMENT: begin
          @(negedge clk);
          if (command[128]) begin
            measure_armed = 1'b1;
            first_beat_cycle = -1;
            last_beat_cycle = -1;
            last_result_cycle = -1;
            measured_beats = 0;
            first_result_cycle = -1;
            measured_words = 0;
          end
          segment_hosts   = host_transfers;
          segment_beats   = beat_transfers;
          segment_results = result_transfers;
          host_limit   = host_limit + int'(command[31:0]);
          beat_limit   = beat_limit + int'(command[63:32]);
          expect_limit = expect_limit + int'(command[95:64]);
          if (host_limit > host_total || beat_limit > beat_total || expect_limit > expect_total) begin
            $display("BENCH FAIL: case file overrun at command %0d", pc);
            $finish;
          end
        end
        COMMAND_WAIT_DONE: begin
          wait_done(int'(command[31:0]));
        end
        COMMAND_REG_WRITE: begin
          reg_write(command[7:0], command[63:32], command[128], command[129]);
        end
        COMMAND_REG_READ: begin
          reg_read(command[7:0], command[63:32], command[95:64], command[128], command[129], read_data);
        end
        COMMAND_REG_POLL: begin
          tries = 0;
          do begin
            reg_read(command[7:0], command[63:32], 32'h0, 1'b0, 1'b0, read_data);
            tries++;
          end while ((read_data & command[95:64]) !== (command[63:32] & command[95:64]) && tries < int'(command[127:96]));
          if ((read_data & command[95:64]) !== (command[63:32] & command[95:64])) begin
            fail($sformatf("register 0x%02h still reads 0x%08h after %0d reads, waiting for 0x%08h under mask 0x%08h",
                           command[7:0], read_data, tries, command[63:32], command[95:64]));
          end
        end
        COMMAND_MODE: begin
          @(negedge clk);
          ready_percent    = int'(command[7:0]);
          host_gap_percent = int'(command[15:8]);
          beat_gap_percent = int'(command[23:16]);
        end
        COMMAND_WAIT_CLK: begin
          repeat (int'(command[31:0])) @(negedge clk);
        end
        COMMAND_WAIT_HK: begin
          repeat (int'(command[31:0])) @(negedge hk_clk);
        end
        COMMAND_RESET_ON: begin
          reset_on(command[128], command[129]);
        end
        COMMAND_RESET_OFF: begin
          if (command[128]) begin
            watch_first_host = host_index < host_limit;
            first_host_delay = -1;
          end
          reset_off(command[128], command[129]);
        end
        COMMAND_FIGURE: begin
          if (command[135:128] == FIGURE_RESULT_RATE) begin
            if (measured_words < 2) begin
              fail("no result words were measured for the result rate");
            end else begin
              rate = (measured_words * 1000) / (last_result_cycle - first_result_cycle + 1);
              $display("[%0d] %0d results in %0d cycles, %0d results per 1000 cycles, bound %0d", cycle, measured_words,
                       last_result_cycle - first_result_cycle + 1, rate, command[95:64]);
              if (rate < longint'(command[95:64])) begin
                fail($sformatf("%0d results per 1000 cycles, below the bound of %0d", rate, command[95:64]));
              end
            end
          end else if (command[135:128] == FIGURE_BEAT_RATE) begin
            if (measured_beats < 2) begin
              fail("no beats were measured for the beat rate");
            end else begin
              rate = (measured_beats * 1000) / (last_beat_cycle - first_beat_cycle + 1);
              $display("[%0d] %0d beats in %0d cycles, %0d beats per 1000 cycles, bound %0d", cycle, measured_beats,
                       last_beat_cycle - first_beat_cycle + 1, rate, command[95:64]);
              if (rate < longint'(command[95:64])) begin
                fail($sformatf("%0d beats per 1000 cycles, below the bound of %0d", rate, command[95:64]));
              end
            end
          end else if (first_beat_cycle < 0 || last_result_cycle < first_beat_cycle) begin
            fail("nothing was measured for the figure");
          end else if (command[135:128] == FIGURE_RANDOM_MAC) begin
            rate = (longint'(command[31:0]) * 1000) / (last_result_cycle - first_beat_cycle + 1);
            $display("FIGURE random_nz_per_kcycle %0d", rate);
            $display("random_mac: %0d nonzeros in %0d cycles", command[31:0], last_result_cycle - first_beat_cycle + 1);
            if (rate < longint'(command[95:64])) begin
              fail($sformatf("%0d nonzeros per 1000 cycles, below the bound of %0d", rate, command[95:64]));
            end
          end else begin
            rate = (measured_beats * 1000) / (last_beat_cycle - first_beat_cycle + 1);
            $display("FIGURE cycles %0d", last_result_cycle - first_beat_cycle + 1);
            $display("FIGURE stream_start_ns %0.1f", first_beat_time);
            $display("FIGURE stream_end_ns %0.1f", last_beat_time);
            $display("workload: %0d beats in %0d cycles, %0d beats per 1000 cycles", measured_beats,
                     last_beat_cycle - first_beat_cycle + 1, rate);
            if (rate < longint'(command[95:64])) begin
              fail($sformatf("%0d beats per 1000 cycles, below the bound of %0d", rate, command[95:64]));
            end
          end
          // Keep measuring when another figure of the same segment follows
          if (!command[136]) begin
            measure_armed = 1'b0;
          end
        end
        COMMAND_TIMING: begin
          @(negedge clk);
          timing_kind = int'(command[7:0]);
          timing_beat_cycle = -1;
          timing_result_cycle = -1;
          timing_samples = 0;
          timing_worst = 0;
          timing_best = 0;
        end
        COMMAND_BOUND: begin
          message = command[135:128] == 8'(TIMING_LATENCY) ? "gather latency" : "operation turnaround";
          $display("[%0d] %s: %0d samples, %0d to %0d cycles, bound %0d", cycle, message, timing_samples,
                   timing_best, timing_worst, command[31:0]);
          if (timing_kind != int'(command[135:128])) begin
            fail($sformatf("%s was not being measured", message));
          end else if (timing_samples < longint'(command[63:32])) begin
            fail($sformatf("%s: %0d samples, expected at least %0d", message, timing_samples, command[63:32]));
          end else if (timing_worst > longint'(command[31:0])) begin
            fail($sformatf("%s of %0d cycles, over the bound of %0d", message, timing_worst, command[31:0]));
          end
          message = "";
          timing_kind = TIMING_OFF;
        end
        COMMAND_TRIGGER: begin
          since = cycle;
          while (beat_transfers - segment_beats < longint'(command[31:0])
                 || result_transfers - segment_results < longint'(command[63:32])
                 || host_transfers - segment_hosts < longint'(command[95:64])) begin
            @(negedge clk);
            if (cycle - since > 100000) begin
              fail("trigger point never reached");
              $finish;
            end
          end
        end
        COMMAND_REG_RESET: begin
          reg_with_reset(command);
        end
        COMMAND_QUIET: begin
          repeat (int'(command[31:0])) begin
            @(posedge clk);
            if (nz_tready || res_tvalid) begin
              fail($sformatf("an operation started while CONTROL.HOLD was set (nz_tready %b res_tvalid %b)", nz_tready, res_tvalid));
              break;
            end
          end
        end
        COMMAND_FIRST_HOST: begin
          since = cycle;
          while (first_host_delay < 0 && cycle - since < 64) begin
            @(negedge clk);
          end
          if (first_host_delay < 0 || first_host_delay > longint'(command[31:0])) begin
            fail($sformatf("first host word after the core reset taken %0d clk edges after rst_n rose", first_host_delay));
          end else begin
            $display("[%0d] first host word taken on clk edge %0d after rst_n rose", cycle, first_host_delay);
          end
        end
        COMMAND_SCAN_BEAT: begin
          scan_beat = command[127:0];
        end
        COMMAND_SCAN: begin
          scan_session(command[63:0], int'(command[79:64]));
        end
        COMMAND_END: begin
          finished = 1'b1;
        end
        default: begin
          fail($sformatf("unknown command 0x%02h at %0d", kind, pc));
          finished = 1'b1;
        end
      endcase
    end

    if (!finished) begin
      fail("the case file has no end command");
    end
    repeat (20) @(negedge clk);
    $display("iona_spmv_tb: %0d host words, %0d beats, %0d result beats in %0d cycles; slowest core register access %0d hk_clk cycles",
             host_transfers, beat_transfers, result_transfers, cycle, worst_core_reg_cycles);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
