// ============================================================================
// kamenz_pkg.sv : Kamenz-RXP shared constants and encodings
// ============================================================================

package kamenz_pkg;

  // Lanes and beats
  localparam int LANES          = 16;
  localparam int LANE_W         = 64;
  localparam int BEAT_W         = 1024;
  localparam int BEAT_BYTES     = 128;
  localparam int FLIT_BYTES     = 256;
  localparam int LINKS          = 4;

  // Sequence numbers
  localparam int SEQ_W          = 10;

  // Slots
  localparam int SLOT_W         = 128;
  localparam int SLOTS_PER_FLIT = 15;
  localparam int RWD_DATA_SLOTS = 4;

  // Link width codes
  localparam logic [1:0] WIDTH_X4  = 2'd0;
  localparam logic [1:0] WIDTH_X8  = 2'd1;
  localparam logic [1:0] WIDTH_X16 = 2'd2;

  // Flit types, header bits [1:0]
  localparam logic [1:0] FLIT_IDLE    = 2'd0;
  localparam logic [1:0] FLIT_NOP     = 2'd1;
  localparam logic [1:0] FLIT_PAYLOAD = 2'd2;

  // Slot formats, first byte bits [1:0]
  localparam logic [1:0] FMT_EMPTY = 2'd0;
  localparam logic [1:0] FMT_REQ   = 2'd1;
  localparam logic [1:0] FMT_RWD   = 2'd2;
  localparam logic [1:0] FMT_RSP   = 2'd3;

  // Credit-buffer classes
  localparam logic [1:0] CLASS_REQ = 2'd0;
  localparam logic [1:0] CLASS_RWD = 2'd1;
  localparam logic [1:0] CLASS_RSP = 2'd2;

  // Engine output actions
  localparam logic [1:0] ACTION_DROP   = 2'd0;
  localparam logic [1:0] ACTION_BYPASS = 2'd1;
  localparam logic [1:0] ACTION_STORE  = 2'd2;

  // Status events, per link
  localparam int EVENT_CORRECTED     = 0;
  localparam int EVENT_UNCORRECTABLE = 1;
  localparam int EVENT_CRC_ERROR     = 2;
  localparam int EVENT_NAK           = 3;
  localparam int EVENT_REPLAY        = 4;
  localparam int EVENTS              = 5;

  // Replay window
  localparam int WINDOW_ROWS    = 64;
  localparam int WINDOW_MACROS  = 16;
  localparam int RELEASE_HOLD   = 12;

  // Credit buffers
  localparam int CREDIT_DEPTH   = 128;
  localparam int CREDIT_BANKS   = 8;
  localparam int GRAY_W         = 8;

  // FEC and CRC
  localparam logic [7:0]  GF_POLY  = 8'h1D;
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;

  // Scan chains per level
  localparam int ENGINE_SCAN_CHAINS  = 16;
  localparam int RXBUF_SCAN_CHAINS   = 16;
  localparam int TOP_OWN_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS     = 4 * ENGINE_SCAN_CHAINS + RXBUF_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

endpackage
