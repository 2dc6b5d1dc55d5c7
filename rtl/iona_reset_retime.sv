// Reset retiming register of one level
module iona_reset_retime (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic retimed;

  always_ff @(posedge clk) begin
    retimed <= rst_in_n;
  end

  // Bypass in scan mode
  assign rst_out_n = scan_mode ? rst_in_n : retimed;

endmodule
