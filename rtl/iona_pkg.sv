// Iona-SPMV shared definitions
package iona_pkg;

  // opcodes of the operation word
  localparam logic [2:0] OP_LOAD_X  = 3'd0;
  localparam logic [2:0] OP_GATHER  = 3'd1;
  localparam logic [2:0] OP_MAC     = 3'd2;
  localparam logic [2:0] OP_SCATTER = 3'd3;
  localparam logic [2:0] OP_DRAIN_Z = 3'd4;

  // host word kinds, bits 63:62
  localparam logic [1:0] WORD_OP     = 2'b01;
  localparam logic [1:0] WORD_EXTENT = 2'b10;

  // sizes
  localparam int LANES        = 4;
  localparam int X_BANKS      = 8;
  localparam int TAGS         = 32;
  localparam int TAG_BITS     = 5;
  localparam int PART_CREDITS = 8;
  localparam int MAX_ROW_NZ   = 2044;

  // bank queue entries, the lane's REQ_QUEUE_DEPTH, 8 to 24 in steps of 4
  localparam int BANK_QUEUE_DEPTH = 12;

  // scan chains
  localparam int PHASES      = 5;
  localparam int LANE_CHAINS = 6;
  localparam int TOP_CHAINS  = 9;
  localparam int SCAN_CHAINS = TOP_CHAINS + LANES * LANE_CHAINS;

  // register map
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_SCRATCH    = 8'h04;
  localparam logic [7:0] REG_CONTROL    = 8'h08;
  localparam logic [7:0] REG_STATUS     = 8'h0C;
  localparam logic [7:0] REG_ERROR      = 8'h10;
  localparam logic [7:0] REG_DROPPED    = 8'h14;
  localparam logic [7:0] REG_OPS_DONE   = 8'h18;
  localparam logic [7:0] REG_CORE_STATE = 8'h1C;

  localparam logic [31:0] ID_VALUE       = 32'h53504D56;
  localparam logic [31:0] ERROR_RESPONSE = 32'hDEADC0DE;

  // error flag bits
  localparam int ERR_COUNT    = 0;
  localparam int ERR_EXTENT   = 1;
  localparam int ERR_RESERVED = 2;
  localparam int ERR_DECODE   = 3;

endpackage
