// Top level scan testbench
`timescale 1ns/1ps
module iona_spmv_scan_tb;

  // Chains at the ports; the scan shift script sets it from the RTL package
  parameter int CHAINS = 33;

  logic              clk;
  logic              scan_mode;
  logic              scan_en;
  logic [4:0]        scan_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic              recording;
  int                rule_violations;

  // Hold every functional input low, hk_clk low, and both resets high, because in scan mode they clear
  // the flops directly
  iona_spmv dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .hk_clk     (1'b0),
    .hk_rst_n   (1'b1),
    .nz_tvalid  (1'b0),
    .nz_tready  (),
    .nz_tdata   (128'd0),
    .nz_tlast   (1'b0),
    .res_tvalid (),
    .res_tready (1'b0),
    .res_tdata  (),
    .res_tkeep  (),
    .res_tlast  (),
    .host_valid (1'b0),
    .host_ready (),
    .host_data  (64'd0),
    .reg_req    (1'b0),
    .reg_ack    (),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_clk   (scan_clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  iona_scan_sequence #(
    .LEVEL  ("iona_spmv"),
    .CHAINS (CHAINS)
  ) u_sequence (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_clk        (scan_clk),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rule_violations (rule_violations),
    .recording       (recording)
  );

  iona_scan_rule #(
    .LEVEL ("iona_spmv")
  ) u_rule (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_clk   (scan_clk),
    .violations (rule_violations)
  );

  // Record the random-fill shift down to the cells' pins, because read_vcd annotates pins and not nets.
  // The second level also holds the lane instances' own nets, which the top's power analysis ignores.
  string activity;
  always @(posedge recording) begin
    if ($value$plusargs("activity=%s", activity)) begin
      $dumpfile(activity);
      $dumpvars(2, dut);
    end
  end

endmodule
