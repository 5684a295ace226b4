// Sizes and field widths shared by every level of the texture L1.
package tl1_pkg;

  // CACHE GEOMETRY
  localparam int NUM_BANKS = 8;
  localparam int BANK_W = 3;
  localparam int NUM_SETS = 16;
  localparam int SET_W = 4;
  localparam int NUM_WAYS = 4;
  localparam int WAY_W = 2;
  localparam int LINE_W = 34;                   // 64-byte line address
  localparam int TAG_W = LINE_W - BANK_W - SET_W;
  localparam int BANK_LINE_W = LINE_W - BANK_W; // {tag, set} as seen by a bank

  // REQUESTS AND TEXELS
  localparam int PIXELS = 4;
  localparam int PIXEL_W = 2;
  localparam int TEXELS = 4;                    // texels per pixel request
  localparam int OFFSET_W = 4;                  // texel index in the 4x4 tile
  localparam int TEXEL_W = 32;
  localparam int TEXEL_SET_W = TEXELS * TEXEL_W;
  localparam int QUAD_TEXEL_W = PIXELS * TEXEL_SET_W;
  localparam int WARP_W = 5;
  localparam int NUM_SLOTS = 32;
  localparam int SLOT_W = 5;
  localparam int RB_ADDR_W = SLOT_W + PIXEL_W;

  // QUEUES
  localparam int REPLAY_DEPTH = 24;             // sizing parameter, 12 to 24
  localparam int REQ_QUEUE_DEPTH = 8;
  localparam int MISS_CREDITS = 2;

  // AXI4 READ PORT
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_ID_W = BANK_W + SET_W + WAY_W;
  localparam int AXI_DATA_W = 256;
  localparam int BEAT_TEXELS = AXI_DATA_W / TEXEL_W;

  // AXI4-LITE PORT
  localparam int LITE_ADDR_W = 12;
  localparam int LITE_DATA_W = 32;

  // THROUGH BUS
  localparam int LDST_W = 288;

  // SCAN
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_CLK_SCAN_CHAINS = 4;
  localparam int TOP_LITE_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = NUM_BANKS * BANK_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_LITE_SCAN_CHAINS;

endpackage
