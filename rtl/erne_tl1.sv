// Texture L1 cache of one shader core: crossbar, scoreboard and eight bank partitions.
module erne_tl1
  import tl1_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          lite_clk,
  input  logic                          lite_rst_n,

  // QUAD REQUESTS
  input  logic                          quad_in_valid,
  output logic                          quad_in_ready,
  input  logic [WARP_W-1:0]             quad_in_warp,
  input  logic [PIXELS*LINE_W-1:0]      quad_in_line,
  input  logic [PIXELS*TEXELS*OFFSET_W-1:0] quad_in_offset,

  // QUAD RESULTS
  output logic                          quad_out_valid,
  input  logic                          quad_out_ready,
  output logic [WARP_W-1:0]             quad_out_warp,
  output logic [QUAD_TEXEL_W-1:0]       quad_out_texel,
  output logic [PIXELS-1:0]             quad_out_error,

  // AXI4 READ PORT
  output logic                          m_axi_arvalid,
  input  logic                          m_axi_arready,
  output logic [AXI_ADDR_W-1:0]         m_axi_araddr,
  output logic [AXI_ID_W-1:0]           m_axi_arid,
  output logic [7:0]                    m_axi_arlen,
  output logic [2:0]                    m_axi_arsize,
  output logic [1:0]                    m_axi_arburst,
  output logic [3:0]                    m_axi_arcache,
  output logic [2:0]                    m_axi_arprot,
  input  logic                          m_axi_rvalid,
  output logic                          m_axi_rready,
  input  logic [AXI_DATA_W-1:0]         m_axi_rdata,
  input  logic [AXI_ID_W-1:0]           m_axi_rid,
  input  logic [1:0]                    m_axi_rresp,
  input  logic                          m_axi_rlast,

  // AXI4-LITE REGISTERS
  input  logic                          s_axil_awvalid,
  output logic                          s_axil_awready,
  input  logic [LITE_ADDR_W-1:0]        s_axil_awaddr,
  input  logic [2:0]                    s_axil_awprot,
  input  logic                          s_axil_wvalid,
  output logic                          s_axil_wready,
  input  logic [LITE_DATA_W-1:0]        s_axil_wdata,
  input  logic [LITE_DATA_W/8-1:0]      s_axil_wstrb,
  output logic                          s_axil_bvalid,
  input  logic                          s_axil_bready,
  output logic [1:0]                    s_axil_bresp,
  input  logic                          s_axil_arvalid,
  output logic                          s_axil_arready,
  input  logic [LITE_ADDR_W-1:0]        s_axil_araddr,
  input  logic [2:0]                    s_axil_arprot,
  output logic                          s_axil_rvalid,
  input  logic                          s_axil_rready,
  output logic [LITE_DATA_W-1:0]        s_axil_rdata,
  output logic [1:0]                    s_axil_rresp,

  // LOAD-STORE RETURN BUS
  input  logic [LDST_W-1:0]             ldst_in,
  output logic [LDST_W-1:0]             ldst_out,

  // SCAN
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  logic                                         core_port_open;
  logic                                         core_rst_sync_n;
  logic                                         lite_port_open;
  logic                                         lite_rst_sync_n;
  logic [LDST_W-1:0]                            ldst_middle;
  logic                                         enable;
  logic                                         invalidate_req;
  logic                                         invalidate_ack;

  logic                                         slot_available;
  logic [SLOT_W-1:0]                            next_slot;
  logic                                         alloc;
  logic [WARP_W-1:0]                            alloc_warp;
  logic [PIXELS-1:0][BANK_W-1:0]                alloc_bank;
  logic [PIXELS-1:1][PIXEL_W-1:0]               alloc_rank;
  logic [PIXEL_W-1:0]                           alloc_last_read;
  logic                                         release_allowed;
  logic                                         release_fire;
  logic [SLOT_W-1:0]                            release_slot;
  logic [PIXELS-1:0][BANK_W-1:0]                release_bank;
  logic [PIXELS-1:1][PIXEL_W-1:0]               release_rank;
  logic [PIXEL_W-1:0]                           release_last_read;
  logic [WARP_W-1:0]                            released_warp;
  logic [PIXELS-1:0]                            released_error;
  logic                                         free_valid;
  logic [SLOT_W-1:0]                            free_slot;
  logic                                         slots_held;
  logic                                         input_busy;

  logic [NUM_BANKS-1:0]                         req_valid;
  logic [NUM_BANKS-1:0][BANK_LINE_W-1:0]        req_line;
  logic [NUM_BANKS-1:0][TEXELS*OFFSET_W-1:0]    req_offset;
  logic [SLOT_W-1:0]                            req_slot;
  logic [NUM_BANKS-1:0][PIXEL_W-1:0]            req_pixel;
  logic [NUM_BANKS-1:0]                         req_credit;
  logic [NUM_BANKS-1:0]                         done_valid;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]             done_slot;
  logic [NUM_BANKS-1:0][PIXEL_W-1:0]            done_pixel;
  logic [NUM_BANKS-1:0]                         done_error;
  logic [NUM_BANKS-1:0]                         rb_read_valid;
  logic [SLOT_W-1:0]                            rb_read_slot;
  logic [NUM_BANKS-1:0][PIXEL_W-1:0]            rb_read_pixel;
  logic [NUM_BANKS-1:0][TEXEL_SET_W-1:0]        rb_read_data;
  logic [NUM_BANKS-1:0]                         miss_valid;
  logic [NUM_BANKS-1:0][BANK_LINE_W-1:0]        miss_line;
  logic [NUM_BANKS-1:0][WAY_W-1:0]              miss_way;
  logic [NUM_BANKS-1:0]                         miss_credit;
  logic [NUM_BANKS-1:0]                         fill_valid;
  logic                                         fill_last;
  logic                                         fill_error;
  logic [SET_W-1:0]                             fill_set;
  logic [WAY_W-1:0]                             fill_way;
  logic [AXI_DATA_W-1:0]                        fill_data;
  logic                                         invalidate;
  logic [NUM_BANKS-1:0]                         invalidate_done;
  logic [NUM_BANKS-1:0]                         bank_idle;
  logic [NUM_BANKS-1:0]                         hit_event;
  logic [NUM_BANKS-1:0]                         miss_event;
  logic [NUM_BANKS-1:0]                         drop_event;

  logic                                         quad_accepted;
  logic                                         quad_stalled;
  logic                                         fill_done;
  logic                                         fill_failed;
  logic                                         ar_issued;
  logic                                         idle;
  logic [7:0]                                   outstanding;
  logic [LITE_DATA_W-1:0]                       quads;
  logic [LITE_DATA_W-1:0]                       hits;
  logic [LITE_DATA_W-1:0]                       misses;
  logic [LITE_DATA_W-1:0]                       fills;
  logic [LITE_DATA_W-1:0]                       fill_errors;
  logic [LITE_DATA_W-1:0]                       dropped;
  logic [LITE_DATA_W-1:0]                       stalls;

  // RESETS
  tl1_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_open  (core_port_open),
    .rst_sync_n (core_rst_sync_n)
  );

  tl1_reset_sync u_lite_reset (
    .clk        (lite_clk),
    .rst_n      (lite_rst_n),
    .port_open  (lite_port_open),
    .rst_sync_n (lite_rst_sync_n)
  );

  // THROUGH BUS
  // Stage one is placed at the west edge and stage two at the east edge.
  tl1_ldst_pipe u_ldst_west (
    .clk     (clk),
    .bus_in  (ldst_in),
    .bus_out (ldst_middle)
  );

  tl1_ldst_pipe u_ldst_east (
    .clk     (clk),
    .bus_in  (ldst_middle),
    .bus_out (ldst_out)
  );

  // CROSSBAR
  tl1_xbar u_xbar (
    .clk             (clk),
    .rst_sync_n      (core_rst_sync_n),
    .port_open       (core_port_open),
    .scan_en         (scan_en),
    .enable          (enable),
    .quad_in_valid   (quad_in_valid),
    .quad_in_ready   (quad_in_ready),
    .quad_in_warp    (quad_in_warp),
    .quad_in_line    (quad_in_line),
    .quad_in_offset  (quad_in_offset),
    .slot_available  (slot_available),
    .free_slot       (next_slot),
    .alloc           (alloc),
    .alloc_warp      (alloc_warp),
    .alloc_bank      (alloc_bank),
    .alloc_rank      (alloc_rank),
    .alloc_last_read (alloc_last_read),
    .req_valid       (req_valid),
    .req_line        (req_line),
    .req_offset      (req_offset),
    .req_slot        (req_slot),
    .req_pixel       (req_pixel),
    .req_credit      (req_credit),
    .busy            (input_busy),
    .quad_accepted   (quad_accepted),
    .quad_stalled    (quad_stalled)
  );

  // SCOREBOARD
  tl1_scoreboard u_scoreboard (
    .clk               (clk),
    .rst_sync_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .slot_available    (slot_available),
    .next_slot         (next_slot),
    .alloc             (alloc),
    .alloc_warp        (alloc_warp),
    .alloc_bank        (alloc_bank),
    .alloc_rank        (alloc_rank),
    .alloc_last_read   (alloc_last_read),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_pixel        (done_pixel),
    .done_error        (done_error),
    .release_allowed   (release_allowed),
    .release_fire      (release_fire),
    .release_slot      (release_slot),
    .release_bank      (release_bank),
    .release_rank      (release_rank),
    .release_last_read (release_last_read),
    .released_warp     (released_warp),
    .released_error    (released_error),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .any_held          (slots_held)
  );

  // GATHER AND QUAD OUTPUT
  tl1_gather u_gather (
    .clk               (clk),
    .rst_sync_n        (core_rst_sync_n),
    .port_open         (core_port_open),
    .scan_en           (scan_en),
    .release_allowed   (release_allowed),
    .release_fire      (release_fire),
    .release_slot      (release_slot),
    .release_bank      (release_bank),
    .release_rank      (release_rank),
    .release_last_read (release_last_read),
    .released_warp     (released_warp),
    .released_error    (released_error),
    .rb_read_valid     (rb_read_valid),
    .rb_read_slot      (rb_read_slot),
    .rb_read_pixel     (rb_read_pixel),
    .rb_read_data      (rb_read_data),
    .quad_out_valid    (quad_out_valid),
    .quad_out_ready    (quad_out_ready),
    .quad_out_warp     (quad_out_warp),
    .quad_out_texel    (quad_out_texel),
    .quad_out_error    (quad_out_error),
    .free_valid        (free_valid),
    .free_slot         (free_slot)
  );

  // MISSES AND FILLS
  tl1_miss_arb u_miss_arb (
    .clk           (clk),
    .rst_sync_n    (core_rst_sync_n),
    .port_open     (core_port_open),
    .miss_valid    (miss_valid),
    .miss_line     (miss_line),
    .miss_way      (miss_way),
    .miss_credit   (miss_credit),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .ar_issued     (ar_issued)
  );

  tl1_fill_dist u_fill_dist (
    .clk          (clk),
    .rst_sync_n   (core_rst_sync_n),
    .port_open    (core_port_open),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast),
    .fill_valid   (fill_valid),
    .fill_last    (fill_last),
    .fill_error   (fill_error),
    .fill_set     (fill_set),
    .fill_way     (fill_way),
    .fill_data    (fill_data),
    .fill_done    (fill_done),
    .fill_failed  (fill_failed)
  );

  // INVALIDATE, COUNTERS AND STATUS
  tl1_invalidate_ctrl u_invalidate_ctrl (
    .clk             (clk),
    .rst_sync_n      (core_rst_sync_n),
    .invalidate_req  (invalidate_req),
    .invalidate_ack  (invalidate_ack),
    .invalidate      (invalidate),
    .invalidate_done (invalidate_done)
  );

  tl1_event_counters u_event_counters (
    .clk           (clk),
    .rst_sync_n    (core_rst_sync_n),
    .quad_accepted (quad_accepted),
    .quad_stalled  (quad_stalled),
    .hit_event     (hit_event),
    .miss_event    (miss_event),
    .drop_event    (drop_event),
    .fill_done     (fill_done),
    .fill_failed   (fill_failed),
    .ar_issued     (ar_issued),
    .bank_idle     (bank_idle),
    .slots_held    (slots_held),
    .input_busy    (input_busy),
    .quads         (quads),
    .hits          (hits),
    .misses        (misses),
    .fills         (fills),
    .fill_errors   (fill_errors),
    .dropped       (dropped),
    .stalls        (stalls),
    .outstanding   (outstanding),
    .idle          (idle)
  );

  // REGISTER BLOCK
  // The register block runs on lite_clk and reads the core's counters and
  // handshake levels directly, because the two clocks are one synchronous pair.
  tl1_lite_regs u_lite_regs (
    .clk            (lite_clk),
    .rst_sync_n     (lite_rst_sync_n),
    .port_open      (lite_port_open),
    .scan_en        (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .enable         (enable),
    .invalidate_req (invalidate_req),
    .invalidate_ack (invalidate_ack),
    .idle           (idle),
    .outstanding    (outstanding),
    .quads          (quads),
    .hits           (hits),
    .misses         (misses),
    .fills          (fills),
    .fill_errors    (fill_errors),
    .dropped        (dropped),
    .stalls         (stalls)
  );

  // BANKS
  tl1_bank u_bank0 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .req_valid       (req_valid[0]),
    .req_line        (req_line[0]),
    .req_offset      (req_offset[0]),
    .req_slot        (req_slot),
    .req_pixel       (req_pixel[0]),
    .req_credit      (req_credit[0]),
    .done_valid      (done_valid[0]),
    .done_slot       (done_slot[0]),
    .done_pixel      (done_pixel[0]),
    .done_error      (done_error[0]),
    .rb_read_valid   (rb_read_valid[0]),
    .rb_read_slot    (rb_read_slot),
    .rb_read_pixel   (rb_read_pixel[0]),
    .rb_read_data    (rb_read_data[0]),
    .miss_valid      (miss_valid[0]),
    .miss_line       (miss_line[0]),
    .miss_way        (miss_way[0]),
    .miss_credit     (miss_credit[0]),
    .fill_valid      (fill_valid[0]),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_data       (fill_data),
    .invalidate      (invalidate),
    .invalidate_done (invalidate_done[0]),
    .idle            (bank_idle[0]),
    .hit_event       (hit_event[0]),
    .miss_event      (miss_event[0]),
    .drop_event      (drop_event[0])
  );

  tl1_bank u_bank1 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .req_valid       (req_valid[1]),
    .req_line        (req_line[1]),
    .req_offset      (req_offset[1]),
    .req_slot        (req_slot),
    .req_pixel       (req_pixel[1]),
    .req_credit      (req_credit[1]),
    .done_valid      (done_valid[1]),
    .done_slot       (done_slot[1]),
    .done_pixel      (done_pixel[1]),
    .done_error      (done_error[1]),
    .rb_read_valid   (rb_read_valid[1]),
    .rb_read_slot    (rb_read_slot),
    .rb_read_pixel   (rb_read_pixel[1]),
    .rb_read_data    (rb_read_data[1]),
    .miss_valid      (miss_valid[1]),
    .miss_line       (miss_line[1]),
    .miss_way        (miss_way[1]),
    .miss_credit     (miss_credit[1]),
    .fill_valid      (fill_valid[1]),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_data       (fill_data),
    .invalidate      (invalidate),
    .invalidate_done (invalidate_done[1]),
    .idle            (bank_idle[1]),
    .hit_event       (hit_event[1]),
    .miss_event      (miss_event[1]),
    .drop_event      (drop_event[1])
  );

  tl1_bank u_bank2 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .req_valid       (req_valid[2]),
    .req_line        (req_line[2]),
    .req_offset      (req_offset[2]),
    .req_slot        (req_slot),
    .req_pixel       (req_pixel[2]),
    .req_credit      (req_credit[2]),
    .done_valid      (done_valid[2]),
    .done_slot       (done_slot[2]),
    .done_pixel      (done_pixel[2]),
    .done_error      (done_error[2]),
    .rb_read_valid   (rb_read_valid[2]),
    .rb_read_slot    (rb_read_slot),
    .rb_read_pixel   (rb_read_pixel[2]),
    .rb_read_data    (rb_read_data[2]),
    .miss_valid      (miss_valid[2]),
    .miss_line       (miss_line[2]),
    .miss_way        (miss_way[2]),
    .miss_credit     (miss_credit[2]),
    .fill_valid      (fill_valid[2]),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_data       (fill_data),
    .invalidate      (invalidate),
    .invalidate_done (invalidate_done[2]),
    .idle            (bank_idle[2]),
    .hit_event       (hit_event[2]),
    .miss_event      (miss_event[2]),
    .drop_event      (drop_event[2])
  );

  tl1_bank u_bank3 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .req_valid       (req_valid[3]),
    .req_line        (req_line[3]),
    .req_offset      (req_offset[3]),
    .req_slot        (req_slot),
    .req_pixel       (req_pixel[3]),
    .req_credit      (req_credit[3]),
    .done_valid      (done_valid[3]),
    .done_slot       (done_slot[3]),
    .done_pixel      (done_pixel[3]),
    .done_error      (done_error[3]),
    .rb_read_valid   (rb_read_valid[3]),
    .rb_read_slot    (rb_read_slot),
    .rb_read_pixel   (rb_read_pixel[3]),
    .rb_read_data    (rb_read_data[3]),
    .miss_valid      (miss_valid[3]),
    .miss_line       (miss_line[3]),
    .miss_way        (miss_way[3]),
    .miss_credit     (miss_credit[3]),
    .fill_valid      (fill_valid[3]),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_data       (fill_data),
    .invalidate      (invalidate),
    .invalidate_done (invalidate_done[3]),
    .idle            (bank_idle[3]),
    .hit_event       (hit_event[3]),
    .miss_event      (miss_event[3]),
    .drop_event      (drop_event[3])
  );

  tl1_bank u_bank4 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .req_valid       (req_valid[4]),
    .req_line        (req_line[4]),
    .req_offset      (req_offset[4]),
    .req_slot        (req_slot),
    .req_pixel       (req_pixel[4]),
    .req_credit      (req_credit[4]),
    .done_valid      (done_valid[4]),
    .done_slot       (done_slot[4]),
    .done_pixel      (done_pixel[4]),
    .done_error      (done_error[4]),
    .rb_read_valid   (rb_read_valid[4]),
    .rb_read_slot    (rb_read_slot),
    .rb_read_pixel   (rb_read_pixel[4]),
    .rb_read_data    (rb_read_data[4]),
    .miss_valid      (miss_valid[4]),
    .miss_line       (miss_line[4]),
    .miss_way        (miss_way[4]),
    .miss_credit     (miss_credit[4]),
    .fill_valid      (fill_valid[4]),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_data       (fill_data),
    .invalidate      (invalidate),
    .invalidate_done (invalidate_done[4]),
    .idle            (bank_idle[4]),
    .hit_event       (hit_event[4]),
    .miss_event      (miss_event[4]),
    .drop_event      (drop_event[4])
  );

  tl1_bank u_bank5 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .req_valid       (req_valid[5]),
    .req_line        (req_line[5]),
    .req_offset      (req_offset[5]),
    .req_slot        (req_slot),
    .req_pixel       (req_pixel[5]),
    .req_credit      (req_credit[5]),
    .done_valid      (done_valid[5]),
    .done_slot       (done_slot[5]),
    .done_pixel      (done_pixel[5]),
    .done_error      (done_error[5]),
    .rb_read_valid   (rb_read_valid[5]),
    .rb_read_slot    (rb_read_slot),
    .rb_read_pixel   (rb_read_pixel[5]),
    .rb_read_data    (rb_read_data[5]),
    .miss_valid      (miss_valid[5]),
    .miss_line       (miss_line[5]),
    .miss_way        (miss_way[5]),
    .miss_credit     (miss_credit[5]),
    .fill_valid      (fill_valid[5]),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_data       (fill_data),
    .invalidate      (invalidate),
    .invalidate_done (invalidate_done[5]),
    .idle            (bank_idle[5]),
    .hit_event       (hit_event[5]),
    .miss_event      (miss_event[5]),
    .drop_event      (drop_event[5])
  );

  tl1_bank u_bank6 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .req_valid       (req_valid[6]),
    .req_line        (req_line[6]),
    .req_offset      (req_offset[6]),
    .req_slot        (req_slot),
    .req_pixel       (req_pixel[6]),
    .req_credit      (req_credit[6]),
    .done_valid      (done_valid[6]),
    .done_slot       (done_slot[6]),
    .done_pixel      (done_pixel[6]),
    .done_error      (done_error[6]),
    .rb_read_valid   (rb_read_valid[6]),
    .rb_read_slot    (rb_read_slot),
    .rb_read_pixel   (rb_read_pixel[6]),
    .rb_read_data    (rb_read_data[6]),
    .miss_valid      (miss_valid[6]),
    .miss_line       (miss_line[6]),
    .miss_way        (miss_way[6]),
    .miss_credit     (miss_credit[6]),
    .fill_valid      (fill_valid[6]),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_data       (fill_data),
    .invalidate      (invalidate),
    .invalidate_done (invalidate_done[6]),
    .idle            (bank_idle[6]),
    .hit_event       (hit_event[6]),
    .miss_event      (miss_event[6]),
    .drop_event      (drop_event[6])
  );

  tl1_bank u_bank7 (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .req_valid       (req_valid[7]),
    .req_line        (req_line[7]),
    .req_offset      (req_offset[7]),
    .req_slot        (req_slot),
    .req_pixel       (req_pixel[7]),
    .req_credit      (req_credit[7]),
    .done_valid      (done_valid[7]),
    .done_slot       (done_slot[7]),
    .done_pixel      (done_pixel[7]),
    .done_error      (done_error[7]),
    .rb_read_valid   (rb_read_valid[7]),
    .rb_read_slot    (rb_read_slot),
    .rb_read_pixel   (rb_read_pixel[7]),
    .rb_read_data    (rb_read_data[7]),
    .miss_valid      (miss_valid[7]),
    .miss_line       (miss_line[7]),
    .miss_way        (miss_way[7]),
    .miss_credit     (miss_credit[7]),
    .fill_valid      (fill_valid[7]),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_data       (fill_data),
    .invalidate      (invalidate),
    .invalidate_done (invalidate_done[7]),
    .idle            (bank_idle[7]),
    .hit_event       (hit_event[7]),
    .miss_event      (miss_event[7]),
    .drop_event      (drop_event[7])
  );

  // The top's own chains are stitched in the flow.
  assign scan_out[SCAN_CHAINS-1:NUM_BANKS*BANK_SCAN_CHAINS] = '0;

endmodule
