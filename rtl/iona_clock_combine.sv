// Phase clock of one register group
module iona_clock_combine (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // The tester holds the unused clock low, so the OR never merges two edges.
  assign clk_out = clk_in | (scan_clk & scan_mode);

endmodule
