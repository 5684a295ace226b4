// AXI4-Lite register block on lite_clk: identity, control, status and counters.
module tl1_lite_regs
  import tl1_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        port_open,
  input  logic                        scan_en,

  // AXI4-LITE
  input  logic                        s_axil_awvalid,
  output logic                        s_axil_awready,
  input  logic [LITE_ADDR_W-1:0]      s_axil_awaddr,
  input  logic                        s_axil_wvalid,
  output logic                        s_axil_wready,
  input  logic [LITE_DATA_W-1:0]      s_axil_wdata,
  input  logic [LITE_DATA_W/8-1:0]    s_axil_wstrb,
  output logic                        s_axil_bvalid,
  input  logic                        s_axil_bready,
  output logic [1:0]                  s_axil_bresp,
  input  logic                        s_axil_arvalid,
  output logic                        s_axil_arready,
  input  logic [LITE_ADDR_W-1:0]      s_axil_araddr,
  output logic                        s_axil_rvalid,
  input  logic                        s_axil_rready,
  output logic [LITE_DATA_W-1:0]      s_axil_rdata,
  output logic [1:0]                  s_axil_rresp,

  // CORE DOMAIN
  output logic                        enable,
  output logic                        invalidate_req,
  input  logic                        invalidate_ack,
  input  logic                        idle,
  input  logic [7:0]                  outstanding,
  input  logic [LITE_DATA_W-1:0]      quads,
  input  logic [LITE_DATA_W-1:0]      hits,
  input  logic [LITE_DATA_W-1:0]      misses,
  input  logic [LITE_DATA_W-1:0]      fills,
  input  logic [LITE_DATA_W-1:0]      fill_errors,
  input  logic [LITE_DATA_W-1:0]      dropped,
  input  logic [LITE_DATA_W-1:0]      stalls
);

  localparam int WORD_W = LITE_ADDR_W - 2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Register words
  localparam logic [WORD_W-1:0] IDENT = WORD_W'(0);
  localparam logic [WORD_W-1:0] PARAMS = WORD_W'(1);
  localparam logic [WORD_W-1:0] CONTROL = WORD_W'(2);
  localparam logic [WORD_W-1:0] STATUS = WORD_W'(3);
  localparam logic [WORD_W-1:0] QUADS = WORD_W'(4);
  localparam logic [WORD_W-1:0] HITS = WORD_W'(5);
  localparam logic [WORD_W-1:0] MISSES = WORD_W'(6);
  localparam logic [WORD_W-1:0] FILLS = WORD_W'(7);
  localparam logic [WORD_W-1:0] FILL_ERRORS = WORD_W'(8);
  localparam logic [WORD_W-1:0] DROPPED = WORD_W'(9);
  localparam logic [WORD_W-1:0] STALLS = WORD_W'(10);

  localparam logic [LITE_DATA_W-1:0] IDENT_VALUE = 32'h544C_0100;
  localparam logic [LITE_DATA_W-1:0] PARAMS_VALUE = {8'(NUM_SLOTS), 8'(NUM_BANKS), 8'(NUM_WAYS), 8'(REPLAY_DEPTH)};

  logic                               aw_valid;
  logic                               w_valid;
  logic                               w_strobe;     // wstrb[0]
  logic [1:0]                         w_control;    // wdata[1:0]
  logic                               ar_valid;
  logic                               write_go;
  logic                               read_go;
  logic [WORD_W-1:0]                  write_word;
  logic [WORD_W-1:0]                  read_word;
  logic                               control_write;
  logic                               start_invalidate;
  logic                               invalidate_busy_q;
  logic                               b_valid_q;
  logic                               b_free;
  logic                               r_valid_q;
  logic                               r_free;
  logic [LITE_DATA_W-1:0]             read_data;
  logic                               read_mapped;

  // REQUEST QUEUES
  // Only the bits that the register map decodes are queued.
  tl1_skid_queue #(
    .WIDTH (WORD_W)
  ) u_aw (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .port_open  (port_open),
    .scan_en    (scan_en),
    .in_valid   (s_axil_awvalid),
    .in_ready   (s_axil_awready),
    .in_data    (s_axil_awaddr[LITE_ADDR_W-1:2]),
    .out_valid  (aw_valid),
    .out_data   (write_word),
    .out_ready  (write_go),
    .accepted   (),
    .stalled    ()
  );

  tl1_skid_queue #(
    .WIDTH (3)
  ) u_w (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .port_open  (port_open),
    .scan_en    (scan_en),
    .in_valid   (s_axil_wvalid),
    .in_ready   (s_axil_wready),
    .in_data    ({s_axil_wstrb[0], s_axil_wdata[1:0]}),
    .out_valid  (w_valid),
    .out_data   ({w_strobe, w_control}),
    .out_ready  (write_go),
    .accepted   (),
    .stalled    ()
  );

  tl1_skid_queue #(
    .WIDTH (WORD_W)
  ) u_ar (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .port_open  (port_open),
    .scan_en    (scan_en),
    .in_valid   (s_axil_arvalid),
    .in_ready   (s_axil_arready),
    .in_data    (s_axil_araddr[LITE_ADDR_W-1:2]),
    .out_valid  (ar_valid),
    .out_data   (read_word),
    .out_ready  (read_go),
    .accepted   (),
    .stalled    ()
  );

  // WRITES
  // A write waits while an invalidate is in progress, and its B response
  // waits for the core's acknowledge.
  assign b_free = ~b_valid_q | s_axil_bready;
  assign write_go = aw_valid & w_valid & b_free & ~invalidate_busy_q;
  assign control_write = write_go & (write_word == CONTROL) & w_strobe;
  assign start_invalidate = control_write & w_control[1];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      enable <= 1'b1;
      invalidate_busy_q <= 1'b0;
      invalidate_req <= 1'b0;
      b_valid_q <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      if (control_write) begin
        enable <= w_control[0];
      end

      // Invalidate handshake
      if (start_invalidate) begin
        invalidate_busy_q <= 1'b1;
      end
      if (invalidate_busy_q && !invalidate_req && !invalidate_ack) begin
        invalidate_req <= 1'b1;
      end
      if (invalidate_req && invalidate_ack) begin
        invalidate_req <= 1'b0;
        invalidate_busy_q <= 1'b0;
      end

      // Write response
      if (write_go && !start_invalidate) begin
        b_valid_q <= 1'b1;
        s_axil_bresp <= (write_word <= STALLS) ? OKAY : SLVERR;
      end else if (invalidate_req && invalidate_ack) begin
        b_valid_q <= 1'b1;
        s_axil_bresp <= OKAY;
      end else if (b_valid_q && s_axil_bready) begin
        b_valid_q <= 1'b0;
      end
    end
  end

  assign s_axil_bvalid = b_valid_q & port_open;

  // READS
  assign r_free = ~r_valid_q | s_axil_rready;
  assign read_go = ar_valid & r_free;

  always_comb begin
    read_mapped = 1'b1;
    case (read_word)
      IDENT: read_data = IDENT_VALUE;
      PARAMS: read_data = PARAMS_VALUE;
      CONTROL: read_data = {31'b0, enable};
      STATUS: read_data = {16'b0, outstanding, 6'b0, invalidate_busy_q, idle};
      QUADS: read_data = quads;
      HITS: read_data = hits;
      MISSES: read_data = misses;
      FILLS: read_data = fills;
      FILL_ERRORS: read_data = fill_errors;
      DROPPED: read_data = dropped;
      STALLS: read_data = stalls;
      default: begin
        read_data = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      r_valid_q <= 1'b0;
      s_axil_rresp <= OKAY;
    end else begin
      if (read_go) begin
        r_valid_q <= 1'b1;
        s_axil_rresp <= read_mapped ? OKAY : SLVERR;
      end else if (r_valid_q && s_axil_rready) begin
        r_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      s_axil_rdata <= read_data;
    end
  end

  assign s_axil_rvalid = r_valid_q & port_open;

endmodule
