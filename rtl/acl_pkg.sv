// Shared constants

`ifndef ACL_NUM_BANKS
`define ACL_NUM_BANKS 16
`endif

package acl_pkg;

  // sizing
  localparam int NUM_BANKS = `ACL_NUM_BANKS;
  localparam int NUM_FIELDS = 6;
  localparam int NUM_REFS = 12;

  // link words
  localparam int DESC_WIDTH = 128;
  localparam int RESULT_WIDTH = 32;
  localparam int DMA_WIDTH = 576;

  // descriptor kinds
  localparam logic [3:0] KIND_PACKET = 4'd0;
  localparam logic [3:0] KIND_COMMAND = 4'd1;

  // command opcodes
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_FIELD_WRITE = 4'd1;
  localparam logic [3:0] OP_FIELD_READ = 4'd2;
  localparam logic [3:0] OP_ATTR_WRITE = 4'd3;
  localparam logic [3:0] OP_ATTR_READ = 4'd4;
  localparam logic [3:0] OP_ACC_READ = 4'd5;
  localparam logic [3:0] OP_REG_WRITE = 4'd6;
  localparam logic [3:0] OP_REG_READ = 4'd7;
  localparam logic [3:0] OP_TOP_WRITE = 4'd8;
  localparam logic [3:0] OP_TOP_READ = 4'd9;

  // result types
  localparam logic [1:0] RESULT_PACKET = 2'd0;
  localparam logic [1:0] RESULT_DONE = 2'd1;
  localparam logic [1:0] RESULT_ERROR = 2'd2;

  // partition registers
  localparam logic [3:0] REG_EPOCH = 4'd0;
  localparam logic [3:0] REG_SCRUB_INTERVAL = 4'd1;
  localparam logic [31:0] SCRUB_INTERVAL_RESET = 32'h0080_0000;

  // top registers
  localparam logic [3:0] TOP_ID = 4'd0;
  localparam logic [3:0] TOP_SCRATCH = 4'd1;
  localparam logic [3:0] TOP_DESC_COUNT = 4'd2;
  localparam logic [31:0] ID_VALUE = 32'h0ac1_0001;

  // bank operations, as the crossbar hands them to a bank
  localparam logic [1:0] BANK_UPDATE = 2'd0;
  localparam logic [1:0] BANK_ATTR_WRITE = 2'd1;
  localparam logic [1:0] BANK_ATTR_READ = 2'd2;
  localparam logic [1:0] BANK_ACC_READ = 2'd3;

  // result of one accepted word, as it travels to the egress
  typedef struct packed {
    logic        packet;
    logic [3:0]  tag;
    logic [1:0]  result_type;
    logic        bank_result;
    logic [15:0] result_data;
  } result_header_t;

  // one accepted word between the ingress and the crossbar
  typedef struct packed {
    result_header_t result;
    logic           bank_command;
    logic [1:0]     operation;
    logic [11:0]    conjunction;
    logic [1:0]     part;
    logic [31:0]    epoch;
  } slot_header_t;

endpackage
