// Scatter bank read-add-write
module iona_scatter_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // head of the scatter queue (edge 0)
  input  logic        head_valid,
  input  logic        head_drain,
  input  logic [8:0]  head_address,
  input  logic [18:0] head_term,
  output logic        head_ready,

  // partial FIFO space and drained values
  input  logic        room_drain,
  output logic        reserve_drain,
  output logic        drain_valid,
  output logic [39:0] drain_data
);

  typedef struct packed {
    logic        drain;
    logic [8:0]  address;
    logic [18:0] term;
  } request_t;

  typedef struct packed {
    logic [8:0]  address;
    logic [31:0] sum;
  } pair_t;

  // forwarding source of the add stage
  typedef struct packed {
    logic add;
    logic write;
    logic history_one;
    logic history_two;
    logic memory;
  } source_t;

  logic        take;
  request_t    head;
  logic        read_valid;
  request_t    read_request;
  source_t     read_source;
  logic        data_valid;
  request_t    data_request;
  source_t     data_source;
  logic [31:0] data_register;
  logic        add_valid;
  pair_t       add_pair;
  logic        write_valid;
  pair_t       write_pair;
  logic        history_one_valid;
  pair_t       history_one_pair;
  logic [31:0] history_two_sum;
  logic [31:0] memory_data;
  logic [31:0] operand;
  logic [32:0] wide_sum;
  logic [31:0] sum;

  assign head.drain   = head_drain;
  assign head.address = head_address;
  assign head.term    = head_term;

  // Take a term every cycle, and a drain only with room in the partial FIFO
  assign head_ready    = !head_drain || room_drain;
  assign take          = head_valid && head_ready;
  assign reserve_drain = take && head_drain;

  // Port A reads at edge 1, port B writes at edge 5
  iona_sram_z u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (take),
    .read_address  (head_address),
    .read_data     (memory_data),
    .write_enable  (write_valid),
    .write_address (write_pair.address),
    .write_data    (write_pair.sum)
  );

  // Read stage (edge 1): find the newest sum of the same address that will
  // still be in flight at the add, one stage early to keep the add short.
  // Stage d ahead of this term lands in: add (1), write (2), history (3, 4).
  always_comb begin
    read_source = '0;
    if (data_valid && data_request.address == read_request.address) begin
      read_source.add = 1'b1;
    end else if (add_valid && add_pair.address == read_request.address) begin
      read_source.write = 1'b1;
    end else if (write_valid && write_pair.address == read_request.address) begin
      read_source.history_one = 1'b1;
    end else if (history_one_valid && history_one_pair.address == read_request.address) begin
      read_source.history_two = 1'b1;
    end else begin
      read_source.memory = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_request <= head;
    end
  end

  // Data register beside the macro (edge 2)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_register <= memory_data;
      data_request  <= read_request;
      data_source   <= read_source;
    end
  end

  // Add with the forwarded operand, saturating to 32 bits (edge 3)
  always_comb begin
    operand = ({32{data_source.add}} & add_pair.sum)
            | ({32{data_source.write}} & write_pair.sum)
            | ({32{data_source.history_one}} & history_one_pair.sum)
            | ({32{data_source.history_two}} & history_two_sum)
            | ({32{data_source.memory}} & data_register);
  end

  assign wide_sum = {operand[31], operand} + {{14{data_request.term[18]}}, data_request.term};

  always_comb begin
    if (data_request.drain) begin
      sum = 32'd0;
    end else if (wide_sum[32] != wide_sum[31]) begin
      sum = wide_sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      sum = wide_sum[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      add_pair.address <= data_request.address;
      add_pair.sum     <= sum;
    end
  end

  // A drain sends its operand to the partial FIFO at the add edge
  assign drain_valid = data_valid && data_request.drain;
  assign drain_data  = {{8{operand[31]}}, operand};

  // Write register driving port B (edge 4), then two history registers. The
  // second history register needs no address, because its match is taken
  // from the first one a cycle earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid       <= 1'b0;
      history_one_valid <= 1'b0;
    end else begin
      write_valid       <= add_valid;
      history_one_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      write_pair <= add_pair;
    end
    if (write_valid) begin
      history_one_pair <= write_pair;
    end
    if (history_one_valid) begin
      history_two_sum <= history_one_pair.sum;
    end
  end

  // Check enable
  // The checks wait for a reset held four edges, because from power-up the synchronizers pass their start state first.
  logic [2:0] reset_edges = 3'd0;
  always_ff @(posedge clk) reset_edges <= (reset_edges == 3'd4) ? 3'd4 : (!rst_n ? reset_edges + 3'd1 : 3'd0);

  // Checks
  a_term_every_cycle: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
    !(head_valid && !head_drain && !take))
    else $error("scatter bank: term refused");

  a_five_edges: assert property (@(posedge clk) disable iff (!rst_n || reset_edges != 3'd4)
    !$past(take, 4) || (write_valid && write_pair.address == $past(head_address, 4)))
    else $error("scatter bank: read-add-write longer than five edges");

endmodule
