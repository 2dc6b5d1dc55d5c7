// x bank controller
module iona_x_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // head of the bank queue, taken every cycle
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [8:0]  request_address,
  input  logic [15:0] request_data,
  input  logic [1:0]  request_lane,
  input  logic [4:0]  request_tag,

  // read data to the return broadcast
  output logic        return_valid,
  output logic [15:0] return_data,
  output logic [1:0]  return_lane,
  output logic [4:0]  return_tag
);

  logic        read_request;
  logic        read_pending;
  logic [1:0]  pending_lane;
  logic [4:0]  pending_tag;
  logic [15:0] memory_data;

  assign read_request = request_valid & ~request_write;

  // One read or write per cycle
  iona_sram_x u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (request_valid),
    .write      (request_write),
    .address    (request_address),
    .write_data (request_data),
    .read_data  (memory_data)
  );

  // Follow the read through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      pending_lane <= request_lane;
      pending_tag  <= request_tag;
    end
  end

  // Data register beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      return_data <= memory_data;
      return_lane <= pending_lane;
      return_tag  <= pending_tag;
    end
  end

endmodule
