// Reorder buffer
module iona_reorder
  import iona_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // this lane's returns from the return pin register
  input  logic [X_BANKS-1:0]    write_valid,
  input  logic [5*X_BANKS-1:0]  write_tag,
  input  logic [16*X_BANKS-1:0] write_data,

  // read by the issue head
  input  logic [4:0]            read_tag,
  output logic                  read_valid,
  output logic [15:0]           read_data,
  input  logic                  read_take
);

  logic [TAGS-1:0]    valid;
  logic [15:0]        data [TAGS];
  logic [X_BANKS-1:0] entry_hit [TAGS];
  logic [15:0]        entry_data [TAGS];

  // Route each return to its tag
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      entry_data[t] = 16'd0;
      for (int b = 0; b < X_BANKS; b++) begin
        entry_hit[t][b] = write_valid[b] && write_tag[5*b +: 5] == 5'(t);
        entry_data[t]   = entry_data[t] | ({16{entry_hit[t][b]}} & write_data[16*b +: 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (entry_hit[t] != '0) begin
        data[t] <= entry_data[t];
      end
    end
  end

  // Mark an entry filled until the head takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (entry_hit[t] != '0) begin
          valid[t] <= 1'b1;
        end else if (read_take && read_tag == 5'(t)) begin
          valid[t] <= 1'b0;
        end
      end
    end
  end

  assign read_valid = valid[read_tag];
  assign read_data  = data[read_tag];

  // Check enable
  // The checks wait for a reset held four edges, because from power-up the synchronizers pass their start state first.
  logic [2:0] reset_edges = 3'd0;
  always_ff @(posedge clk) reset_edges <= (reset_edges == 3'd4) ? 3'd4 : (!rst_n ? reset_edges + 3'd1 : 3'd0);

  // Checks
  for (genvar b = 0; b < X_BANKS; b++) begin : g_check
    // gather edges 6 to 7: the pin register's return is in the buffer one edge later
    a_write_edge: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
      !$past(write_valid[b])
      || (valid[$past(write_tag[5*b +: 5])] && data[$past(write_tag[5*b +: 5])] == $past(write_data[16*b +: 16])))
      else $error("reorder: return of bank %0d not written on the next edge", b);

    a_entry_free: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
      !(write_valid[b] && valid[write_tag[5*b +: 5]]))
      else $error("reorder: return of bank %0d to tag %0d, which is still full", b, write_tag[5*b +: 5]);

    for (genvar k = b + 1; k < X_BANKS; k++) begin : g_pair
      a_one_per_tag: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
        !(write_valid[b] && write_valid[k] && write_tag[5*b +: 5] == write_tag[5*k +: 5]))
        else $error("reorder: banks %0d and %0d return to one tag", b, k);
    end
  end

  a_take_filled: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
    !read_take || read_valid)
    else $error("reorder: head took tag %0d before its return", read_tag);

endmodule
