// Merge of same-index scatter terms
module iona_scatter_merge
  import iona_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // merge pattern decided at issue
  input  logic              issue,
  input  logic [2:0]        issue_op,
  input  logic [3:0]        issue_s_valid,
  input  logic [3:0][11:0]  issue_index,
  input  logic [3:0][1:0]   issue_s_rank,
  input  logic [5:0]        issue_member,

  // terms from the lane output registers
  input  logic [LANES-1:0]       term_valid,
  input  logic [LANES-1:0][16:0] term_value,

  // merged scatter requests
  output logic [3:0]        merge_valid,
  output logic [3:0][10:0]  merge_index,
  output logic [3:0][1:0]   merge_rank,
  output logic [3:0][18:0]  merge_value
);

  // A term leaves its lane on the fourth edge after the slot register launched
  // the slot, one edge after issue, and the input register takes one more.
  localparam int DELAY = 6;

  // Merge pattern bit of the slot pair (i, j), i < j
  function automatic int pair(input int i, input int j);
    return (i == 0) ? j - 1 : (i == 1) ? j + 1 : 5;
  endfunction

  logic [DELAY:1][3:0]       line_valid;
  logic [DELAY:1][3:0][10:0] line_index;
  logic [DELAY:1][3:0][1:0]  line_rank;
  logic [DELAY:1][5:0]       line_member;
  logic                      scatter_issue;

  assign scatter_issue = issue && issue_op == OP_SCATTER;

  // Delay the merge pattern to meet the terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid[1] <= scatter_issue ? issue_s_valid : 4'd0;
      for (int d = 2; d <= DELAY; d++) begin
        line_valid[d] <= line_valid[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scatter_issue) begin
      for (int i = 0; i < 4; i++) begin
        line_index[1][i] <= issue_index[i][10:0];
      end
      line_rank[1]   <= issue_s_rank;
      line_member[1] <= issue_member;
    end
    for (int d = 2; d <= DELAY; d++) begin
      if (line_valid[d-1] != 4'd0) begin
        line_index[d]  <= line_index[d-1];
        line_rank[d]   <= line_rank[d-1];
        line_member[d] <= line_member[d-1];
      end
    end
  end

  // Register the terms at the top's input
  logic [LANES-1:0][16:0] term;

  always_ff @(posedge clk) begin
    if (line_valid[DELAY-1] != 4'd0) begin
      term <= term_value;
    end
  end

  // Add each leader's own term and those of the later slots that share its index
  logic [3:0][3:0]  take;
  logic [3:0][18:0] wide;
  logic [3:0][18:0] sum;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wide[i] = {{2{term[i][16]}}, term[i]};
      for (int j = 0; j < 4; j++) begin
        if (j == i) begin
          take[i][j] = line_valid[DELAY][i];
        end else if (j > i) begin
          take[i][j] = line_member[DELAY][pair(i, j)];
        end else begin
          take[i][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sum[i] = ((take[i][0] ? wide[0] : 19'd0) + (take[i][1] ? wide[1] : 19'd0))
             + ((take[i][2] ? wide[2] : 19'd0) + (take[i][3] ? wide[3] : 19'd0));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 4'd0;
    end else begin
      merge_valid <= line_valid[DELAY];
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid[DELAY] != 4'd0) begin
      merge_index <= line_index[DELAY];
      merge_rank  <= line_rank[DELAY];
      merge_value <= sum;
    end
  end

  // Check that every expected term arrives, one edge before the input register
  logic [3:0] expected;

  always_comb begin
    expected = line_valid[DELAY-1];
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (line_valid[DELAY-1][i] && line_member[DELAY-1][pair(i, j)]) begin
          expected[j] = 1'b1;
        end
      end
    end
  end

  // Check enable
  // The checks wait for the first reset, because from power-up the synchronized reset takes two edges to assert.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_term_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !expected[lane] || term_valid[lane])
      else $error("scatter term of lane %0d missing at its fixed latency", lane);
  end

endmodule
