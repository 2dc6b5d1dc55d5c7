// Register port and register file
module iona_reg_if
  import iona_pkg::*;
(
  // housekeeping domain
  input  logic        hk_clk,
  input  logic        hk_rst_n,
  input  logic        core_in_reset,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // core domain
  input  logic        clk,
  input  logic        rst_n,
  output logic        hold,
  input  logic        busy,
  input  logic [3:0]  op_level,
  input  logic [8:0]  extent_level,
  input  logic [3:0]  error_set,
  input  logic [2:0]  dropped_add,
  input  logic        op_done
);

  typedef enum logic [1:0] {
    HK_IDLE,
    HK_WAIT,
    HK_CHECK,
    HK_ACK
  } hk_state_t;

  hk_state_t   hk_state;
  logic        request;
  logic        check_second;
  logic [31:0] scratch;
  logic [7:0]  error_responses;
  logic        ack;
  logic [31:0] read_data;

  // crossings, named by direction
  logic        hk_to_core_req;
  logic        hk_to_core_we;
  logic [2:0]  hk_to_core_addr;
  logic [3:0]  hk_to_core_wdata;
  logic        core_to_hk_ack;
  logic [31:0] core_to_hk_rdata;
  logic        core_ack_synced;

  logic        is_id;
  logic        is_scratch;
  logic        is_core_state;
  logic        is_core;
  logic [31:0] local_read;
  logic [31:0] core_state;

  // Decode the address
  assign is_id         = reg_addr == REG_ID;
  assign is_scratch    = reg_addr == REG_SCRATCH;
  assign is_core_state = reg_addr == REG_CORE_STATE;
  assign is_core       = reg_addr == REG_CONTROL
                       || reg_addr == REG_STATUS
                       || reg_addr == REG_ERROR
                       || reg_addr == REG_DROPPED
                       || reg_addr == REG_OPS_DONE;

  assign core_state = {16'd0, error_responses, 7'd0, core_in_reset};

  // Read the housekeeping registers
  always_comb begin
    local_read = 32'd0;
    if (!reg_we) begin
      if (is_id) begin
        local_read = ID_VALUE;
      end
      if (is_scratch) begin
        local_read = scratch;
      end
      if (is_core_state) begin
        local_read = core_state;
      end
    end
  end

  // Bring the core acknowledge over
  iona_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (hk_clk),
    .rst_n (hk_rst_n),
    .d     (core_to_hk_ack),
    .q     (core_ack_synced)
  );

  // Run the housekeeping handshake
  always_ff @(posedge hk_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      hk_state        <= HK_IDLE;
      check_second    <= 1'b0;
      scratch         <= 32'd0;
      error_responses <= 8'd0;
      ack             <= 1'b0;
      read_data       <= 32'd0;
      hk_to_core_req  <= 1'b0;
    end else begin
      case (hk_state)
        HK_IDLE: begin
          if (request && !is_core) begin
            read_data <= local_read;
            if (reg_we && is_scratch) begin
              scratch <= reg_wdata;
            end
            ack      <= 1'b1;
            hk_state <= HK_ACK;
          end else if (request && core_in_reset) begin
            read_data       <= ERROR_RESPONSE;
            error_responses <= error_responses + 8'd1;
            ack             <= 1'b1;
            hk_state        <= HK_ACK;
          end else if (request && !core_ack_synced) begin
            hk_to_core_req <= 1'b1;
            hk_state       <= HK_WAIT;
          end
        end
        HK_WAIT: begin
          if (core_in_reset) begin
            hk_to_core_req  <= 1'b0;
            read_data       <= ERROR_RESPONSE;
            error_responses <= error_responses + 8'd1;
            ack             <= 1'b1;
            hk_state        <= HK_ACK;
          end else if (core_ack_synced) begin
            hk_to_core_req <= 1'b0;
            read_data      <= core_to_hk_rdata;
            check_second   <= 1'b0;
            hk_state       <= HK_CHECK;
          end
        end
        HK_CHECK: begin
          // Hold the response until the delayed reset copy covers its capture
          if (core_in_reset) begin
            read_data       <= ERROR_RESPONSE;
            error_responses <= error_responses + 8'd1;
            ack             <= 1'b1;
            hk_state        <= HK_ACK;
          end else if (check_second) begin
            ack      <= 1'b1;
            hk_state <= HK_ACK;
          end else begin
            check_second <= 1'b1;
          end
        end
        HK_ACK: begin
          if (!request) begin
            ack      <= 1'b0;
            hk_state <= HK_IDLE;
          end
        end
        default: begin
          hk_state <= HK_IDLE;
        end
      endcase
    end
  end

  // Sample the request outside the reset, so that an access raised as the
  // reset ends is seen on the first edge after it
  always_ff @(posedge hk_clk) begin
    request <= reg_req;
  end

  // Hold the core access fields, which need no reset
  always_ff @(posedge hk_clk) begin
    if (hk_state == HK_IDLE && request && is_core && !core_in_reset && !core_ack_synced) begin
      hk_to_core_we    <= reg_we;
      hk_to_core_addr  <= reg_addr[4:2];
      hk_to_core_wdata <= reg_wdata[3:0];
    end
  end

  assign reg_ack   = ack;
  assign reg_rdata = read_data;

  // Core side
  localparam int QUIET_CYCLES = 8;

  logic        request_synced;
  logic        request_seen;
  logic        access;
  logic [3:0]  quiet;
  logic [3:0]  error_flags;
  logic [31:0] dropped;
  logic [31:0] ops_done;
  logic [31:0] core_read;
  logic [3:0]  error_clear;
  logic [4:0]  dropped_low;
  logic        dropped_carry;
  logic        middle_full;
  logic        upper_full;

  // A request still high when the core leaves reset is not new, so it is never served.
  iona_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hk_to_core_req),
    .q     (request_synced)
  );

  // Ignore a request that rises in the first cycles after a core reset. The
  // housekeeping side can launch one before its delayed copy shows a short
  // reset that began during the access, and that access must end with the
  // error response. A request launched after the copy cleared arrives later
  // than this window.
  assign access = request_synced && !request_seen && quiet == 4'd0;

  // Read the core registers
  always_comb begin
    case (hk_to_core_addr)
      REG_CONTROL[4:2]:  core_read = {31'd0, hold};
      REG_STATUS[4:2]:   core_read = {15'd0, extent_level, op_level, 3'd0, busy};
      REG_ERROR[4:2]:    core_read = {28'd0, error_flags};
      REG_DROPPED[4:2]:  core_read = dropped;
      REG_OPS_DONE[4:2]: core_read = ops_done;
      default:           core_read = 32'd0;
    endcase
  end

  assign error_clear = (access && hk_to_core_we && hk_to_core_addr == REG_ERROR[4:2])
                     ? hk_to_core_wdata : 4'd0;

  // Add to the low four bits only and carry into the upper parts by
  // increments, so that no path runs through one 32-bit adder.
  assign dropped_low   = {1'b0, dropped[3:0]} + {2'd0, dropped_add};
  assign dropped_carry = dropped_low[4];
  assign middle_full   = dropped[17:4] == 14'h3FFF;
  assign upper_full    = dropped[31:18] == 14'h3FFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen   <= 1'b1;
      quiet          <= 4'(QUIET_CYCLES);
      core_to_hk_ack <= 1'b0;
      hold           <= 1'b0;
      error_flags    <= 4'd0;
      dropped        <= 32'd0;
      ops_done       <= 32'd0;
    end else begin
      request_seen <= request_synced;
      if (quiet != 4'd0) begin
        quiet <= quiet - 4'd1;
      end
      if (access) begin
        core_to_hk_ack <= 1'b1;
      end else if (!request_synced) begin
        core_to_hk_ack <= 1'b0;
      end

      // Apply writes
      if (access && hk_to_core_we && hk_to_core_addr == REG_CONTROL[4:2]) begin
        hold <= hk_to_core_wdata[0];
      end

      // Keep flags sticky, a new event wins over a clear
      error_flags <= (error_flags & ~error_clear) | error_set;

      // Saturate the dropped count
      if (dropped_carry && middle_full && upper_full) begin
        dropped <= 32'hFFFF_FFFF;
      end else begin
        dropped[3:0] <= dropped_low[3:0];
        if (dropped_carry) begin
          dropped[17:4] <= dropped[17:4] + 14'd1;
        end
        if (dropped_carry && middle_full) begin
          dropped[31:18] <= dropped[31:18] + 14'd1;
        end
      end

      // Count the operations in two halves
      if (op_done) begin
        ops_done[15:0] <= ops_done[15:0] + 16'd1;
      end
      if (op_done && ops_done[15:0] == 16'hFFFF) begin
        ops_done[31:16] <= ops_done[31:16] + 16'd1;
      end
    end
  end

  // Capture the read data, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (access) begin
      core_to_hk_rdata <= hk_to_core_we ? 32'd0 : core_read;
    end
  end

endmodule
