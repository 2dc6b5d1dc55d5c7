// Lane partition scan testbench
`timescale 1ns/1ps
module iona_lane_scan_tb;

  // Chains at the ports; the scan shift script sets it from the RTL package
  parameter int CHAINS = 6;

  logic              clk;
  logic              scan_mode;
  logic              scan_en;
  logic [4:0]        scan_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic              recording;
  int                rule_violations;

  // Hold every functional input low and rst_n high, because in scan mode rst_n clears the flops directly
  iona_lane dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .lane_id      (2'd0),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_clk     (scan_clk),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .xreq_valid   (4'd0),
    .xreq_write   (1'b0),
    .xreq_tag     (5'd0),
    .xreq_bank    (12'd0),
    .xreq_addr    (36'd0),
    .xreq_rank    (8'd0),
    .xreq_wdata   (64'd0),
    .sreq_valid   (4'd0),
    .sreq_drain   (1'b0),
    .sreq_bank    (8'd0),
    .sreq_addr    (36'd0),
    .sreq_rank    (8'd0),
    .sreq_value   (76'd0),
    .ret_valid    (8'd0),
    .ret_data     (128'd0),
    .ret_lane     (16'd0),
    .ret_tag      (40'd0),
    .slot_valid   (1'b0),
    .slot_op      (3'd0),
    .slot_tag     (5'd0),
    .slot_value   (16'd0),
    .slot_weight  (16'd0),
    .slot_row_end (1'b0),
    .slot_drop    (1'b0),
    .part_credit  (1'b0),
    .xret_valid   (),
    .xret_data    (),
    .xret_lane    (),
    .xret_tag     (),
    .xq_pop       (),
    .sq_pop       (),
    .lane_retire  (),
    .part_valid   (),
    .part_data    (),
    .term_valid   (),
    .term_value   ()
  );

  iona_scan_sequence #(
    .LEVEL  ("iona_lane"),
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
    .LEVEL ("iona_lane")
  ) u_rule (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_clk   (scan_clk),
    .violations (rule_violations)
  );

  // Record the random-fill shift down to the cells' pins, because read_vcd annotates pins and not nets
  string activity;
  always @(posedge recording) begin
    if ($value$plusargs("activity=%s", activity)) begin
      $dumpfile(activity);
      $dumpvars(2, dut);
    end
  end

endmodule
