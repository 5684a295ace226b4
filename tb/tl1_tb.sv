// Self-checking top-level testbench of the texture L1 cache.
module tl1_tb;
  import tl1_pkg::*;
  import tl1_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [LITE_ADDR_W-1:0] REG_IDENT       = 12'h000;
  localparam logic [LITE_ADDR_W-1:0] REG_PARAMS      = 12'h004;
  localparam logic [LITE_ADDR_W-1:0] REG_CONTROL     = 12'h008;
  localparam logic [LITE_ADDR_W-1:0] REG_STATUS      = 12'h00C;
  localparam logic [LITE_ADDR_W-1:0] REG_QUADS       = 12'h010;
  localparam logic [LITE_ADDR_W-1:0] REG_HITS        = 12'h014;
  localparam logic [LITE_ADDR_W-1:0] REG_MISSES      = 12'h018;
  localparam logic [LITE_ADDR_W-1:0] REG_FILLS       = 12'h01C;
  localparam logic [LITE_ADDR_W-1:0] REG_FILL_ERRORS = 12'h020;
  localparam logic [LITE_ADDR_W-1:0] REG_DROPPED     = 12'h024;
  localparam logic [LITE_ADDR_W-1:0] REG_STALLS      = 12'h028;
  localparam logic [31:0] IDENT_VALUE = 32'h544C0100;
  localparam int COUNTERS = 7;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  logic [31:0] cycle = '0;

  // DUT PORTS
  logic                              quad_in_valid;
  logic                              quad_in_ready;
  logic [WARP_W-1:0]                 quad_in_warp;
  logic [PIXELS*LINE_W-1:0]          quad_in_line;
  logic [PIXELS*TEXELS*OFFSET_W-1:0] quad_in_offset;
  logic                              quad_out_valid;
  logic                              quad_out_ready;
  logic [WARP_W-1:0]                 quad_out_warp;
  logic [QUAD_TEXEL_W-1:0]           quad_out_texel;
  logic [PIXELS-1:0]                 quad_out_error;
  logic                              m_axi_arvalid;
  logic                              m_axi_arready;
  logic [AXI_ADDR_W-1:0]             m_axi_araddr;
  logic [AXI_ID_W-1:0]               m_axi_arid;
  logic [7:0]                        m_axi_arlen;
  logic [2:0]                        m_axi_arsize;
  logic [1:0]                        m_axi_arburst;
  logic [3:0]                        m_axi_arcache;
  logic [2:0]                        m_axi_arprot;
  logic                              m_axi_rvalid;
  logic                              m_axi_rready;
  logic [AXI_DATA_W-1:0]             m_axi_rdata;
  logic [AXI_ID_W-1:0]               m_axi_rid;
  logic [1:0]                        m_axi_rresp;
  logic                              m_axi_rlast;
  logic                              s_axil_awvalid;
  logic                              s_axil_awready;
  logic [LITE_ADDR_W-1:0]            s_axil_awaddr;
  logic [2:0]                        s_axil_awprot;
  logic                              s_axil_wvalid;
  logic                              s_axil_wready;
  logic [LITE_DATA_W-1:0]            s_axil_wdata;
  logic [LITE_DATA_W/8-1:0]          s_axil_wstrb;
  logic                              s_axil_bvalid;
  logic                              s_axil_bready;
  logic [1:0]                        s_axil_bresp;
  logic                              s_axil_arvalid;
  logic                              s_axil_arready;
  logic [LITE_ADDR_W-1:0]            s_axil_araddr;
  logic [2:0]                        s_axil_arprot;
  logic                              s_axil_rvalid;
  logic                              s_axil_rready;
  logic [LITE_DATA_W-1:0]            s_axil_rdata;
  logic [1:0]                        s_axil_rresp;
  logic [LDST_W-1:0]                 ldst_in;
  logic [LDST_W-1:0]                 ldst_out;
  logic                              scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]            scan_in = '0;
  logic [SCAN_CHAINS-1:0]            scan_out;

  // DRIVEN INPUTS
  logic              quad_out_ready_q = 1'b0;
  logic [LDST_W-1:0] ldst_in_q = '0;

  assign #(DRIVE_DELAY) quad_out_ready = quad_out_ready_q;
  assign #(DRIVE_DELAY) ldst_in = ldst_in_q;

  // DESIGN
  erne_tl1 dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .quad_in_valid  (quad_in_valid),
    .quad_in_ready  (quad_in_ready),
    .quad_in_warp   (quad_in_warp),
    .quad_in_line   (quad_in_line),
    .quad_in_offset (quad_in_offset),
    .quad_out_valid (quad_out_valid),
    .quad_out_ready (quad_out_ready),
    .quad_out_warp  (quad_out_warp),
    .quad_out_texel (quad_out_texel),
    .quad_out_error (quad_out_error),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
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
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .ldst_in        (ldst_in),
    .ldst_out       (ldst_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SAMPLED OUTPUTS
  // The bench reads the block's outputs at the falling edge, where they have settled, and acts on
  // them at the next rising edge. Read at the rising edge, an output register behind a clock gate
  // could be seen before or after its update.
  logic                        quad_in_ready_seen = 1'b0;
  logic                        quad_out_valid_seen = 1'b0;
  logic [WARP_W-1:0]           quad_out_warp_seen = '0;
  logic [QUAD_TEXEL_W-1:0]     quad_out_texel_seen = '0;
  logic [PIXELS-1:0]           quad_out_error_seen = '0;
  logic                        m_axi_arvalid_seen = 1'b0;
  logic [AXI_ADDR_W-1:0]       m_axi_araddr_seen = '0;
  logic [AXI_ID_W-1:0]         m_axi_arid_seen = '0;
  logic [7:0]                  m_axi_arlen_seen = '0;
  logic [2:0]                  m_axi_arsize_seen = '0;
  logic [1:0]                  m_axi_arburst_seen = '0;
  logic [3:0]                  m_axi_arcache_seen = '0;
  logic [2:0]                  m_axi_arprot_seen = '0;
  logic                        m_axi_rready_seen = 1'b0;
  logic                        s_axil_awready_seen = 1'b0;
  logic                        s_axil_wready_seen = 1'b0;
  logic                        s_axil_bvalid_seen = 1'b0;
  logic [1:0]                  s_axil_bresp_seen = '0;
  logic                        s_axil_arready_seen = 1'b0;
  logic                        s_axil_rvalid_seen = 1'b0;
  logic [LITE_DATA_W-1:0]      s_axil_rdata_seen = '0;
  logic [1:0]                  s_axil_rresp_seen = '0;
  logic [LDST_W-1:0]           ldst_out_seen = '0;

  always @(negedge clk) begin
    quad_in_ready_seen <= quad_in_ready;
    quad_out_valid_seen <= quad_out_valid;
    quad_out_warp_seen <= quad_out_warp;
    quad_out_texel_seen <= quad_out_texel;
    quad_out_error_seen <= quad_out_error;
    m_axi_arvalid_seen <= m_axi_arvalid;
    m_axi_araddr_seen <= m_axi_araddr;
    m_axi_arid_seen <= m_axi_arid;
    m_axi_arlen_seen <= m_axi_arlen;
    m_axi_arsize_seen <= m_axi_arsize;
    m_axi_arburst_seen <= m_axi_arburst;
    m_axi_arcache_seen <= m_axi_arcache;
    m_axi_arprot_seen <= m_axi_arprot;
    m_axi_rready_seen <= m_axi_rready;
    s_axil_awready_seen <= s_axil_awready;
    s_axil_wready_seen <= s_axil_wready;
    s_axil_bvalid_seen <= s_axil_bvalid;
    s_axil_bresp_seen <= s_axil_bresp;
    s_axil_arready_seen <= s_axil_arready;
    s_axil_rvalid_seen <= s_axil_rvalid;
    s_axil_rdata_seen <= s_axil_rdata;
    s_axil_rresp_seen <= s_axil_rresp;
    ldst_out_seen <= ldst_out;
  end

  // BENCH UNITS
  tl1_quad_source source (
    .clk            (clk),
    .rst_n          (rst_n),
    .quad_in_valid  (quad_in_valid),
    .quad_in_ready  (quad_in_ready_seen),
    .quad_in_warp   (quad_in_warp),
    .quad_in_line   (quad_in_line),
    .quad_in_offset (quad_in_offset)
  );

  tl1_ref_model reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .quad_in_valid  (quad_in_valid),
    .quad_in_ready  (quad_in_ready_seen),
    .quad_in_warp   (quad_in_warp),
    .quad_in_line   (quad_in_line),
    .quad_in_offset (quad_in_offset),
    .quad_out_valid (quad_out_valid_seen),
    .quad_out_ready (quad_out_ready),
    .quad_out_warp  (quad_out_warp_seen),
    .quad_out_texel (quad_out_texel_seen),
    .quad_out_error (quad_out_error_seen)
  );

  tl1_l2_model l2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .arvalid (m_axi_arvalid_seen),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr_seen),
    .arid    (m_axi_arid_seen),
    .arlen   (m_axi_arlen_seen),
    .arsize  (m_axi_arsize_seen),
    .arburst (m_axi_arburst_seen),
    .arcache (m_axi_arcache_seen),
    .arprot  (m_axi_arprot_seen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready_seen),
    .rdata   (m_axi_rdata),
    .rid     (m_axi_rid),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  tl1_lite_master lite (
    .lite_clk   (lite_clk),
    .lite_rst_n (lite_rst_n),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready_seen),
    .awaddr     (s_axil_awaddr),
    .awprot     (s_axil_awprot),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready_seen),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .bvalid     (s_axil_bvalid_seen),
    .bready     (s_axil_bready),
    .bresp      (s_axil_bresp_seen),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready_seen),
    .araddr     (s_axil_araddr),
    .arprot     (s_axil_arprot),
    .rvalid     (s_axil_rvalid_seen),
    .rready     (s_axil_rready),
    .rdata      (s_axil_rdata_seen),
    .rresp      (s_axil_rresp_seen)
  );

  // RUN STATE
  string test_name = "";
  int seed = 1;
  int watchdog_cycles = 20000;
  bit finished = 1'b0;
  int fresh_tag = 4096;
  int out_ready_mode = 0;        // 0 always, 1 random, 2 every second cycle, 3 held low
  int out_ready_percent = 50;
  bit ldst_toggle = 1'b0;
  bit reserve_stray_zone = 1'b0; // keeps traffic off bank 7, sets 12 to 15
  bit enable_expected = 1'b1;     // CONTROL.ENABLE as last written

  // port counts, sampled at one edge so that a window is exact
  int port_in_count = 0;
  int port_out_count = 0;
  int last_out_cycle = 0;
  int out_mark = -1;             // set to a count to note the cycle of the next quad out
  int out_mark_cycle = 0;
  bit core_opened = 1'b0;
  bit quad_in_opened = 1'b0;
  int lite_edges = 0;
  bit lite_opened = 1'b0;
  int core_up_cycles = 0;
  int lite_up_cycles = 0;

  // counter baseline
  int base_dut [COUNTERS];
  int base_bench [COUNTERS];

  // RAM enables that the accepted quads call for, and their baseline. The enables are counted
  // only where the build binds a monitor into every RAM and +ram_monitors gives their number.
  int ram_monitors_expected = 0;
  int line_reads_due = 0;
  int return_accesses_due = 0;
  int ram_base_seen [4];
  int ram_base_due [4];

  // workload window, marked by quads accepted
  int window_from = -1;
  int window_to = -1;
  int window_start_cycle = 0;
  int window_end_cycle = 0;
  int window_start_out = 0;
  int window_end_out = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;

  // OUTSTANDING range over a status read
  bit outstanding_window = 1'b0;
  int outstanding_min = 0;
  int outstanding_max = 0;

  initial begin
    for (int i = 0; i < COUNTERS; i++) begin
      base_dut[i] = 0;
      base_bench[i] = 0;
    end
  end

  // CLOCKS
  // lite_clk toggles on every rising edge of clk, so its rising edges coincide with every second one.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = !lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // VERDICT
  task automatic finish_run(string reason);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (reason == "" && error_count == 0) begin
      $display("BENCH PASS");
    end else if (reason == "") begin
      $display("BENCH FAIL %0d checks failed, first %s", error_count, first_error);
    end else begin
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endtask

  // PORT CHECKS
  logic [LDST_W-1:0] ldst_in_1 = '0;
  logic [LDST_W-1:0] ldst_in_2 = '0;
  int ldst_cycles = 0;
  int ldst_errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1) begin
      core_up_cycles++;
    end else begin
      core_up_cycles = 0;
    end
    if (lite_rst_n === 1'b1) begin
      lite_up_cycles++;
    end else begin
      lite_up_cycles = 0;
    end

    if (quad_in_valid === 1'b1 && quad_in_ready_seen === 1'b1 && rst_n === 1'b1) begin
      port_in_count++;
      count_ram_work(quad_in_offset);
    end
    if (quad_out_valid_seen === 1'b1 && quad_out_ready === 1'b1 && rst_n === 1'b1) begin
      port_out_count++;
      last_out_cycle = int'(cycle);
      if (out_mark >= 0 && port_out_count > out_mark) begin
        out_mark_cycle = int'(cycle);
        out_mark = -1;
      end
    end

    if (window_from >= 0 && port_in_count >= window_from) begin
      window_start_cycle = int'(cycle);
      window_start_out = port_out_count;
      window_start_ns = $realtime;
      window_from = -1;
    end
    if (window_to >= 0 && port_in_count >= window_to) begin
      window_end_cycle = int'(cycle);
      window_end_out = port_out_count;
      window_end_ns = $realtime;
      window_to = -1;
    end

    // Outputs are judged from the second edge on, once the reset has acted.
    if (cycle >= 2) begin
      if (rst_n !== 1'b1) begin
        if (quad_in_ready_seen !== 1'b0 || quad_out_valid_seen !== 1'b0 || m_axi_arvalid_seen !== 1'b0 || m_axi_rready_seen !== 1'b0) begin
          report("RESET_PORT", $sformatf("core in reset: quad_in_ready %b quad_out_valid %b m_axi_arvalid %b m_axi_rready %b",
                                         quad_in_ready_seen, quad_out_valid_seen, m_axi_arvalid_seen, m_axi_rready_seen));
        end
      end
      if (lite_rst_n !== 1'b1) begin
        if (s_axil_awready_seen !== 1'b0 || s_axil_wready_seen !== 1'b0 || s_axil_arready_seen !== 1'b0
            || s_axil_bvalid_seen !== 1'b0 || s_axil_rvalid_seen !== 1'b0) begin
          report("RESET_PORT", $sformatf("lite in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                                         s_axil_awready_seen, s_axil_wready_seen, s_axil_arready_seen, s_axil_bvalid_seen, s_axil_rvalid_seen));
        end
      end
      // The ports open 3 to 4 cycles after the reset is released.
      if (core_up_cycles >= 1 && core_up_cycles <= 3 && (quad_in_ready_seen !== 1'b0 || m_axi_rready_seen !== 1'b0)) begin
        report("RESET_PORT", $sformatf("core port open %0d edges after the reset was released", core_up_cycles));
      end
      if (core_up_cycles == 4 || core_up_cycles == 5) begin
        core_opened = core_opened || (m_axi_rready_seen === 1'b1);
        quad_in_opened = quad_in_opened || (quad_in_ready_seen === 1'b1);
      end
      if (core_up_cycles == 5 && (!core_opened || (enable_expected && !quad_in_opened))) begin
        report("RESET_PORT", $sformatf("5 edges after the core reset: m_axi_rready opened %b, quad_in_ready opened %b",
                                       core_opened, quad_in_opened));
      end
      if (core_up_cycles == 0) begin
        core_opened = 1'b0;
        quad_in_opened = 1'b0;
      end
      if (core_up_cycles > 5) begin
        if ($isunknown({quad_in_ready_seen, quad_out_valid_seen, m_axi_arvalid_seen, m_axi_rready_seen})) begin
          report("UNKNOWN", $sformatf("core control outputs: quad_in_ready %b quad_out_valid %b m_axi_arvalid %b m_axi_rready %b",
                                      quad_in_ready_seen, quad_out_valid_seen, m_axi_arvalid_seen, m_axi_rready_seen));
        end else if (m_axi_rready_seen !== 1'b1) begin
          report("AXI_R", "m_axi_rready low with the core out of reset");
        end
      end
      if (lite_up_cycles > 8) begin
        if ($isunknown({s_axil_awready_seen, s_axil_wready_seen, s_axil_arready_seen, s_axil_bvalid_seen, s_axil_rvalid_seen})) begin
          report("UNKNOWN", "AXI4-Lite control outputs unknown out of reset");
        end
      end
    end

    // through bus: exactly two cycles
    if (ldst_cycles >= 3 && ldst_out_seen !== ldst_in_2) begin
      ldst_errors++;
      if (ldst_errors <= 3) begin
        report("LDST", $sformatf("ldst_out differs from ldst_in two cycles before in %0d bits",
                                 $countones(ldst_out_seen ^ ldst_in_2)));
      end
    end
    ldst_in_2 <= ldst_in_1;
    ldst_in_1 <= ldst_in;
    ldst_cycles++;
    if (ldst_toggle) begin
      ldst_in_q[LDST_W-1:32] <= ~ldst_in_q[LDST_W-1:32];
      ldst_in_q[31:0] <= $urandom;
    end else begin
      for (int k = 0; k < LDST_W / 32; k++) begin
        ldst_in_q[32*k +: 32] <= $urandom;
      end
    end

    // quad_out_ready pattern
    case (out_ready_mode)
      0: quad_out_ready_q <= 1'b1;
      1: quad_out_ready_q <= chance(out_ready_percent);
      2: quad_out_ready_q <= !quad_out_ready_q;
      default: quad_out_ready_q <= 1'b0;
    endcase

    // OUTSTANDING range over a status read
    if (outstanding_window) begin
      if (l2.outstanding < outstanding_min) begin
        outstanding_min = l2.outstanding;
      end
      if (l2.outstanding > outstanding_max) begin
        outstanding_max = l2.outstanding;
      end
    end

    // watchdog and early stop
    if (int'(cycle) >= watchdog_cycles) begin
      finish_run($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
    end
    if (error_count >= 20) begin
      finish_run($sformatf("%0d checks failed, first %s", error_count, first_error));
    end
  end

  // Register port opening, counted in lite_clk edges.
  always @(posedge lite_clk) begin
    if (lite_rst_n === 1'b1) begin
      lite_edges++;
    end else begin
      lite_edges = 0;
      lite_opened = 1'b0;
    end
    if (cycle >= 2 && lite_edges >= 1 && lite_edges <= 3
        && (s_axil_awready_seen !== 1'b0 || s_axil_wready_seen !== 1'b0 || s_axil_arready_seen !== 1'b0)) begin
      report("RESET_PORT", $sformatf("AXI4-Lite port open %0d edges after the reset was released", lite_edges));
    end
    if (lite_edges == 4 || lite_edges == 5) begin
      lite_opened = lite_opened || (s_axil_arready_seen === 1'b1 && s_axil_awready_seen === 1'b1 && s_axil_wready_seen === 1'b1);
    end
    if (lite_edges == 5 && !lite_opened) begin
      report("RESET_PORT", "AXI4-Lite readies not all high 5 edges after the reset was released");
    end
  end

  // RESETS
  task automatic power_on_reset();
    #(period_ns * 0.2);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #(period_ns * 0.4);
    lite_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
  endtask

  // Resets are asserted and released between clock edges.
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic lite_reset_assert();
    @(posedge lite_clk);
    #(period_ns * 0.3);
    lite_rst_n = 1'b0;
  endtask

  task automatic lite_reset_release();
    #(period_ns * 0.4);
    lite_rst_n = 1'b1;
    enable_expected = 1'b1;
  endtask

  // QUADS
  function automatic logic [LINE_W-1:0] fresh_line(int bank, int set, int latency_class = 0);
    fresh_tag++;
    return make_line(bank, set, fresh_tag, latency_class);
  endfunction

  task automatic send(quad_t quad, int gap = 0);
    source.push(quad, gap);
  endtask

  // Keeps the source queue short, so that traffic follows the test's own pace.
  task automatic send_paced(quad_t quad, int gap = 0, int depth = 4);
    while (source.queue.size() >= depth) begin
      @(posedge clk);
    end
    source.push(quad, gap);
  endtask

  function automatic bit drained();
    return source.empty() && reference.in_flight == 0 && l2.read_order.size() == 0
           && l2.stray_queue.size() == 0 && !l2.beat_valid;
  endfunction

  task automatic wait_drained(int limit = 6000, int settle = 16);
    int start;
    start = int'(cycle);
    while (!drained()) begin
      @(posedge clk);
      if (int'(cycle) - start > limit) begin
        report("DRAIN", $sformatf("after %0d cycles: %0d quads in flight, %0d queued, %0d reads at the L2",
                                  limit, reference.in_flight, source.queue.size(), l2.read_order.size()));
        return;
      end
    end
    repeat (settle) @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until a warp has returned a number of quads, within a limit.
  task automatic wait_warp(int warp, int count, int limit, string check);
    int start;
    start = int'(cycle);
    while (reference.warp_out_count[warp] < count) begin
      @(posedge clk);
      if (int'(cycle) - start > limit) begin
        report(check, $sformatf("warp %0d returned %0d of %0d quads within %0d cycles",
                                warp, reference.warp_out_count[warp], count, limit));
        return;
      end
    end
  endtask

  // Sends quads that touch every given line once, and waits for them.
  task automatic warm(logic [LINE_W-1:0] lines [$]);
    quad_lines_t quad_lines;
    for (int i = 0; i < lines.size(); i += PIXELS) begin
      for (int p = 0; p < PIXELS; p++) begin
        quad_lines[p] = lines[(i + p < lines.size()) ? i + p : i];
      end
      send(quad_of(i / PIXELS, quad_lines));
    end
    wait_drained();
  endtask

  function automatic quad_t random_quad(int warp, int fresh_percent, int conflict_percent, int merge_percent,
                                        int error_percent, int class_limit);
    return random_quad_from(warp, fresh_percent, conflict_percent, merge_percent, error_percent, class_limit,
                            reserve_stray_zone, fresh_tag);
  endfunction

  task automatic random_traffic(int count, int warps, int fresh_percent, int conflict_percent, int merge_percent,
                                int error_percent, int class_limit, int max_gap);
    for (int i = 0; i < count; i++) begin
      send_paced(random_quad(random_below(warps), fresh_percent, conflict_percent, merge_percent,
                             error_percent, class_limit), random_below(max_gap + 1));
    end
  endtask

  // REGISTER ACCESS
  task automatic wait_lite(int tag, string what);
    int count;
    count = 0;
    while (!lite.result_done[tag]) begin
      @(posedge lite_clk);
      count++;
      if (count > 3000) begin
        report("LITE", $sformatf("no response to %s within %0d lite cycles", what, count));
        return;
      end
    end
  endtask

  task automatic lite_read(logic [LITE_ADDR_W-1:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int tag;
    tag = lite.post_read(addr);
    wait_lite(tag, $sformatf("read of %h", addr));
    data = lite.result_data[tag];
    resp = lite.result_resp[tag];
    if (lite.result_dropped[tag] || !lite.result_done[tag]) begin
      resp = 2'bxx;
    end
  endtask

  task automatic lite_write(logic [LITE_ADDR_W-1:0] addr, logic [31:0] data, logic [3:0] strb,
                            output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0);
    int tag;
    tag = lite.post_write(addr, data, strb, aw_delay, w_delay);
    wait_lite(tag, $sformatf("write of %h", addr));
    resp = lite.result_resp[tag];
    if (lite.result_dropped[tag] || !lite.result_done[tag]) begin
      resp = 2'bxx;
    end
  endtask

  task automatic expect_read(logic [LITE_ADDR_W-1:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFFFFFF,
                             int expected_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    lite_read(addr, data, resp);
    if (resp !== 2'(expected_resp)) begin
      report("REGISTER", $sformatf("read of %h: response %b, expected %b", addr, resp, 2'(expected_resp)));
    end else if ((data & mask) !== (expected & mask)) begin
      report("REGISTER", $sformatf("read of %h: %h, expected %h under mask %h", addr, data, expected, mask));
    end
  endtask

  task automatic expect_write(logic [LITE_ADDR_W-1:0] addr, logic [31:0] data, logic [3:0] strb,
                              int expected_resp = OKAY, int aw_delay = 0, int w_delay = 0);
    logic [1:0] resp;
    lite_write(addr, data, strb, resp, aw_delay, w_delay);
    if (addr[LITE_ADDR_W-1:2] == REG_CONTROL[LITE_ADDR_W-1:2] && strb[0] && resp === 2'b00) begin
      enable_expected = data[0];
    end
    if (resp !== 2'(expected_resp)) begin
      report("REGISTER", $sformatf("write of %h to %h: response %b, expected %b", data, addr, resp, 2'(expected_resp)));
    end
  endtask

  // COUNTERS
  function automatic void bench_counts(output int counts [COUNTERS]);
    counts[0] = source.accepted;
    counts[1] = 0;
    counts[2] = 0;
    counts[3] = l2.rlast_count;
    counts[4] = l2.error_beats;
    counts[5] = l2.stray_beats;
    counts[6] = source.stalls;
  endfunction

  task automatic read_counters(output int counts [COUNTERS]);
    logic [31:0] data;
    logic [1:0] resp;
    for (int i = 0; i < COUNTERS; i++) begin
      lite_read(REG_QUADS + 12'(4 * i), data, resp);
      if (resp !== 2'b00) begin
        report("REGISTER", $sformatf("read of %s: response %b", counter_name(i), resp));
      end
      counts[i] = int'(data);
    end
  endtask

  // RAM ENABLES
  // Every pixel hits once. Its hit reads RAM A if one of its offsets is below 8 and RAM B if one
  // is 8 or above, and its texel set is written to both return RAMs and read back from both.
  function automatic void count_ram_work(logic [PIXELS*TEXELS*OFFSET_W-1:0] offsets);
    bit lower;
    bit upper;
    for (int p = 0; p < PIXELS; p++) begin
      lower = 1'b0;
      upper = 1'b0;
      for (int t = 0; t < TEXELS; t++) begin
        if (offsets[(p * TEXELS + t) * OFFSET_W + OFFSET_W - 1]) begin
          upper = 1'b1;
        end else begin
          lower = 1'b1;
        end
      end
      line_reads_due += int'(lower) + int'(upper);
      return_accesses_due += 2;
    end
  endfunction

  // Every fill beat that is not stray writes one line RAM.
  function automatic void ram_counts(output int seen [4], output int due [4]);
    seen[0] = line_ram_reads;
    seen[1] = line_ram_writes;
    seen[2] = return_ram_writes;
    seen[3] = return_ram_reads;
    due[0] = line_reads_due;
    due[1] = l2.beat_count - l2.stray_beats;
    due[2] = return_accesses_due;
    due[3] = return_accesses_due;
  endfunction

  function automatic void check_ram_enables();
    int seen [4];
    int due [4];
    string names [4];
    if (ram_monitors_expected == 0) begin
      return;
    end
    names = '{"line RAM reads", "line RAM writes", "return RAM writes", "return RAM reads"};
    ram_counts(seen, due);
    for (int i = 0; i < 4; i++) begin
      if (seen[i] - ram_base_seen[i] != due[i] - ram_base_due[i]) begin
        report("RAM_ENABLE", $sformatf("%0d %s since the last check, expected %0d", seen[i] - ram_base_seen[i],
                                       names[i], due[i] - ram_base_due[i]));
      end
    end
    ram_base_seen = seen;
    ram_base_due = due;
  endfunction

  // Takes the baseline at a quiet point. With zero_expected the counters must read zero.
  task automatic take_baseline(bit zero_expected = 1'b0);
    read_counters(base_dut);
    bench_counts(base_bench);
    ram_counts(ram_base_seen, ram_base_due);
    if (zero_expected) begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (base_dut[i] != 0) begin
          report("COUNTER", $sformatf("%s reads %0d after the core reset", counter_name(i), base_dut[i]));
        end
      end
    end
  endtask

  // Compares the counters' growth since the baseline with the bench's own counts, at a quiet point.
  task automatic check_counters(int expect_hits = -1, int expect_misses = -1);
    int now_dut [COUNTERS];
    int now_bench [COUNTERS];
    int delta [COUNTERS];
    int expected [COUNTERS];
    read_counters(now_dut);
    bench_counts(now_bench);
    for (int i = 0; i < COUNTERS; i++) begin
      delta[i] = now_dut[i] - base_dut[i];
      expected[i] = now_bench[i] - base_bench[i];
    end
    expected[1] = (expect_hits >= 0) ? expect_hits : delta[1];
    expected[2] = (expect_misses >= 0) ? expect_misses : delta[2];
    for (int i = 0; i < COUNTERS; i++) begin
      if (delta[i] != expected[i]) begin
        report("COUNTER", $sformatf("%s grew by %0d, expected %0d", counter_name(i), delta[i], expected[i]));
      end
    end
    if (delta[1] + delta[2] != PIXELS * delta[0]) begin
      report("COUNTER", $sformatf("HITS %0d plus MISSES %0d is not four per quad (%0d quads)", delta[1], delta[2], delta[0]));
    end
    base_dut = now_dut;
    base_bench = now_bench;
    check_ram_enables();
  endtask

  // STATUS at a quiet point: IDLE unless reads are counted as outstanding.
  task automatic check_status_quiet();
    logic [31:0] data;
    logic [1:0] resp;
    logic [7:0] outstanding;
    outstanding = 8'(l2.outstanding);
    lite_read(REG_STATUS, data, resp);
    if (resp !== 2'b00) begin
      report("STATUS", $sformatf("read response %b", resp));
    end else if (data[15:8] !== outstanding || data[1] !== 1'b0 || data[0] !== (outstanding == 8'd0)) begin
      report("STATUS", $sformatf("STATUS %h when quiet, expected OUTSTANDING %0d INVALIDATING 0 IDLE %b",
                                 data, outstanding, outstanding == 8'd0));
    end
  endtask

  // STATUS in traffic: OUTSTANDING must lie within the bench's count over the read.
  task automatic check_status_busy();
    logic [31:0] data;
    logic [1:0] resp;
    outstanding_min = l2.outstanding;
    outstanding_max = l2.outstanding;
    outstanding_window = 1'b1;
    repeat (8) @(posedge clk);
    lite_read(REG_STATUS, data, resp);
    @(posedge clk);
    outstanding_window = 1'b0;
    if (resp !== 2'b00) begin
      report("STATUS", $sformatf("read response %b", resp));
    end else begin
      if (int'(data[15:8]) < outstanding_min || int'(data[15:8]) > outstanding_max) begin
        report("STATUS", $sformatf("OUTSTANDING %0d outside %0d..%0d over the read", data[15:8], outstanding_min, outstanding_max));
      end
      if (outstanding_min > 0 && data[0] !== 1'b0) begin
        report("STATUS", "IDLE set while line reads were outstanding");
      end
    end
  endtask

  // Bookkeeping once every invalidate started has been answered.
  task automatic invalidate_answered(int version);
    logic [LINE_W-1:0] lines [$];
    l2.invalidates_done = l2.invalidates_started;
    reference.lines_in_flight(lines);
    foreach (lines[i]) begin
      l2.lagging_lines[lines[i]] = 1'b1;
    end
    reference.min_version = version;
  endtask

  // Invalidate-all through CONTROL. Quads accepted after the response must see the image it names.
  task automatic invalidate_all(bit change_memory, bit check_response = 1'b1);
    int version;
    logic [1:0] resp;
    if (change_memory) begin
      l2.version++;
      reference.max_version = l2.version;
    end
    version = l2.version;
    l2.invalidates_started++;
    lite_write(REG_CONTROL, 32'h3, 4'h1, resp);
    if (check_response && resp !== 2'b00) begin
      report("INVALIDATE", $sformatf("write response %b", resp));
    end
    @(posedge clk);
    if (resp === 2'b00) begin
      invalidate_answered(version);
    end else begin
      l2.invalidates_done = l2.invalidates_started;
    end
  endtask

  // Checks that the port accepts no quad over a window.
  task automatic expect_no_accept(int cycles, string check);
    int count_before;
    count_before = port_in_count;
    wait_cycles(cycles);
    if (port_in_count != count_before) begin
      report(check, $sformatf("%0d quads accepted over %0d cycles", port_in_count - count_before, cycles));
    end
  endtask

  // TESTS
  // Sends two lines on every bank, in four quads, and normally waits for them.
  task automatic send_banks(logic [LINE_W-1:0] lines [NUM_BANKS], int warp, logic [LINE_W-1:0] more [NUM_BANKS],
                            bit wait_for_them = 1'b1);
    send(quad_of(warp, lines_of(lines[0], lines[1], lines[2], lines[3])));
    send(quad_of(warp + 1, lines_of(lines[4], lines[5], lines[6], lines[7])));
    send(quad_of(warp + 2, lines_of(more[0], more[1], more[2], more[3])));
    send(quad_of(warp + 3, lines_of(more[4], more[5], more[6], more[7])));
    if (wait_for_them) begin
      wait_drained(6000, 2);
    end
  endtask

  // PSEUDO-LRU OF ONE SET
  // Bit 0 names the half of the next victim, bits 1 and 2 the way within the lower and upper half.
  function automatic logic [2:0] plru_touch(logic [2:0] tree, int way);
    tree[0] = !way[1];
    if (way[1]) begin
      tree[2] = !way[0];
    end else begin
      tree[1] = !way[0];
    end
    return tree;
  endfunction

  function automatic int plru_victim(logic [2:0] tree);
    return tree[0] ? 2 + int'(tree[2]) : int'(tree[1]);
  endfunction

  task automatic change_memory();
    l2.version++;
    reference.max_version = l2.version;
  endtask

  // Lines of tag 'tag' in sets 0 to sets-1 of every bank, warmed into the cache.
  task automatic warm_banks(int sets, int tag);
    logic [LINE_W-1:0] lines [$];
    for (int s = 0; s < sets; s++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        lines.push_back(make_line(b, s, tag));
      end
    end
    warm(lines);
  endtask

  // WORKLOAD
  // A quad every cycle over all banks, one in eight missing on all four pixels, 32 warps in turn.
  task automatic run_workload();
    quad_lines_t lines;
    int hit_quads;
    int miss_quads;
    int base;
    int set;
    real rate;

    l2.base_latency = 40;
    ldst_toggle = 1'b1;

    // hit set: sets 0 to 7 of every bank, which the misses never touch
    warm_banks(8, 1);
    take_baseline();

    hit_quads = 0;
    miss_quads = 0;
    window_from = port_in_count + 300;
    window_to = port_in_count + 2300;
    for (int i = 0; i < 2600; i++) begin
      if (i % 8 == 7) begin
        base = ((i / 8) % 2) * 4;
        set = 8 + (i / 16) % 8;
        for (int p = 0; p < PIXELS; p++) begin
          lines[p] = fresh_line(base + p, set);
        end
        miss_quads++;
      end else begin
        base = (i % 2) * 4;
        for (int p = 0; p < PIXELS; p++) begin
          lines[p] = make_line(base + p, random_below(8), 1);
        end
        hit_quads++;
      end
      send_paced(quad_of(i % NUM_WARPS, lines));
    end
    wait_drained();
    ldst_toggle = 1'b0;

    if (window_end_cycle <= window_start_cycle) begin
      report("WORKLOAD", "the measurement window was never closed");
    end else begin
      rate = real'(window_end_out - window_start_out) / real'(window_end_cycle - window_start_cycle);
      $display("FIGURE hit_quads_per_cycle %0.3f", rate);
      $display("FIGURE workload_window_start_ns %0.1f", window_start_ns);
      $display("FIGURE workload_window_end_ns %0.1f", window_end_ns);
    end
    check_counters(PIXELS * hit_quads, PIXELS * miss_quads);
  endtask

  // LATENCY
  // Single quads of hits on four banks, each sent when the last has returned.
  task automatic run_latency();
    quad_lines_t lines;
    int count_before;
    int start;
    int stalls;
    int first_out;

    warm_banks(2, 2);
    take_baseline();

    reference.measure_latency = 1'b1;
    for (int i = 0; i < 32; i++) begin
      for (int p = 0; p < PIXELS; p++) begin
        lines[p] = make_line((i + 2 * p) % NUM_BANKS, random_below(2), 2);
      end
      count_before = reference.quads_out_total;
      start = int'(cycle);
      send(quad_of(i, lines));
      while (reference.quads_out_total == count_before && int'(cycle) - start < 200) begin
        @(posedge clk);
      end
      wait_cycles(3 + random_below(4));
    end
    reference.measure_latency = 1'b0;

    if (reference.latency_count != 32) begin
      report("LATENCY", $sformatf("%0d of 32 quads returned", reference.latency_count));
    end else begin
      $display("FIGURE hit_latency_cycles %0d", reference.latency_max);
    end
    check_counters(32 * PIXELS, 0);

    // spread hits: one quad accepted and one leaving every cycle
    stalls = source.stalls;
    count_before = port_out_count;
    out_mark = port_out_count;
    for (int i = 0; i < 200; i++) begin
      for (int p = 0; p < PIXELS; p++) begin
        lines[p] = make_line(((i % 2) * 4 + p) % NUM_BANKS, random_below(2), 2);
      end
      send_paced(quad_of(i % NUM_WARPS, lines), 0, 8);
    end
    wait_drained();
    first_out = out_mark_cycle;
    if (source.stalls != stalls) begin
      report("THROUGHPUT", $sformatf("quad_in_ready low for %0d cycles under spread hits", source.stalls - stalls));
    end
    if (port_out_count - count_before != 200 || last_out_cycle - first_out != 199) begin
      report("THROUGHPUT", $sformatf("200 spread hits left over %0d cycles", last_out_cycle - first_out + 1));
    end
    check_counters(200 * PIXELS, 0);
  endtask

  // MISSES
  task automatic run_misses();
    logic [LINE_W-1:0] shared;
    logic [LINE_W-1:0] merged;
    logic [LINE_W-1:0] first;
    logic [LINE_W-1:0] touched [NUM_BANKS];
    logic [LINE_W-1:0] other [NUM_BANKS];
    logic [LINE_W-1:0] newest [NUM_BANKS];
    logic [LINE_W-1:0] touched_high [NUM_BANKS];
    logic [LINE_W-1:0] other_high [NUM_BANKS];
    logic [LINE_W-1:0] newest_high [NUM_BANKS];
    logic [LINE_W-1:0] previous_touched [NUM_BANKS];
    logic [LINE_W-1:0] previous_newest [NUM_BANKS];
    logic [LINE_W-1:0] group_lines [5];
    logic [LINE_W-1:0] grid [NUM_SETS][NUM_BANKS];
    logic [LINE_W-1:0] grid_lines [$];
    logic [LINE_W-1:0] way_line [NUM_SETS][NUM_BANKS][NUM_WAYS];
    logic [2:0] tree [NUM_SETS][NUM_BANKS];
    int fetched [NUM_SETS][NUM_BANKS][NUM_WAYS];
    int touch_order [4][2];
    int victim;
    int ars;
    int hits;
    int misses;
    int start;
    int out_before;

    l2.base_latency = 30;
    l2.latency_step = 7;
    l2.interleave = 1'b1;
    l2.arready_percent = 70;

    // merged misses: four pixels on one line, two pixels on one line, one line over four quads
    shared = fresh_line(2, 3);
    send(quad_of(0, lines_of(shared, shared, shared, shared)));
    merged = fresh_line(4, 5);
    send(quad_of(1, lines_of(merged, merged, fresh_line(5, 5), fresh_line(6, 5))));
    shared = fresh_line(1, 7, 3);
    for (int k = 0; k < 4; k++) begin
      send(quad_of(2 + k, lines_of(shared, fresh_line(2 + k, 1), fresh_line(3 + k, 1), fresh_line(4 + k, 2))), k);
    end
    ars = l2.ar_count;
    wait_drained();
    if (l2.ar_count - ars != 1 + 3 + 1 + 12) begin
      report("MERGE", $sformatf("%0d line requests for 17 distinct lines", l2.ar_count - ars));
    end
    check_counters(0, 6 * PIXELS);

    // every way of a set pending or held: seven lines of bank 1 set 9, one asked twice
    warm_banks(4, 3);
    take_baseline();
    l2.latency_step = 50;
    l2.set_outstanding_max = 0;
    first = fresh_line(1, 9, 2);
    send(quad_of(8, lines_of(first, make_line(2, 0, 3), make_line(3, 1, 3), make_line(4, 2, 3))), 1);
    for (int i = 1; i < 7; i++) begin
      send(quad_of(8 + i, lines_of(fresh_line(1, 9, 2), make_line(2, 3, 3), make_line(3, 0, 3), make_line(4, 1, 3))), 1);
    end
    send(quad_of(15, lines_of(first, make_line(5, 0, 3), make_line(6, 1, 3), make_line(7, 2, 3))));
    send(quad_of(16, lines_of(fresh_line(1, 10, 2), fresh_line(1, 10, 2), fresh_line(1, 10, 2), fresh_line(1, 10, 2))));
    send(quad_of(17, lines_of(fresh_line(1, 10, 2), fresh_line(1, 10, 2), make_line(2, 1, 3), make_line(3, 2, 3))));
    wait_drained();
    if (l2.set_outstanding_max < NUM_WAYS) begin
      report("FULL_SET", $sformatf("at most %0d reads out on one set, expected all %0d ways", l2.set_outstanding_max, NUM_WAYS));
    end
    check_counters(8 * 3 + 2, 8 + 4 + 2);

    // wake of an entry with no way, and each way held until its replay: four lines of bank 0 set 3
    // pending with the reads held, a fifth line parked with no way, then the four returned
    l2.latency_step = 0;
    l2.base_latency = 20;
    l2.interleave = 1'b1;
    ars = l2.ar_count;
    for (int i = 0; i < 5; i++) begin
      group_lines[i] = fresh_line(0, 3);
    end
    l2.r_hold = 1'b1;
    for (int i = 0; i < 5; i++) begin
      send(quad_of(0, lines_of(group_lines[i], make_line(1, i % 4, 3), make_line(2, 0, 3), make_line(3, 1, 3))), 2);
    end
    wait_cycles(80);
    if (l2.ar_count - ars != NUM_WAYS) begin
      report("NO_WAY", $sformatf("%0d line requests with every way of the set pending, expected %0d", l2.ar_count - ars, NUM_WAYS));
    end
    l2.r_hold = 1'b0;
    wait_drained();
    if (l2.ar_count - ars != 5) begin
      report("NO_WAY", $sformatf("%0d line requests for five lines of one set, expected 5", l2.ar_count - ars));
    end
    check_counters(15, 5);

    // a request with no way behind a stream of misses into its set: it must return, however late,
    // since new requests can take each freed way first
    reference.progress_limit = 20000;
    for (int round = 0; round < 2; round++) begin
      l2.base_latency = round ? 40 : 10;
      first = fresh_line(0, 0);
      start = int'(cycle);
      for (int i = 0; i < 30; i++) begin
        send_paced(quad_of(1, lines_of(fresh_line(0, 0), fresh_line(0, 0), fresh_line(0, 0), fresh_line(0, 0))));
        if (i == 2) begin
          out_before = reference.warp_out_count[0];
          send(quad_of(0, lines_of(first, make_line(1, 0, 3), make_line(2, 1, 3), make_line(3, 2, 3))));
        end
      end
      wait_drained();
      if (reference.warp_out_count[0] != out_before + 1) begin
        report("NO_WAY", "the quad behind the stream did not return");
      end
      $display("NOTE a request with no way in a stream of misses to its set, L2 latency %0d: the stream took %0d cycles",
               l2.base_latency, int'(cycle) - start);
    end
    reference.progress_limit = 3000;
    check_counters();

    // pseudo-LRU: the way touched last in a set is never the victim of its next miss. Sets s and
    // s + 8 of every bank go together. Each round's miss is followed by a hit on the touched line
    // while the miss's fill is still pending, then by hits in another set.
    l2.base_latency = 30;
    l2.latency_step = 0;
    l2.arready_percent = 100;
    hits = 0;
    misses = 0;
    for (int set = 0; set < NUM_SETS / 2; set++) begin
      // three other lines, then the touched one, so that every way holds a line
      for (int k = 0; k < NUM_WAYS; k++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          other[b] = fresh_line(b, set);
          other_high[b] = fresh_line(b, set + NUM_SETS / 2);
        end
        send_banks(other, 4, other_high);
        misses += 16;
      end
      touched = other;
      touched_high = other_high;
      for (int round = 0; round < 4; round++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          newest[b] = fresh_line(b, set);
          newest_high[b] = fresh_line(b, set + NUM_SETS / 2);
        end
        send_banks(newest, 16, newest_high, 1'b0);
        wait_cycles(10);
        send_banks(touched, 8, touched_high);
        misses += 16;
        hits += 16;
        if (set > 0) begin
          send_banks((round % 2) ? previous_newest : previous_touched, 12, (round % 2) ? previous_touched : previous_newest);
          hits += 16;
        end
      end
      send_banks(touched, 8, touched_high);
      hits += 16;
      previous_touched = touched;
      previous_newest = newest;
    end
    wait_drained();
    check_counters(hits, misses);

    // exact victims in every set of every bank. The tree is followed as the Victim rule of the bank
    // gives it: four misses fill each set, hits reorder it, and each set's misses and hits are mixed
    // with those of the bank's other sets, which must leave its tree alone. Every step sends one
    // line of each set and bank and waits for it, so the order within a set is known.
    l2.interleave = 1'b0;
    for (int k = 0; k < NUM_WAYS; k++) begin
      grid_lines.delete();
      for (int s = 0; s < NUM_SETS; s++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          grid[s][b] = fresh_line(b, s);
          grid_lines.push_back(grid[s][b]);
        end
      end
      warm(grid_lines);
      for (int s = 0; s < NUM_SETS; s++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          fetched[s][b][k] = int'(l2.line_id[grid[s][b]][WAY_W-1:0]);
          way_line[s][b][fetched[s][b][k]] = grid[s][b];
        end
      end
    end
    for (int s = 0; s < NUM_SETS; s++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        // Four misses into an idle set take four ways, each in the half that the one before left.
        if (fetched[s][b][1] / 2 == fetched[s][b][0] / 2 || fetched[s][b][2] != (fetched[s][b][0] ^ 1)
            || fetched[s][b][3] != (fetched[s][b][1] ^ 1)) begin
          report("VICTIM", $sformatf("bank %0d set %0d filled ways %0d %0d %0d %0d in turn", b, s,
                                     fetched[s][b][0], fetched[s][b][1], fetched[s][b][2], fetched[s][b][3]));
        end
        tree[s][b] = 3'b000;
        for (int k = 0; k < NUM_WAYS; k++) begin
          tree[s][b] = plru_touch(tree[s][b], fetched[s][b][k]);
        end
      end
    end
    touch_order = '{'{2, 0}, '{1, 3}, '{3, 2}, '{0, 1}};
    for (int round = 0; round < 4; round++) begin
      // hits on two ways, in an order that turns with the set
      for (int h = 0; h < 2; h++) begin
        grid_lines.delete();
        for (int s = 0; s < NUM_SETS; s++) begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            victim = touch_order[(round + s) % 4][h];
            grid_lines.push_back(way_line[s][b][victim]);
            tree[s][b] = plru_touch(tree[s][b], victim);
          end
        end
        warm(grid_lines);
      end

      // the next miss of every set
      grid_lines.delete();
      for (int s = 0; s < NUM_SETS; s++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          grid[s][b] = fresh_line(b, s);
          grid_lines.push_back(grid[s][b]);
        end
      end
      warm(grid_lines);
      for (int s = 0; s < NUM_SETS; s++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          victim = int'(l2.line_id[grid[s][b]][WAY_W-1:0]);
          if (victim != plru_victim(tree[s][b])) begin
            report("VICTIM", $sformatf("bank %0d set %0d round %0d: miss filled way %0d, expected way %0d", b, s,
                                       round, victim, plru_victim(tree[s][b])));
          end
          way_line[s][b][victim] = grid[s][b];
          tree[s][b] = plru_touch(tree[s][b], victim);
        end
      end
    end
    l2.interleave = 1'b1;
    check_counters(8 * NUM_SETS * NUM_BANKS, 8 * NUM_SETS * NUM_BANKS);

    // random hits, misses, merges and evictions with jittered latency and idle beats
    l2.base_latency = 30;
    l2.latency_step = 7;
    l2.arready_percent = 70;
    l2.latency_jitter = 20;
    l2.r_idle_percent = 10;
    random_traffic(500, 16, 20, 20, 15, 0, 3, 2);
    wait_drained();
    check_counters();
  endtask

  // BANK CONFLICT STREAM
  // Queues every quad at once, so quad_in_valid stays high, and times the acceptances. Each quad
  // hits with k pixels on bank 3, on k lines or on one, and its other pixels on other banks. After
  // the first quads, which fill the skid queue, one quad must be accepted every k cycles.
  task automatic conflict_stream(int k, int skip, int gaps);
    quad_lines_t lines;
    int count;
    int other;
    int accepted [$];
    int elapsed;
    int valid_low;
    int wrong_gaps;
    int first_wrong;
    int span;
    real rate;

    count = skip + 1 + gaps;
    for (int i = 0; i < count; i++) begin
      other = 0;
      for (int p = 0; p < PIXELS; p++) begin
        if ((p + i) % PIXELS < k && i % 2 == 0) begin
          lines[p] = make_line(3, (i + 5 * p) % NUM_SETS, 1 + (i + p) % 2);
        end else if ((p + i) % PIXELS < k) begin
          lines[p] = make_line(3, i % NUM_SETS, 1 + (i / 2) % 2);
        end else begin
          lines[p] = make_line((4 + (i + other) % 7) % NUM_BANKS, 14, 1);
          other++;
        end
      end
      send(quad_of(i % NUM_WARPS, lines));
    end

    // acceptance cycles, with the bench's own transfer rule
    elapsed = 0;
    valid_low = 0;
    while (accepted.size() < count && elapsed < 16 * k * count) begin
      @(posedge clk);
      if (quad_in_valid === 1'b1 && quad_in_ready_seen === 1'b1) begin
        accepted.push_back(elapsed);
      end else if (quad_in_valid !== 1'b1 && accepted.size() > 0) begin
        valid_low++;
      end
      elapsed++;
    end
    if (accepted.size() < count) begin
      report("CONFLICT_RATE", $sformatf("%0d pixels on one bank: %0d of %0d quads accepted in %0d cycles",
                                        k, accepted.size(), count, elapsed));
      return;
    end
    if (valid_low > 0) begin
      report("CONFLICT_RATE", $sformatf("%0d pixels on one bank: quad_in_valid low in %0d cycles of the stream", k, valid_low));
    end

    // steady state
    wrong_gaps = 0;
    first_wrong = 0;
    for (int i = skip + 1; i < count; i++) begin
      if (accepted[i] - accepted[i - 1] != k) begin
        if (wrong_gaps == 0) begin
          first_wrong = accepted[i] - accepted[i - 1];
        end
        wrong_gaps++;
      end
    end
    span = accepted[count - 1] - accepted[skip];
    rate = real'(gaps) / real'(span);
    $display("FIGURE quads_per_cycle_%0d_on_one_bank %0.3f", k, rate);
    if (wrong_gaps > 0) begin
      report("CONFLICT_RATE", $sformatf("%0d pixels on one bank: %0d quads in %0d cycles (%0.3f a cycle), expected %0.3f, %0d of %0d gaps not %0d cycles, first %0d",
                                        k, gaps, span, rate, 1.0 / real'(k), wrong_gaps, gaps, k, first_wrong));
    end
  endtask

  // BANK CONFLICTS
  task automatic run_conflicts();
    logic [LINE_W-1:0] warm_lines [$];
    logic [LINE_W-1:0] fresh [4];
    int hits;

    l2.base_latency = 20;
    for (int s = 0; s < NUM_SETS; s++) begin
      warm_lines.push_back(make_line(3, s, 1));
      warm_lines.push_back(make_line(3, s, 2));
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      warm_lines.push_back(make_line(b, 14, 1));
    end
    warm(warm_lines);
    take_baseline();

    // hits with two, three and four pixels on one bank, and on one line
    hits = 0;
    for (int round = 0; round < 2; round++) begin
      send(quad_of(0, lines_of(make_line(3, 0, 1), make_line(3, 1, 1), make_line(0, 14, 1), make_line(1, 14, 1))));
      send(quad_of(1, lines_of(make_line(3, 2, 1), make_line(3, 3, 2), make_line(3, 4, 1), make_line(5, 14, 1))));
      send(quad_of(2, lines_of(make_line(3, 5, 1), make_line(3, 6, 2), make_line(3, 7, 1), make_line(3, 8, 2))));
      send(quad_of(3, lines_of(make_line(3, 9, 1), make_line(6, 14, 1), make_line(3, 9, 2), make_line(6, 14, 1))));
      send(quad_of(4, lines_of(make_line(3, 10, 1), make_line(3, 10, 1), make_line(3, 10, 1), make_line(3, 10, 1))));
      send(quad_of(5, lines_of(make_line(3, 11, 1), make_line(3, 11, 2), make_line(2, 14, 1), make_line(4, 14, 1))));
      send(quad_of(6, lines_of(make_line(7, 14, 1), make_line(3, 12, 1), make_line(3, 13, 2), make_line(3, 12, 2))));
      hits += 7 * PIXELS;
    end
    wait_drained();
    check_counters(hits, 0);

    // the same shapes missing
    for (int k = 0; k < 4; k++) begin
      fresh[k] = fresh_line(6, 9);
    end
    send(quad_of(8, lines_of(fresh[0], fresh[1], fresh_line(0, 9), fresh_line(1, 9))));
    send(quad_of(9, lines_of(fresh_line(6, 10), fresh_line(6, 11), fresh_line(6, 12), fresh_line(2, 9))));
    send(quad_of(10, lines_of(fresh_line(6, 1), fresh_line(6, 2), fresh_line(6, 3), fresh_line(6, 4))));
    send(quad_of(11, lines_of(fresh[2], fresh[2], fresh[3], fresh[3])));
    send(quad_of(12, lines_of(fresh_line(4, 9), fresh_line(5, 9), fresh_line(4, 9), fresh_line(5, 9))));
    wait_drained();
    check_counters(0, 5 * PIXELS);

    // random conflicting stream
    random_traffic(300, 32, 15, 60, 10, 0, 1, 0);
    wait_drained();
    check_counters();

    // held streams of hits, k pixels on one bank
    warm(warm_lines);
    take_baseline();
    hits = 0;
    for (int k = 2; k <= PIXELS; k++) begin
      conflict_stream(k, 8, 32);
      hits += (8 + 1 + 32) * PIXELS;
    end
    wait_drained();
    check_counters(hits, 0);
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    logic [AXI_ID_W-1:0] id;
    quad_lines_t lines;
    int stalls_before;
    int out_before [NUM_WARPS];
    int sent [NUM_WARPS];

    l2.base_latency = 40;
    l2.interleave = 1'b1;
    reserve_stray_zone = 1'b1;
    warm_banks(2, 9);

    // back-to-back releases of spread hits into a full output queue, then ready one cycle in five
    for (int round = 0; round < 2; round++) begin
      out_ready_mode = round ? 1 : 3;
      out_ready_percent = 20;
      for (int i = 0; i < 48; i++) begin
        for (int p = 0; p < PIXELS; p++) begin
          lines[p] = make_line(((i % 2) * 4 + p) % NUM_BANKS, random_below(2), 9);
        end
        send(quad_of(i % NUM_WARPS, lines));
      end
      wait_cycles(80);
      out_ready_mode = 0;
      wait_drained();
    end
    check_counters();

    // random quad_out_ready
    out_ready_mode = 1;
    out_ready_percent = 50;
    random_traffic(250, 32, 15, 10, 5, 0, 1, 0);
    wait_drained();
    check_counters();

    // quad_out_ready held low until the input stalls
    out_ready_mode = 3;
    stalls_before = source.stalls;
    for (int i = 0; i < 60; i++) begin
      send(random_quad(i % 32, 5, 20, 0, 0, 0));
    end
    wait_cycles(300);
    if (source.stalls == stalls_before) begin
      report("BACKPRESSURE", "quad_in_ready never fell with quad_out_ready held low");
    end
    out_ready_mode = 0;
    wait_drained();
    check_counters();

    // one quad out every second cycle while 32 warps keep sending, two-read quads among them
    out_ready_mode = 2;
    reference.progress_limit = 600;
    for (int w = 0; w < NUM_WARPS; w++) begin
      out_before[w] = reference.warp_out_count[w];
      sent[w] = 0;
    end
    for (int i = 0; i < 600; i++) begin
      send_paced(random_quad(i % NUM_WARPS, 10, 25, 5, 0, 1));
      sent[i % NUM_WARPS]++;
    end
    out_ready_mode = 0;
    wait_drained();
    for (int w = 0; w < NUM_WARPS; w++) begin
      if (reference.warp_out_count[w] - out_before[w] != sent[w]) begin
        report("PROGRESS", $sformatf("warp %0d returned %0d of %0d quads", w, reference.warp_out_count[w] - out_before[w], sent[w]));
      end
    end
    reference.progress_limit = 3000;
    check_counters();

    // arready at random, then held low while hits go on
    out_ready_mode = 1;
    out_ready_percent = 80;
    l2.arready_percent = 25;
    random_traffic(200, 16, 30, 10, 5, 0, 1, 1);
    l2.arready_hold = 1'b1;
    for (int i = 0; i < 40; i++) begin
      send(random_quad(i % 16, 40, 10, 5, 0, 1));
    end
    wait_cycles(150);
    l2.arready_hold = 1'b0;
    l2.arready_percent = 100;
    out_ready_mode = 0;
    wait_drained();
    check_counters();

    // everything at random: latency, return gaps, both readies, errors, invalidates, stray beats
    out_ready_mode = 1;
    for (int epoch = 0; epoch < 6; epoch++) begin
      l2.base_latency = 10 + random_below(80);
      l2.latency_step = random_below(20);
      l2.latency_jitter = random_below(30);
      l2.interleave = chance(50);
      l2.arready_percent = 40 + random_below(61);
      l2.r_idle_percent = random_below(30);
      out_ready_percent = 40 + random_below(61);
      random_traffic(100, 1 + random_below(32), random_below(40), random_below(40), random_below(20), random_below(5), 3,
                     random_below(3));
      if (epoch % 2 == 1) begin
        change_memory();
        for (int i = 0; i < 40; i++) begin
          send(random_quad(random_below(32), 20, 20, 10, 2, 3));
        end
        invalidate_all(1'b0);
      end
      id = {3'd7, 4'(12 + random_below(4)), 2'(random_below(4))};
      l2.push_stray(id, chance(50), chance(30) ? 2'b11 : 2'b00);
    end
    out_ready_mode = 0;
    l2.arready_percent = 100;
    l2.r_idle_percent = 0;
    wait_drained();
    check_counters();
    reserve_stray_zone = 1'b0;
  endtask

  // ERRORS AND STRAY BEATS
  task automatic run_errors();
    logic [LINE_W-1:0] error_line [4];
    logic [LINE_W-1:0] evicted;
    logic [LINE_W-1:0] good [8];
    logic [LINE_W-1:0] zone [$];
    logic [LINE_W-1:0] good_pair [2];
    logic [AXI_ID_W-1:0] id;

    l2.base_latency = 25;
    l2.latency_jitter = 10;
    l2.interleave = 1'b1;

    // every error kind next to good lines, then hits on the failed lines
    for (int k = 0; k < 4; k++) begin
      error_line[k] = make_line(k, 2, 50 + k, 0, k);
    end
    good_pair[0] = fresh_line(4, 2);
    good_pair[1] = fresh_line(5, 2);
    send(quad_of(0, lines_of(error_line[0], good_pair[0], error_line[1], good_pair[1])));
    send(quad_of(1, lines_of(error_line[2], error_line[3], fresh_line(6, 2), fresh_line(7, 2))));
    wait_drained();
    check_counters(0, 8);
    send(quad_of(2, lines_of(error_line[0], good_pair[0], error_line[1], good_pair[1])));
    send(quad_of(3, lines_of(error_line[3], error_line[2], good_pair[1], good_pair[0])));
    wait_drained();
    check_counters(8, 0);

    // a failed line evicted by good ones: the way's error bit must not stay
    evicted = make_line(2, 5, 60, 0, 2);
    send(quad_of(4, lines_of(evicted, evicted, fresh_line(3, 5), fresh_line(4, 5))));
    wait_drained();
    for (int i = 0; i < 8; i++) begin
      good[i] = fresh_line(2, 5);
    end
    send(quad_of(5, lines_of(good[0], good[1], good[2], good[3])));
    send(quad_of(5, lines_of(good[4], good[5], good[6], good[7])));
    wait_drained();
    send(quad_of(6, lines_of(good[4], good[5], good[6], good[7])));
    send(quad_of(6, lines_of(evicted, good[7], good[6], evicted)));
    wait_drained();
    check_counters();
    if (reference.error_pixels == 0) begin
      report("ERRORS", "no pixel returned with quad_out_error");
    end

    // stray beats on bank 7 sets 12 to 15, with valid and invalid ways, among fills of other lines
    for (int i = 0; i < 4; i++) begin
      zone.push_back(make_line(7, 12, 70 + i));
    end
    zone.push_back(make_line(7, 13, 74));
    zone.push_back(make_line(7, 13, 75));
    warm(zone);
    take_baseline();
    reserve_stray_zone = 1'b1;
    for (int i = 0; i < 300; i++) begin
      send_paced(random_quad(random_below(32), 20, 10, 10, 5, 1), random_below(2));
      if (i % 12 == 5) begin
        id = {3'd7, 4'(12 + random_below(4)), 2'(random_below(4))};
        l2.push_stray(id, chance(50), chance(25) ? 2'b10 : 2'b00);
      end
    end
    wait_drained();
    check_counters();
    if (l2.stray_beats == 0) begin
      report("STRAY", "no stray beat was sent");
    end
    send(quad_of(7, lines_of(zone[0], zone[1], zone[2], zone[3])));
    send(quad_of(8, lines_of(zone[4], zone[5], zone[0], zone[3])));
    wait_drained();
    check_counters(8, 0);
    reserve_stray_zone = 1'b0;
  endtask

  // REPLAY
  task automatic run_replay();
    logic [LINE_W-1:0] line;
    logic [LINE_W-1:0] bank_lines [$];
    quad_lines_t lines;
    int ars;
    int stalls;
    int count_before;
    int start;
    int latencies [2];
    int rounds;
    int bound;
    int worst;
    logic [LINE_W-1:0] probe [NUM_BANKS];
    logic [LINE_W-1:0] early_hit [NUM_BANKS];
    logic [LINE_W-1:0] same_set_hit [NUM_BANKS];
    logic [LINE_W-1:0] filler [NUM_BANKS];
    logic [LINE_W-1:0] crowd [5];
    logic [LINE_W-1:0] warm_lines [$];
    int out_before;
    int crowded;
    int group;

    warm_banks(4, 30);
    take_baseline();

    // a request parking on a way in the cycles around its last beat: swept over the wake cycle
    l2.base_latency = 30;
    for (int k = 0; k < 20; k++) begin
      line = fresh_line(k % NUM_BANKS, 4 + k % 12);
      ars = l2.ar_count;
      send(quad_of(k % 4, lines_of(line, make_line((k + 1) % NUM_BANKS, 0, 30), make_line((k + 2) % NUM_BANKS, 1, 30),
                                   make_line((k + 3) % NUM_BANKS, 2, 30))));
      start = int'(cycle);
      while (l2.ar_count == ars && int'(cycle) - start < 200) begin
        @(posedge clk);
      end
      start = int'(cycle);
      while (int'(cycle) - start < 21 + k) begin
        @(posedge clk);
      end
      send(quad_of(4 + k % 4, lines_of(line, line, make_line((k + 4) % NUM_BANKS, 3, 30), make_line((k + 5) % NUM_BANKS, 3, 30))));
      wait_drained();
    end
    check_counters();

    // fill beats of bank 2 meeting hits that read both halves of bank 2
    l2.base_latency = 15;
    for (int s = 0; s < 4; s++) begin
      bank_lines.push_back(make_line(2, s, 30));
    end
    for (int i = 0; i < 240; i++) begin
      lines[0] = bank_lines[random_below(4)];
      lines[1] = (i % 3 == 0) ? fresh_line(2, 4 + random_below(12)) : bank_lines[random_below(4)];
      lines[2] = make_line((i % 2) ? 3 : 5, random_below(4), 30);
      lines[3] = (i % 5 == 0) ? lines[1] : make_line((i % 2) ? 6 : 0, random_below(4), 30);
      send_paced(quad_of(i % 8, lines));
    end
    wait_drained();
    check_counters();

    // interleaved beats: many reads due together
    l2.base_latency = 30;
    l2.interleave = 1'b1;
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < PIXELS; p++) begin
        lines[p] = fresh_line((2 * i + p) % NUM_BANKS, 8 + p);
      end
      send(quad_of(8 + i, lines));
    end
    wait_drained();
    if (l2.interleaved_beats == 0) begin
      report("INTERLEAVE", "no beats of different reads were interleaved");
    end
    check_counters(0, 32);

    // full replay queue on one line: twelve quads of one warp on line X of bank 0, with X's read held
    l2.latency_step = 0;
    line = fresh_line(0, 5);
    ars = l2.ar_count;
    stalls = source.stalls;
    l2.r_hold = 1'b1;
    count_before = port_in_count;
    for (int i = 0; i < 12; i++) begin
      send(quad_of(3, lines_of(line, line, line, line)));
    end
    wait_cycles(150);
    if (source.stalls == stalls || port_in_count - count_before >= 12) begin
      report("REPLAY_FULL", $sformatf("%0d of 12 quads on one held line accepted, and quad_in_ready fell for %0d cycles",
                                      port_in_count - count_before, source.stalls - stalls));
    end
    l2.r_hold = 1'b0;
    wait_drained();
    if (l2.ar_count - ars != 1) begin
      report("REPLAY_FULL", $sformatf("%0d line requests for one line", l2.ar_count - ars));
    end
    check_counters();

    // full replay queue: 48 misses on bank 5
    l2.latency_step = 100;
    for (int b = 0; b < NUM_BANKS; b++) begin
      l2.bank_outstanding_max[b] = 0;
    end
    for (int i = 0; i < 12; i++) begin
      for (int p = 0; p < PIXELS; p++) begin
        lines[p] = fresh_line(5, (4 * i + p) % NUM_SETS, 2);
      end
      send(quad_of(i, lines));
    end
    wait_drained();
    if (l2.bank_outstanding_max[5] != REPLAY_DEPTH) begin
      report("REPLAY_FULL", $sformatf("bank 5 reached %0d misses outstanding, expected the replay depth %0d",
                                      l2.bank_outstanding_max[5], REPLAY_DEPTH));
    end
    check_counters(0, 48);
    l2.latency_step = 0;

    // every bank's queues filled in turn, with lines crowded into seven sets so that some park with no way
    l2.base_latency = 60;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < (REPLAY_DEPTH + REQ_QUEUE_DEPTH + 4) / PIXELS; i++) begin
        for (int p = 0; p < PIXELS; p++) begin
          lines[p] = fresh_line(b, (PIXELS * i + p + b) % 7);
        end
        send(quad_of(i, lines));
      end
      wait_drained(6000, 2);
    end
    check_counters(0, NUM_BANKS * PIXELS * ((REPLAY_DEPTH + REQ_QUEUE_DEPTH + 4) / PIXELS));

    // four banks flooded together until their request and replay queues are full, eight times
    // each, with one request before each flood so that the queues fill from every position
    for (int group = 0; group < 2; group++) begin
      for (int round = 0; round < REQ_QUEUE_DEPTH; round++) begin
        send(quad_of(round, lines_of(make_line(4 * group, round % 4, 30), make_line(4 * group + 1, 0, 30),
                                     make_line(4 * group + 2, 1, 30), make_line(4 * group + 3, 2, 30))));
        wait_drained(6000, 2);
        for (int i = 0; i < REPLAY_DEPTH + REQ_QUEUE_DEPTH && i < NUM_SLOTS; i++) begin
          for (int p = 0; p < PIXELS; p++) begin
            lines[p] = fresh_line(4 * group + p, (i + p + round) % NUM_SETS);
          end
          send(quad_of(i, lines));
        end
        wait_drained(6000, 2);
      end
    end
    check_counters();

    // no starvation in a crowded set: nine warps stream quads whose four pixels miss at new tags of
    // bank 0 set 0, so that the set's ways stay pending or held, later requests park with no way, and
    // fills free ways while new misses of the set keep arriving
    l2.interleave = 1'b0;
    latencies = '{10, 40};
    reference.measure_latency = 1'b1;
    worst = 0;
    foreach (latencies[k]) begin
      l2.base_latency = latencies[k];

      // With new requests held while an entry of the set has no way, a request is given a way after at
      // most 48 others (24 replay entries, 8 request-queue entries, three quads in the port register and
      // skid queue, three pixels of its own quad and the one later request that can pass it), served
      // four at a time by the set's ways, each line holding its way for the L2 latency and 20 cycles of
      // miss path and replay. Its own fetch is one round more, and four pixels on one bank add 18 cycles.
      rounds = (REPLAY_DEPTH + REQ_QUEUE_DEPTH + 4 * PIXELS + 1 + NUM_WAYS - 1) / NUM_WAYS + 1;
      bound = 18 + rounds * (l2.base_latency + 20);
      reference.latency_limit = bound;
      reference.latency_over = 0;
      reference.latency_max = 0;

      ars = l2.ar_count;
      for (int i = 0; i < 36; i++) begin
        for (int p = 0; p < PIXELS; p++) begin
          lines[p] = fresh_line(0, 0);
        end
        send_paced(quad_of(i % 9, lines));
      end
      wait_drained();
      if (l2.ar_count - ars != 36 * PIXELS) begin
        report("STARVATION", $sformatf("%0d line requests for %0d new lines", l2.ar_count - ars, 36 * PIXELS));
      end
      $display("NOTE L2 latency %0d: largest quad latency %0d cycles against a bound of %0d, %0d quads over it",
               l2.base_latency, reference.latency_max, bound, reference.latency_over);
      if (reference.latency_max > worst) begin
        worst = reference.latency_max;
      end
    end
    reference.latency_limit = 0;
    reference.measure_latency = 1'b0;
    $display("FIGURE starvation_latency_cycles %0d", worst);
    check_counters(0, 2 * 36 * PIXELS);

    // lines that stay valid through the two cases below
    l2.base_latency = 20;
    for (int b = 0; b < NUM_BANKS; b++) begin
      crowded = (2 * b + 4) % NUM_SETS;
      probe[b] = make_line(b, crowded + 1, 31);
      early_hit[b] = make_line(b, (crowded + 2) % NUM_SETS, 31);
      same_set_hit[b] = make_line(b, 3, 32);
      filler[b] = make_line(b, (crowded + 8) % NUM_SETS, 31);
      warm_lines.push_back(probe[b]);
      warm_lines.push_back(early_hit[b]);
      warm_lines.push_back(same_set_hit[b]);
      warm_lines.push_back(filler[b]);
    end
    warm(warm_lines);
    take_baseline();

    // an entry with no way holds only its own set: in each bank, with every read held, A to D take
    // the four ways of an even set, a hit between C and D leaves entry 3 free, and E parks with no
    // way in it. A later hit of the next set must return while E waits.
    for (int b = 0; b < NUM_BANKS; b++) begin
      crowded = (2 * b + 4) % NUM_SETS;
      for (int i = 0; i < 5; i++) begin
        crowd[i] = fresh_line(b, crowded);
      end
      l2.r_hold = 1'b1;
      send(quad_of(24, lines_of(crowd[0], crowd[1], crowd[2], filler[(b + 4) % NUM_BANKS])));
      send(quad_of(25, lines_of(early_hit[b], crowd[3], crowd[4], filler[(b + 4) % NUM_BANKS])));
      out_before = reference.warp_out_count[26];
      send(quad_of(26, lines_of(probe[b], filler[(b + 4) % NUM_BANKS], filler[(b + 5) % NUM_BANKS],
                                filler[(b + 6) % NUM_BANKS])), 20);
      wait_warp(26, out_before + 1, 150, "NO_WAY_HOLD");

      // A request of the crowded set on the pending line A waits at the head of the bank's request queue
      // while E has no way, and a later hit of the bank waits behind it.
      out_before = reference.warp_out_count[30];
      send(quad_of(29, lines_of(crowd[0], filler[(b + 4) % NUM_BANKS], filler[(b + 5) % NUM_BANKS],
                                filler[(b + 6) % NUM_BANKS])));
      send(quad_of(30, lines_of(early_hit[b], filler[(b + 4) % NUM_BANKS], filler[(b + 5) % NUM_BANKS],
                                filler[(b + 6) % NUM_BANKS])), 4);
      wait_cycles(100);
      if (reference.warp_out_count[30] != out_before) begin
        report("NO_WAY_HOLD", $sformatf("bank %0d returned a hit queued behind a request of a set with an entry parked with no way", b));
      end
      l2.r_hold = 1'b0;
      wait_drained(6000, 2);
    end
    check_counters();

    // a deep entry with a way holds no set: in each bank, with the read held, 23 requests on line X
    // of set 3 fill entries 0 to 22, all with X's way, and a hit in set 3 must return, since only an
    // entry with no way holds new requests of its set
    for (int b = 0; b < NUM_BANKS; b++) begin
      send(quad_of(27, lines_of(same_set_hit[b], filler[(b + 4) % NUM_BANKS], filler[(b + 5) % NUM_BANKS],
                                filler[(b + 6) % NUM_BANKS])));
      wait_drained(6000, 2);
      line = fresh_line(b, 3);
      l2.r_hold = 1'b1;
      for (int i = 0; i < 5; i++) begin
        send(quad_of(27, lines_of(line, line, line, line)));
      end
      send(quad_of(27, lines_of(line, line, line, filler[(b + 4) % NUM_BANKS])));
      out_before = reference.warp_out_count[28];
      send(quad_of(28, lines_of(same_set_hit[b], filler[(b + 4) % NUM_BANKS], filler[(b + 5) % NUM_BANKS],
                                filler[(b + 6) % NUM_BANKS])), 20);
      wait_warp(28, out_before + 1, 150, "DEEP_ENTRY");
      l2.r_hold = 1'b0;
      wait_drained(6000, 2);
    end
    check_counters(NUM_BANKS * (4 + 1 + 4), NUM_BANKS * 23);

    // entries with a way hold no set: with every read held, entries 0 to 15 of four banks park on new
    // lines, each in a set of its own that moves with the bank, and then a hit in every set of those
    // banks must return. Over the four rounds each of these entries parks in every set.
    for (int round = 0; round < 4; round++) begin
      group = round % 2;
      warm_lines.delete();
      for (int s = 0; s < NUM_SETS; s++) begin
        for (int p = 0; p < PIXELS; p++) begin
          warm_lines.push_back(make_line(PIXELS * group + p, s, 33));
        end
      end
      warm(warm_lines);
      l2.r_hold = 1'b1;
      for (int k = 0; k < NUM_SETS; k++) begin
        for (int p = 0; p < PIXELS; p++) begin
          lines[p] = fresh_line(PIXELS * group + p, (k - PIXELS * group - p - 8 * (round / 2) + 2 * NUM_SETS) % NUM_SETS);
        end
        send(quad_of(k, lines));
      end
      out_before = reference.quads_out_total;
      for (int s = 0; s < NUM_SETS; s++) begin
        send(quad_of(NUM_SETS + s, lines_of(warm_lines[PIXELS * s], warm_lines[PIXELS * s + 1], warm_lines[PIXELS * s + 2],
                                            warm_lines[PIXELS * s + 3])));
      end
      start = int'(cycle);
      while (reference.quads_out_total - out_before < NUM_SETS && int'(cycle) - start < 300) begin
        @(posedge clk);
      end
      if (reference.quads_out_total - out_before != NUM_SETS) begin
        report("WAY_HOLD", $sformatf("banks %0d to %0d returned %0d of %0d hits beside entries parked with a way",
                                     PIXELS * group, PIXELS * group + 3, reference.quads_out_total - out_before, NUM_SETS));
      end
      l2.r_hold = 1'b0;
      wait_drained(6000, 2);
    end
    check_counters();
  endtask

  // INVALIDATE-ALL
  task automatic run_invalidate();
    logic [LINE_W-1:0] pending [$];
    logic [LINE_W-1:0] line;
    int ars;
    quad_lines_t lines;
    quad_lines_t warm_quads [4];
    int tags [2];
    logic [LINE_W-1:0] other_line;
    logic [LINE_W-1:0] filler [$];
    logic [AXI_ID_W-1:0] ids [4];
    logic [AXI_ID_W-1:0] train_id;
    int plan [$];

    l2.base_latency = 60;
    l2.latency_jitter = 20;
    l2.interleave = 1'b1;
    random_traffic(100, 8, 10, 10, 5, 0, 1, 0);
    wait_drained();
    take_baseline();

    // requests parked on a discarded way replay onto the line's new pending way
    l2.base_latency = 150;
    l2.latency_jitter = 0;
    line = fresh_line(5, 9);
    ars = l2.ar_count;
    send(quad_of(0, lines_of(line, line, line, line)));
    send(quad_of(1, lines_of(line, line, line, line)), 2);
    wait_cycles(20);
    invalidate_all(1'b1);
    send(quad_of(2, lines_of(line, line, line, line)));
    wait_drained();
    if (l2.ar_count - ars != 2) begin
      report("INVALIDATE", $sformatf("%0d line requests for one line across an invalidate, expected 2", l2.ar_count - ars));
    end
    check_counters(0, 12);
    l2.latency_jitter = 20;

    // memory changes, hits keep the old image until the invalidate answers
    change_memory();
    for (int i = 0; i < 80; i++) begin
      send(random_quad(i % 8, 10, 10, 5, 0, 1));
    end
    invalidate_all(1'b0);
    random_traffic(200, 8, 10, 10, 5, 0, 1, 0);
    wait_drained();
    check_counters();

    // invalidate with many misses pending: their lines are asked for again
    l2.base_latency = 150;
    for (int i = 0; i < 30; i++) begin
      for (int p = 0; p < PIXELS; p++) begin
        lines[p] = fresh_line(random_below(NUM_BANKS), random_below(NUM_SETS));
        pending.push_back(lines[p]);
      end
      send(quad_of(i % 16, lines));
    end
    wait_cycles(80);
    change_memory();
    invalidate_all(1'b0);
    for (int i = 0; i < 30; i++) begin
      for (int p = 0; p < PIXELS; p++) begin
        lines[p] = pending[random_below(pending.size())];
      end
      send(quad_of(16 + i % 16, lines));
    end
    wait_drained();
    if (l2.rerequests == 0) begin
      report("INVALIDATE", "no line was asked for again while its discarded read was out");
    end
    check_counters();

    // invalidate when quiet clears every valid way
    l2.base_latency = 40;
    l2.latency_jitter = 0;
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < PIXELS; p++) begin
        warm_quads[i][p] = make_line((i + 2 * p) % NUM_BANKS, 4 * i + p, 20);
      end
      send(quad_of(i, warm_quads[i]));
    end
    wait_drained();
    check_counters();
    invalidate_all(1'b1);
    for (int i = 0; i < 4; i++) begin
      send(quad_of(i, warm_quads[i]));
    end
    wait_drained();
    check_counters(0, 16);

    // two invalidates posted back to back
    change_memory();
    l2.invalidates_started += 2;
    tags[0] = lite.post_write(REG_CONTROL, 32'h3, 4'h1);
    tags[1] = lite.post_write(REG_CONTROL, 32'h3, 4'h1);
    wait_lite(tags[0], "the first of two invalidates");
    wait_lite(tags[1], "the second of two invalidates");
    if (lite.result_resp[tags[0]] !== 2'b00 || lite.result_resp[tags[1]] !== 2'b00) begin
      report("INVALIDATE", "back-to-back invalidates not answered OKAY");
    end
    @(posedge clk);
    invalidate_answered(l2.version);
    for (int i = 0; i < 4; i++) begin
      send(quad_of(i, warm_quads[i]));
    end
    wait_drained();
    check_counters(0, 16);

    // an invalidate between the replays of two requests on one way, in set 6 of every bank. A and B
    // miss into ways a0 and b0, an invalidate discards both, A misses into a1 with a second request
    // merged, and B misses into b1. With a0 and b1 still pending, a1's read returns and the first
    // request on A hits while the second holds a1, so no way is free. b0's read returns next and B's
    // request merges onto b1. A train of beats for the bank's other sets then holds T0 while a second
    // invalidate arrives, and the second request on A misses with a1 and b0 free. The hit moved the
    // tree away from a1, so b0 must be the victim.
    l2.base_latency = 20;
    l2.interleave = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      filler.push_back(make_line(b, 0, 34));
    end
    warm(filler);
    take_baseline();
    for (int b = 0; b < NUM_BANKS; b++) begin
      line = fresh_line(b, 6);
      other_line = fresh_line(b, 6);
      l2.r_hold = 1'b1;
      send_first(line, b, 0, ids[0]);
      send_first(other_line, b, 1, ids[1]);
      invalidate_all(1'b0);
      send_first(line, b, 2, ids[2]);
      send(quad_of(3, lines_of(line, filler[(b + 1) % NUM_BANKS], filler[(b + 2) % NUM_BANKS], filler[(b + 3) % NUM_BANKS])));
      wait_cycles(10);
      send_first(other_line, b, 4, ids[3]);
      plan = '{ids[2], ids[2], -1, ids[1], ids[1], -1};
      for (int i = 0; i < 16; i++) begin
        send_first(fresh_line(b, (7 + i % 15) % NUM_SETS), b, 5 + i % 8, train_id);
        plan.push_back(train_id);
        plan.push_back(train_id);
      end
      l2.release_plan = plan;
      // The write is posted 16 cycles into the plan. Its invalidate must reach the bank after B's
      // replay and before the train ends, which posting it 4 to 32 cycles into the plan does.
      wait_cycles(16);
      invalidate_all(1'b0);
      l2.r_hold = 1'b0;
      wait_drained(6000, 2);
      if (l2.line_id[line] == ids[2] || int'(l2.line_id[line][WAY_W-1:0]) != int'(ids[1][WAY_W-1:0])) begin
        report("VICTIM", $sformatf("bank %0d: A's third read went to way %0d, expected B's first way %0d", b,
                                   l2.line_id[line][WAY_W-1:0], ids[1][WAY_W-1:0]));
      end
    end
    l2.interleave = 1'b1;
    check_counters();
  endtask

  // Sends a quad whose pixel 0 misses on the line in bank 'bank' and whose other pixels go to other
  // banks, and waits for the line's own read request.
  task automatic send_first(logic [LINE_W-1:0] line, int bank, int warp, output logic [AXI_ID_W-1:0] id);
    logic [AXI_ID_W-1:0] earlier;
    bit asked;
    int start;
    asked = l2.line_id.exists(line);
    earlier = asked ? l2.line_id[line] : '0;
    start = int'(cycle);
    send(quad_of(warp, lines_of(line, make_line((bank + 1) % NUM_BANKS, 0, 34), make_line((bank + 2) % NUM_BANKS, 0, 34),
                                make_line((bank + 3) % NUM_BANKS, 0, 34))));
    while (!(l2.line_id.exists(line) && (!asked || l2.line_id[line] != earlier)) && int'(cycle) - start < 200) begin
      @(posedge clk);
    end
    id = l2.line_id.exists(line) ? l2.line_id[line] : '0;
    if (int'(cycle) - start >= 200) begin
      report("VICTIM", $sformatf("no read request for line %h of bank %0d", line, bank));
    end
  endtask

  // RESETS
  task automatic run_resets();
    logic [LINE_W-1:0] warm_lines [$];
    int counts [COUNTERS];
    int reset_cycle;
    int count_before;
    int tags [4];

    l2.base_latency = 50;
    l2.interleave = 1'b1;
    for (int i = 0; i < 4; i++) begin
      warm_lines.push_back(make_line(2 * i, i, 7));
    end
    warm(warm_lines);

    // core reset in traffic, with reads of the reset values
    out_ready_mode = 1;
    out_ready_percent = 70;
    random_traffic(150, 32, 20, 10, 10, 0, 1, 0);
    core_reset_assert();
    reset_cycle = int'(cycle);
    wait_cycles(6);
    expect_read(REG_QUADS, 32'h0);
    expect_read(REG_MISSES, 32'h0);
    expect_read(REG_STATUS, 32'h00000001);
    expect_read(REG_CONTROL, 32'h00000001);

    // first accesses: a quad of lines valid before the reset, a stray beat, ready on quad_out
    l2.push_stray({3'd7, 4'd0, 2'd0}, 1'b0, 2'b00);
    send(quad_of(3, lines_of(warm_lines[0], warm_lines[1], warm_lines[2], warm_lines[3])));
    while (int'(cycle) - reset_cycle < 40) begin
      @(posedge clk);
    end
    out_ready_mode = 0;
    core_reset_release();
    wait_drained();
    read_counters(counts);
    if (counts[0] != 1 || counts[1] != 0 || counts[2] != PIXELS || counts[3] != PIXELS || counts[4] != 0
        || counts[5] != 1 || l2.ar_count != PIXELS) begin
      report("RESET", $sformatf("first quad after the core reset: QUADS %0d HITS %0d MISSES %0d FILLS %0d FILL_ERRORS %0d DROPPED %0d, %0d line requests; expected 1 0 4 4 0 1 and 4",
                                counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], l2.ar_count));
    end
    check_status_quiet();
    take_baseline();

    // core reset while an invalidate is under way: the write is still answered
    l2.invalidates_started++;
    tags[0] = lite.post_write(REG_CONTROL, 32'h3, 4'h1);
    while (lite.aw_queue.size() > 0 || lite.w_queue.size() > 0) begin
      @(posedge clk);
    end
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();
    wait_lite(tags[0], "an invalidate across a core reset");
    if (lite.result_resp[tags[0]] !== 2'b00) begin
      report("INVALIDATE", "invalidate across a core reset not answered OKAY");
    end
    invalidate_answered(l2.version);
    wait_drained();
    take_baseline(1'b1);

    // lite reset in traffic, with a read and a write in progress
    for (int i = 0; i < 150; i++) begin
      send(random_quad(i % 32, 5, 10, 10, 0, 0));
    end
    lite.rready_percent = 0;
    tags[0] = lite.post_read(REG_IDENT);
    tags[1] = lite.post_write(REG_QUADS, 32'h0, 4'hF, 0, 20);
    wait_cycles(12);
    count_before = port_in_count;
    lite_reset_assert();
    @(posedge lite_clk);
    @(posedge lite_clk);
    lite.rready_percent = 100;
    tags[2] = lite.post_read(REG_IDENT);
    tags[3] = lite.post_write(REG_CONTROL, 32'h1, 4'h1);
    repeat (8) @(posedge lite_clk);
    if (port_in_count == count_before) begin
      report("RESET", "the core took no quad during the lite reset");
    end
    lite_reset_release();
    wait_lite(tags[2], "a read in the first cycle after the lite reset");
    wait_lite(tags[3], "a write in the first cycle after the lite reset");
    if (lite.result_resp[tags[2]] !== 2'b00 || lite.result_data[tags[2]] !== IDENT_VALUE) begin
      report("RESET", $sformatf("first read after the lite reset: %b %h", lite.result_resp[tags[2]], lite.result_data[tags[2]]));
    end
    if (lite.result_resp[tags[3]] !== 2'b00) begin
      report("RESET", $sformatf("first write after the lite reset: %b", lite.result_resp[tags[3]]));
    end
    expect_read(REG_CONTROL, 32'h00000001);
    wait_drained();
    check_counters();

    // lite reset with write addresses and reads waiting in the skid queues: none acts after it
    lite.rready_percent = 0;
    for (int i = 0; i < 3; i++) begin
      tags[0] = lite.post_write(REG_CONTROL, 32'h0, 4'h1, 0, 60);
    end
    for (int i = 0; i < 3; i++) begin
      tags[1] = lite.post_read(REG_IDENT);
    end
    repeat (10) @(posedge lite_clk);
    lite_reset_assert();
    repeat (4) @(posedge lite_clk);
    lite.rready_percent = 100;
    lite_reset_release();
    expect_write(REG_IDENT, 32'h0, 4'hF);
    expect_write(REG_STATUS, 32'h0, 4'hF);
    expect_read(REG_CONTROL, 32'h00000001);
    for (int i = 0; i < 10; i++) begin
      send(random_quad(i, 5, 10, 10, 0, 0));
    end
    wait_drained();
    check_counters();

    // ENABLE returns to 1 with the lite reset
    expect_write(REG_CONTROL, 32'h0, 4'h1);
    for (int i = 0; i < 20; i++) begin
      send(random_quad(i, 5, 10, 10, 0, 0));
    end
    wait_cycles(30);
    expect_no_accept(60, "ENABLE");
    lite_reset_assert();
    repeat (6) @(posedge lite_clk);
    lite_reset_release();
    wait_drained();
    expect_read(REG_CONTROL, 32'h00000001);
    check_counters();

    // lite reset while an invalidate is under way: a later invalidate still completes
    l2.invalidates_started++;
    tags[0] = lite.post_write(REG_CONTROL, 32'h3, 4'h1);
    while (lite.aw_queue.size() > 0 || lite.w_queue.size() > 0) begin
      @(posedge clk);
    end
    lite_reset_assert();
    repeat (6) @(posedge lite_clk);
    lite_reset_release();
    repeat (4) @(posedge lite_clk);
    invalidate_all(1'b1);
    random_traffic(100, 16, 10, 10, 10, 0, 1, 0);
    wait_drained();
    check_counters();
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [LITE_ADDR_W-1:0] unmapped [6];
    logic [LITE_ADDR_W-1:0] read_only [10];
    quad_lines_t lines [4];
    logic [LINE_W-1:0] merged;
    logic [31:0] data;
    logic [1:0] resp;
    int tags [7];
    int count_before;
    int count_after;

    unmapped = '{12'h02C, 12'h033, 12'h040, 12'h100, 12'h7FC, 12'hFFF};
    read_only = '{REG_IDENT, REG_PARAMS, REG_STATUS, REG_QUADS, REG_HITS, REG_MISSES, REG_FILLS,
                  REG_FILL_ERRORS, REG_DROPPED, REG_STALLS};

    // values after reset, with address bits [1:0] ignored
    expect_read(REG_IDENT, IDENT_VALUE);
    expect_read(REG_IDENT + 12'h3, IDENT_VALUE);
    expect_read(REG_PARAMS, {8'(NUM_SLOTS), 8'(NUM_BANKS), 8'(NUM_WAYS), 8'(REPLAY_DEPTH)});
    expect_read(REG_PARAMS + 12'h1, {8'(NUM_SLOTS), 8'(NUM_BANKS), 8'(NUM_WAYS), 8'(REPLAY_DEPTH)});
    expect_read(REG_CONTROL, 32'h00000001);
    expect_read(REG_STATUS + 12'h2, 32'h00000001);
    check_status_quiet();

    // unmapped offsets
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, 32'hFFFFFFFF, SLVERR);
    end
    expect_write(12'h02C, 32'hFFFFFFFF, 4'hF, SLVERR);
    expect_write(12'h402, 32'h00000001, 4'h1, SLVERR);

    // read-only registers ignore writes
    foreach (read_only[i]) begin
      expect_write(read_only[i], 32'hFFFFFFFF, 4'hF, OKAY);
    end
    expect_read(REG_IDENT, IDENT_VALUE);
    expect_read(REG_PARAMS, {8'(NUM_SLOTS), 8'(NUM_BANKS), 8'(NUM_WAYS), 8'(REPLAY_DEPTH)});
    expect_read(REG_CONTROL, 32'h00000001);
    check_status_quiet();
    check_counters(0, 0);

    // byte strobes on CONTROL, and an address with bits [1:0] set
    expect_write(REG_CONTROL, 32'h0, 4'h0);
    expect_read(REG_CONTROL, 32'h00000001);
    expect_write(REG_CONTROL, 32'h0, 4'hE);
    expect_read(REG_CONTROL, 32'h00000001);
    expect_write(REG_CONTROL + 12'h3, 32'h0, 4'h1);
    expect_read(REG_CONTROL, 32'h00000000);
    expect_write(REG_CONTROL, 32'hFFFFFFFD, 4'hF);
    expect_read(REG_CONTROL, 32'h00000001);

    // ENABLE low: at most two more quads accepted after the response, and they wait
    for (int i = 0; i < 12; i++) begin
      send(random_quad(i, 10, 0, 0, 0, 0));
    end
    expect_write(REG_CONTROL, 32'h0, 4'h1);
    count_before = port_in_count;
    for (int i = 0; i < 8; i++) begin
      send(random_quad(i, 10, 0, 0, 0, 0));
    end
    wait_cycles(150);
    count_after = port_in_count;
    if (count_after - count_before > 2) begin
      report("ENABLE", $sformatf("%0d quads accepted after ENABLE was cleared", count_after - count_before));
    end
    if (reference.in_flight < count_after - count_before || reference.in_flight > 2) begin
      report("ENABLE", $sformatf("%0d quads in flight with ENABLE low, %0d accepted after the response",
                                 reference.in_flight, count_after - count_before));
    end
    expect_no_accept(60, "ENABLE");
    expect_write(REG_CONTROL, 32'h1, 4'h1);
    wait_drained();
    check_counters();

    // exact counts: 16 misses, the same 16 lines hit, a merged line, an error line, a stray beat
    l2.base_latency = 40;
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < PIXELS; p++) begin
        lines[i][p] = fresh_line((i + 2 * p) % NUM_BANKS, i + 4 * p);
      end
      send(quad_of(i, lines[i]));
    end
    wait_drained();
    check_counters(0, 16);
    for (int i = 0; i < 4; i++) begin
      send(quad_of(i + 4, lines[i]));
    end
    wait_drained();
    check_counters(16, 0);
    merged = fresh_line(6, 6);
    send(quad_of(9, lines_of(merged, merged, merged, merged)));
    wait_drained();
    check_counters(0, 4);
    send(quad_of(10, lines_of(lines[0][0], make_line(1, 3, 9, 0, 2), lines[0][1], lines[0][2])));
    wait_drained();
    check_counters(3, 1);
    l2.push_stray({3'd7, 4'd12, 2'd0}, 1'b0, 2'b00);
    wait_drained();
    check_counters(0, 0);

    // every offset with one of address bits 6 to 11 set is unmapped, read while the counters are not zero
    foreach (read_only[i]) begin
      for (int bit_index = 6; bit_index < LITE_ADDR_W; bit_index++) begin
        expect_read(read_only[i] | LITE_ADDR_W'(1 << bit_index), 32'h0, 32'hFFFFFFFF, SLVERR);
      end
    end
    for (int bit_index = 6; bit_index < LITE_ADDR_W; bit_index++) begin
      expect_read(REG_CONTROL | LITE_ADDR_W'(1 << bit_index), 32'h0, 32'hFFFFFFFF, SLVERR);
      expect_write(REG_CONTROL | LITE_ADDR_W'(1 << bit_index), 32'h0, 4'h1, SLVERR);
    end
    expect_read(REG_CONTROL, 32'h00000001);

    // STATUS with line reads outstanding
    l2.base_latency = 200;
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < PIXELS; p++) begin
        lines[0][p] = fresh_line((i + 2 * p) % NUM_BANKS, (i + p) % NUM_SETS);
      end
      send(quad_of(i, lines[0]));
    end
    wait_cycles(60);
    check_status_busy();
    wait_drained();
    check_counters(0, 32);
    l2.base_latency = 40;

    // INVALIDATING while a stream of fill beats to bank 3 holds the invalidate back in its tag pipe
    l2.base_latency = 60;
    count_after = l2.beat_count;
    for (int i = 0; i < 4; i++) begin
      send(quad_of(i, lines_of(fresh_line(3, 4 * i), fresh_line(3, 4 * i + 1), fresh_line(3, 4 * i + 2), fresh_line(3, 4 * i + 3))));
    end
    while (l2.beat_count == count_after) begin
      @(posedge clk);
    end
    l2.invalidates_started++;
    tags[0] = lite.post_write(REG_CONTROL, 32'h3, 4'h1);
    while (lite.aw_queue.size() > 0 || lite.w_queue.size() > 0) begin
      @(posedge lite_clk);
    end
    tags[1] = lite.post_read(REG_STATUS);
    wait_lite(tags[1], "a read while an invalidate is under way");
    if (lite.result_resp[tags[1]] !== 2'b00 || lite.result_data[tags[1]][1] !== 1'b1) begin
      report("STATUS", $sformatf("STATUS %h while an invalidate was under way", lite.result_data[tags[1]]));
    end
    wait_lite(tags[0], "an invalidate behind fill beats");
    @(posedge clk);
    invalidate_answered(l2.version);
    wait_drained();
    check_counters(0, 16);
    expect_read(REG_STATUS, 32'h00000001);
    l2.base_latency = 40;

    // overlapping transactions, address and data in either order, slow response readies
    lite.rready_percent = 30;
    lite.bready_percent = 30;
    tags[0] = lite.post_read(REG_IDENT);
    tags[1] = lite.post_read(REG_PARAMS, 2);
    tags[2] = lite.post_read(12'h02C);
    tags[3] = lite.post_read(REG_CONTROL);
    tags[4] = lite.post_write(REG_CONTROL, 32'h1, 4'h1, 3, 0);
    tags[5] = lite.post_write(12'h030, 32'h0, 4'hF, 0, 4);
    tags[6] = lite.post_write(REG_QUADS, 32'h0, 4'hF, 1, 1);
    for (int i = 0; i < 7; i++) begin
      wait_lite(tags[i], "an overlapping transaction");
    end
    if (lite.result_resp[tags[0]] !== 2'b00 || lite.result_data[tags[0]] !== IDENT_VALUE) begin
      report("REGISTER", "overlapped read of IDENT");
    end
    if (lite.result_resp[tags[1]] !== 2'b00 || lite.result_data[tags[1]][7:0] !== 8'(REPLAY_DEPTH)) begin
      report("REGISTER", "overlapped read of PARAMS");
    end
    if (lite.result_resp[tags[2]] !== 2'b10 || lite.result_data[tags[2]] !== 32'h0) begin
      report("REGISTER", "overlapped read of an unmapped offset");
    end
    if (lite.result_resp[tags[3]] !== 2'b00 || lite.result_data[tags[3]] !== 32'h1) begin
      report("REGISTER", "overlapped read of CONTROL");
    end
    if (lite.result_resp[tags[4]] !== 2'b00 || lite.result_resp[tags[5]] !== 2'b10 || lite.result_resp[tags[6]] !== 2'b00) begin
      report("REGISTER", $sformatf("overlapped writes answered %b %b %b, expected 00 10 00",
                                   lite.result_resp[tags[4]], lite.result_resp[tags[5]], lite.result_resp[tags[6]]));
    end
    lite.rready_percent = 100;
    lite.bready_percent = 100;

    // three write addresses back to back with the data held back: the second waits in the address
    // queue's second entry while the port already shows the third, and must keep its own address.
    // An unmapped word answers SLVERR and a read-only register OKAY.
    tags[0] = lite.post_write(REG_QUADS, 32'h0, 4'hF, 0, 12);
    tags[1] = lite.post_write(12'h100, 32'h1, 4'h1);
    tags[2] = lite.post_write(REG_CONTROL, 32'h1, 4'h1);
    for (int i = 0; i < 3; i++) begin
      wait_lite(tags[i], "a queued write");
    end
    if (lite.result_resp[tags[0]] !== 2'b00 || lite.result_resp[tags[1]] !== 2'b10 || lite.result_resp[tags[2]] !== 2'b00) begin
      report("REGISTER", $sformatf("queued writes to QUADS, 0x100 and CONTROL answered %b %b %b, expected 00 10 00",
                                   lite.result_resp[tags[0]], lite.result_resp[tags[1]], lite.result_resp[tags[2]]));
    end

    // INVALIDATE reads back as zero
    invalidate_all(1'b0);
    expect_read(REG_CONTROL, 32'h00000001);
    check_counters(0, 0);
  endtask

  // WARP ORDER
  task automatic run_order();
    quad_lines_t hits;
    quad_lines_t lines;
    int warp_out;
    int older_slots [2] = '{7, 10};

    warm_banks(4, 4);
    take_baseline();
    l2.base_latency = 40;
    for (int p = 0; p < PIXELS; p++) begin
      hits[p] = make_line(2 * p, p, 4);
    end

    // a quad allocated while an older quad of its warp waits released at the port
    out_ready_mode = 3;
    send(quad_of(4, hits));
    wait_cycles(40);
    send(quad_of(4, hits));
    send(quad_of(9, hits));
    wait_cycles(40);
    send(quad_of(4, lines_of(fresh_line(1, 5), make_line(3, 1, 4), make_line(5, 2, 4), make_line(7, 3, 4))));
    send(quad_of(4, hits));
    wait_cycles(80);
    out_ready_mode = 0;
    wait_drained();
    check_counters();

    // allocation in the cycle of a release of the same warp, swept over the gap between them
    for (int gap = 0; gap < 16; gap++) begin
      send(quad_of(6, hits));
      send(quad_of(6, (gap % 2) ? lines_of(fresh_line(0, 6), hits[1], hits[2], hits[3]) : hits), gap);
      send(quad_of(6, hits), 1);
      wait_drained();
    end
    check_counters();

    // order kept in high slots: warp 11 takes slot 7 or 10 with a held miss and slot 21 with hits,
    // the other slots hold hits of warp 10, and warp 12 is allocated last, so that the pair is of one
    // warp while the quad at the port is of another
    foreach (older_slots[k]) begin
      out_ready_mode = 3;
      l2.r_hold = 1'b1;
      for (int slot = 0; slot < 23; slot++) begin
        if (slot == older_slots[k]) begin
          send(quad_of(11, lines_of(fresh_line(1, 7), hits[1], hits[2], hits[3])));
        end else begin
          send(quad_of((slot == 21) ? 11 : ((slot == 22) ? 12 : 10), hits));
        end
      end
      wait_cycles(60);
      out_ready_mode = 0;
      wait_cycles(80);
      l2.r_hold = 1'b0;
      wait_drained();
    end
    check_counters();

    // full scoreboard: 36 quads, each with one slow miss
    l2.latency_step = 100;
    reference.progress_limit = 2000;
    reference.in_flight_max = reference.in_flight;
    for (int i = 0; i < 36; i++) begin
      lines[0] = fresh_line(i % NUM_BANKS, 4 + (i / NUM_BANKS) % 12, 4);
      for (int p = 1; p < PIXELS; p++) begin
        lines[p] = make_line((i + p) % NUM_BANKS, random_below(4), 4);
      end
      send(quad_of(i % NUM_WARPS, lines));
    end
    wait_drained();
    if (reference.in_flight_max < NUM_SLOTS) begin
      report("SCOREBOARD", $sformatf("at most %0d quads in flight, expected %0d", reference.in_flight_max, NUM_SLOTS));
    end
    check_counters(36 * 3, 36);

    // slot reuse: 30 slow quads hold slots, A and B of warp 4 take the rest, C takes A's slot
    l2.latency_step = 100;
    reference.progress_limit = 1500;
    for (int i = 0; i < 30; i++) begin
      lines[0] = fresh_line(i % NUM_BANKS, 6 + (i / NUM_BANKS), 6);
      for (int p = 1; p < PIXELS; p++) begin
        lines[p] = make_line((i + p) % NUM_BANKS, random_below(4), 4);
      end
      send(quad_of((i < 24) ? 8 + i : ((i < 28) ? i - 24 : i - 23), lines));
    end
    while (reference.in_flight < 30) begin
      @(posedge clk);
    end
    warp_out = reference.warp_out_count[4];
    send(quad_of(4, hits));
    send(quad_of(4, lines_of(fresh_line(0, 12, 1), hits[1], hits[2], hits[3])));
    wait_warp(4, warp_out + 1, 100, "SLOT_REUSE");
    if (reference.in_flight != 31) begin
      report("SLOT_REUSE", $sformatf("%0d quads in flight after A left, expected 31", reference.in_flight));
    end
    send(quad_of(4, hits));
    wait_warp(4, warp_out + 3, 400, "SLOT_REUSE");
    wait_drained();
    check_counters();
    reference.progress_limit = 3000;
    l2.latency_step = 0;

    // four warps, many misses, random quad_out_ready
    out_ready_mode = 1;
    out_ready_percent = 60;
    random_traffic(300, 4, 25, 10, 10, 0, 3, 1);
    out_ready_mode = 0;
    wait_drained();
    check_counters();

    // two warps with widely varying miss latency, so that done quads wait for older ones in every slot
    l2.base_latency = 20;
    l2.latency_jitter = 120;
    out_ready_mode = 1;
    out_ready_percent = 80;
    random_traffic(400, 2, 40, 10, 10, 0, 3, 0);
    out_ready_mode = 0;
    wait_drained();
    check_counters();
    l2.latency_jitter = 0;
  endtask

  // THROUGH BUS
  // ldst_out follows ldst_in by two cycles in every run. Here it is checked through each reset and both.
  task automatic run_throughbus();
    warm_banks(2, 5);
    take_baseline();
    ldst_toggle = 1'b1;
    random_traffic(100, 32, 10, 10, 5, 0, 1, 0);
    ldst_toggle = 1'b0;
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    wait_drained();
    random_traffic(60, 32, 10, 10, 5, 0, 1, 0);
    lite_reset_assert();
    repeat (5) @(posedge lite_clk);
    lite_reset_release();
    wait_drained();
    ldst_toggle = 1'b1;
    random_traffic(60, 32, 10, 10, 5, 0, 1, 0);
    core_reset_assert();
    lite_rst_n = 1'b0;
    wait_cycles(10);
    #(period_ns * 0.4);
    lite_rst_n = 1'b1;
    rst_n = 1'b1;
    ldst_toggle = 1'b0;
    random_traffic(60, 32, 10, 10, 5, 0, 1, 0);
    wait_drained();
    take_baseline();
    if (ldst_cycles < 500) begin
      report("LDST", "too few cycles of the through bus checked");
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ram_monitors=%d", ram_monitors_expected)) begin
      ram_monitors_expected = 0;
    end
    void'($urandom(seed));
    case (test_name)
      "workload": watchdog_cycles = 8000;
      "latency": watchdog_cycles = 4000;
      "throughbus": watchdog_cycles = 4000;
      "backpressure": watchdog_cycles = 25000;
      "replay": watchdog_cycles = 25000;
      "misses": watchdog_cycles = 25000;
      default: watchdog_cycles = 15000;
    endcase

    power_on_reset();
    if (ram_monitors != ram_monitors_expected && ram_monitors_expected != 0) begin
      report("RAM_ENABLE", $sformatf("%0d RAM monitors bound, expected %0d", ram_monitors, ram_monitors_expected));
    end
    take_baseline(1'b1);
    expect_read(REG_IDENT, IDENT_VALUE);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "misses": run_misses();
      "conflicts": run_conflicts();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "replay": run_replay();
      "invalidate": run_invalidate();
      "resets": run_resets();
      "registers": run_registers();
      "order": run_order();
      "throughbus": run_throughbus();
      default: finish_run($sformatf("unknown test %s", test_name));
    endcase

    out_ready_mode = 0;
    wait_drained();
    check_status_quiet();
    if (reference.quads_out_total == 0) begin
      report("TRAFFIC", "no quad returned in the whole run");
    end
    finish_run("");
  end

endmodule
