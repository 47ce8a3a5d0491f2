package brx_pkg;

  // lane characters after decoding
  localparam logic [2:0] KIND_DATA    = 3'd0;
  localparam logic [2:0] KIND_K28_5   = 3'd1;
  localparam logic [2:0] KIND_K28_0   = 3'd2;
  localparam logic [2:0] KIND_K28_3   = 3'd3;
  localparam logic [2:0] KIND_K28_4   = 3'd4;
  localparam logic [2:0] KIND_K28_7   = 3'd5;
  localparam logic [2:0] KIND_CONTROL = 3'd6;
  localparam logic [2:0] KIND_ERROR   = 3'd7;

  // link and channelizer sizes
  localparam int MULTIFRAME_CHARS = 32;
  localparam int FRAME_CHARS      = 512;
  localparam int CHANNELS         = 64;
  localparam int SNAPSHOT_WORDS   = 512;
  localparam int HYPOTHESES       = 32;
  localparam int CONTEXTS         = 4;
  localparam int PAYLOAD_MAX_BITS = 56;

  // record types
  localparam logic [3:0] RECORD_BURST    = 4'h1;
  localparam logic [3:0] RECORD_REGISTER = 4'h2;
  localparam logic [3:0] RECORD_DUMP     = 4'h3;
  localparam logic [3:0] RECORD_LANE     = 4'h4;
  localparam logic [3:0] RECORD_COMMAND  = 4'h5;

endpackage
