// Core reset synchronizer
module iona_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Sample assertion as well as release, so that every effect of the reset
  // is launched from a clock edge and timed into the SRAM pins.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Bypass in scan mode
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
