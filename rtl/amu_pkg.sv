package amu_pkg;

  // request operations
  localparam logic [3:0] OP_FETCH_ADD = 4'd0;
  localparam logic [3:0] OP_SWAP      = 4'd1;
  localparam logic [3:0] OP_CAS       = 4'd2;
  localparam logic [3:0] OP_SMIN      = 4'd3;
  localparam logic [3:0] OP_SMAX      = 4'd4;
  localparam logic [3:0] OP_UMIN      = 4'd5;
  localparam logic [3:0] OP_UMAX      = 4'd6;
  localparam logic [3:0] OP_VADD      = 4'd7;

  // element types
  localparam logic [2:0] TYPE_INT32 = 3'd0;
  localparam logic [2:0] TYPE_INT64 = 3'd1;
  localparam logic [2:0] TYPE_FP32  = 3'd2;
  localparam logic [2:0] TYPE_BF16  = 3'd3;

  // response status
  localparam logic [2:0] STATUS_OK       = 3'd0;
  localparam logic [2:0] STATUS_RETRY    = 3'd1;
  localparam logic [2:0] STATUS_ERROR    = 3'd2;
  localparam logic [2:0] STATUS_DISABLED = 3'd3;

  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;

  // sizes of the core
  localparam int LINE_ENTRIES  = 32;
  localparam int STORE_ENTRIES = 64;
  localparam int WINDOW_SLOTS  = 4;
  localparam int FILL_SLOTS    = 6;
  localparam int TAG_BITS      = 27;
  localparam int LANES         = 8;

  // request fields as kept in the request store and the issue window
  localparam int FIELD_MASK = 0;
  localparam int FIELD_OP   = 32;
  localparam int FIELD_TYPE = 36;
  localparam int FIELD_HOST = 39;
  localparam int FIELD_TAG  = 43;
  localparam int FIELD_LAST = 51;
  localparam int FIELD_BITS = 52;

endpackage
