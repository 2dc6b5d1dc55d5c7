// Housekeeping copy of the core reset state
module iona_hk_core_reset (
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_mode,
  output logic core_in_reset
);

  logic stage1;
  logic stage2;
  logic synchronized;
  logic delay1;
  logic delay2;

  // Set at once by the core reset, release after two edges
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // Bypass in scan mode
  assign synchronized = scan_mode ? ~core_rst_n : stage2;

  // Take two more edges before any logic reads the copy, so that an assertion
  // landing next to an edge has settled. These registers keep following the
  // copy through a housekeeping reset, so the copy is right when it ends.
  always_ff @(posedge clk) begin
    delay1 <= synchronized;
    delay2 <= delay1;
  end

  assign core_in_reset = delay2;

endmodule
