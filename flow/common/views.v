// Synthesis views of the kit-cell wrappers

// One kit cell per phase clock, so that each clock tree has a single root
module iona_clock_combine (
  input  clk_in,
  input  scan_clk,
  input  scan_mode,
  output clk_out
);

  (* keep *)
  sg13g2_a21o_2 u_cell (
    .A1 (scan_clk),
    .A2 (scan_mode),
    .B1 (clk_in),
    .X  (clk_out)
  );

endmodule
