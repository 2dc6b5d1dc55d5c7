// Return broadcast registers
module iona_return_xbar
  import iona_pkg::*;
(
  input  logic [LANES-1:0]                 clk_lane,
  input  logic                             rst_n,

  // x bank read data of each lane
  input  logic [LANES-1:0][1:0]            xret_valid,
  input  logic [LANES-1:0][1:0][15:0]      xret_data,
  input  logic [LANES-1:0][1:0][1:0]       xret_lane,
  input  logic [LANES-1:0][1:0][4:0]       xret_tag,

  // broadcast to every lane
  output logic [X_BANKS-1:0]               ret_valid,
  output logic [X_BANKS-1:0][15:0]         ret_data,
  output logic [X_BANKS-1:0][1:0]          ret_lane,
  output logic [X_BANKS-1:0][4:0]          ret_tag
);

  // Register each bank's return above its owning lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar j = 0; j < 2; j++) begin : g_bank
      logic        present;
      logic [15:0] data;
      logic [1:0]  requester;
      logic [4:0]  tag;

      always_ff @(posedge clk_lane[lane] or negedge rst_n) begin
        if (!rst_n) begin
          present <= 1'b0;
        end else begin
          present <= xret_valid[lane][j];
        end
      end

      always_ff @(posedge clk_lane[lane]) begin
        if (xret_valid[lane][j]) begin
          data      <= xret_data[lane][j];
          requester <= xret_lane[lane][j];
          tag       <= xret_tag[lane][j];
        end
      end

      assign ret_valid[2*lane+j] = present;
      assign ret_data[2*lane+j]  = data;
      assign ret_lane[2*lane+j]  = requester;
      assign ret_tag[2*lane+j]   = tag;
    end
  end

endmodule
