// Four-state reset check of the top level
`timescale 1ns/1ps
module iona_xprop_tb;

  // Chains at the ports; run_xprop.sh sets it from the RTL package
  parameter int CHAINS = 33;

  logic         clk = 1'b0;
  logic         hk_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hk_rst_n = 1'b0;
  logic         nz_tvalid = 1'b0;
  logic [127:0] nz_tdata = '0;
  logic         nz_tlast = 1'b0;
  logic         res_tready = 1'b1;
  logic         host_valid = 1'b0;
  logic [63:0]  host_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [4:0]   scan_clk = '0;
  logic [CHAINS-1:0] scan_in = '0;

  wire          nz_tready;
  wire          res_tvalid;
  wire [63:0]   res_tdata;
  wire [7:0]    res_tkeep;
  wire          res_tlast;
  wire          host_ready;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [CHAINS-1:0]   scan_out;

  integer       cycle;
  integer       failures = 0;
  integer       checked = 0;
  bit           skip_reset;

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

  always #4.235 clk = ~clk;
  always #20.0 hk_clk = ~hk_clk;

  // Check the control outputs on every core edge once the resets are over.
  // res_tkeep and res_tlast qualify a beat, so they count only with res_tvalid.
  task automatic check_controls(input string when_text);
    logic [3:0] controls;
    logic       beat_unknown;
    controls = {nz_tready, host_ready, res_tvalid, reg_ack};
    beat_unknown = res_tvalid === 1'b1 && ($isunknown(res_tkeep) || $isunknown(res_tlast));
    checked = checked + 1;
    if ($isunknown(controls) || $isunknown(scan_out) || beat_unknown) begin
      failures = failures + 1;
      if (failures <= 5) begin
        $display("XPROP unknown control output %s: nz_tready=%b host_ready=%b res_tvalid=%b reg_ack=%b res_tkeep=%b scan_out=%h",
                 when_text, nz_tready, host_ready, res_tvalid, reg_ack, res_tkeep, scan_out);
      end
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      $display("xprop: resets left high, so the check must fail");
      rst_n = 1'b1;
      hk_rst_n = 1'b1;
    end

    // Hold both resets for twice their minimum length
    $display("xprop: holding both resets");
    repeat (8) @(posedge clk);
    repeat (6) @(posedge hk_clk);
    rst_n = 1'b1;
    hk_rst_n = 1'b1;

    // Let the synchronizers release
    $display("xprop: resets released");
    repeat (10) @(posedge clk);

    // Check idle outputs
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("while idle");
    end

    // Read the ID register and check the handshake
    $display("xprop: reading ID");
    @(negedge hk_clk);
    reg_addr = 8'h00;
    reg_req = 1'b1;
    for (cycle = 0; cycle < 40 && reg_ack !== 1'b1; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("during a register read");
    end
    if (reg_ack !== 1'b1 || reg_rdata !== 32'h53504D56) begin
      failures = failures + 1;
      $display("XPROP register read gave ack=%b data=%h", reg_ack, reg_rdata);
    end
    @(negedge hk_clk);
    reg_req = 1'b0;
    for (cycle = 0; cycle < 100; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("after a register read");
    end

    $display("xprop: %0d checks, %0d with an unknown control output", checked, failures);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
