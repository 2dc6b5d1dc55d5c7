// Lane multiplier and accumulator
module iona_mac (
  input  logic        clk,
  input  logic        rst_n,

  // slot entering the multiplier
  input  logic        operand_valid,
  input  logic        operand_term,
  input  logic        operand_accumulate,
  input  logic        operand_push,
  input  logic [15:0] operand_value,
  input  logic [15:0] operand_factor,

  // a slot leaves the accumulator stage on the next edge
  output logic        retire_next,

  // partial FIFO
  output logic        push_valid,
  output logic [39:0] push_data,

  // scatter term output register
  output logic        term_valid,
  output logic [16:0] term_value
);

  logic               product_valid;
  logic               product_term;
  logic               product_accumulate;
  logic               product_push;
  logic signed [7:0]  value_high;
  logic signed [8:0]  value_low;
  logic signed [7:0]  factor_high;
  logic signed [8:0]  factor_low;
  logic signed [15:0] high_high;
  logic signed [15:0] high_low;
  logic signed [15:0] low_high;
  logic        [15:0] low_low;

  logic               sum_valid;
  logic               sum_term;
  logic               sum_accumulate;
  logic               sum_push;
  logic signed [31:0] product;

  logic signed [31:0] partial_sum;
  logic        [16:0] rounded;
  logic signed [39:0] accumulator;
  logic signed [39:0] addend;
  logic signed [39:0] total;

  // Multiply in byte pieces
  assign value_high  = operand_value[15:8];
  assign value_low   = {1'b0, operand_value[7:0]};
  assign factor_high = operand_factor[15:8];
  assign factor_low  = {1'b0, operand_factor[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_term       <= operand_term;
      product_accumulate <= operand_accumulate;
      product_push       <= operand_push;
      high_high <= value_high * factor_high;
      high_low  <= value_high * factor_low;
      low_high  <= value_low * factor_high;
      low_low   <= operand_value[7:0] * operand_factor[7:0];
    end
  end

  // Add the pieces, the outer two side by side
  assign partial_sum = $signed({high_high, low_low})
                     + (32'(high_low) <<< 8)
                     + (32'(low_high) <<< 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_term       <= product_term;
      sum_accumulate <= product_accumulate;
      sum_push       <= product_push;
      product        <= partial_sum;
    end
  end

  assign retire_next = sum_valid;

  // Accumulate, or pass a gathered value
  assign addend = sum_accumulate ? accumulator : 40'sd0;
  assign total  = addend + 40'(product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 40'sd0;
    end else if (sum_valid) begin
      if (sum_accumulate && !sum_push) begin
        accumulator <= total;
      end else begin
        accumulator <= 40'sd0;
      end
    end
  end

  assign push_valid = sum_valid & sum_push;
  assign push_data  = total;

  // Round the scatter term to 17 bits, adding half an LSB
  assign rounded = product[31:15] + 17'(product[14]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= sum_valid & sum_term;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_term) begin
      term_value <= rounded;
    end
  end

endmodule
