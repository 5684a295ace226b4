// Testbench of the write response of an invalidate-all from an idle block.
module tl1_invalidate_tb;
  import tl1_pkg::*;
  import tl1_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [LITE_ADDR_W-1:0] REG_CONTROL = 12'h008;
  localparam logic [LITE_ADDR_W-1:0] REG_STATUS  = 12'h00C;
  localparam logic [31:0] STATUS_QUIET = 32'h00000001;  // IDLE, nothing outstanding
  localparam logic [31:0] CONTROL_ENABLED = 32'h00000001;

  // lite_clk cycles from the later of AW and W to the first cycle of bvalid, from an idle block
  localparam int RESPONSE_CYCLES = 7;
  localparam int RESPONSE_LIMIT = 200;

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  int cycle = 0;
  int lite_cycle = 0;

  // DUT PORTS
  logic                              quad_in_valid = 1'b0;
  logic                              quad_in_ready;
  logic [WARP_W-1:0]                 quad_in_warp = '0;
  logic [PIXELS*LINE_W-1:0]          quad_in_line = '0;
  logic [PIXELS*TEXELS*OFFSET_W-1:0] quad_in_offset = '0;
  logic                              quad_out_valid;
  logic                              quad_out_ready = 1'b1;
  logic [WARP_W-1:0]                 quad_out_warp;
  logic [QUAD_TEXEL_W-1:0]           quad_out_texel;
  logic [PIXELS-1:0]                 quad_out_error;
  logic                              m_axi_arvalid;
  logic                              m_axi_arready = 1'b1;
  logic [AXI_ADDR_W-1:0]             m_axi_araddr;
  logic [AXI_ID_W-1:0]               m_axi_arid;
  logic [7:0]                        m_axi_arlen;
  logic [2:0]                        m_axi_arsize;
  logic [1:0]                        m_axi_arburst;
  logic [3:0]                        m_axi_arcache;
  logic [2:0]                        m_axi_arprot;
  logic                              m_axi_rvalid = 1'b0;
  logic                              m_axi_rready;
  logic [AXI_DATA_W-1:0]             m_axi_rdata = '0;
  logic [AXI_ID_W-1:0]               m_axi_rid = '0;
  logic [1:0]                        m_axi_rresp = 2'b00;
  logic                              m_axi_rlast = 1'b0;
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
  logic [LDST_W-1:0]                 ldst_in = '0;
  logic [LDST_W-1:0]                 ldst_out;
  logic                              scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]            scan_in = '0;
  logic [SCAN_CHAINS-1:0]            scan_out;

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

  // SAMPLED PORTS
  // The register port is read at the falling clk edge before each lite_clk edge, where every
  // signal has settled, and judged at that lite_clk edge. Read at the rising edge itself, an output
  // register behind a clock gate could be seen before or after its update.
  logic                   awvalid_seen = 1'b0;
  logic                   awready_seen = 1'b0;
  logic                   wvalid_seen = 1'b0;
  logic                   wready_seen = 1'b0;
  logic                   bvalid_seen = 1'b0;
  logic                   bready_seen = 1'b0;
  logic [1:0]             bresp_seen = '0;
  logic                   arvalid_seen = 1'b0;
  logic                   arready_seen = 1'b0;
  logic                   rvalid_seen = 1'b0;
  logic [LITE_DATA_W-1:0] rdata_seen = '0;
  logic [1:0]             rresp_seen = '0;

  always @(negedge clk) begin
    awvalid_seen <= s_axil_awvalid;
    awready_seen <= s_axil_awready;
    wvalid_seen <= s_axil_wvalid;
    wready_seen <= s_axil_wready;
    bvalid_seen <= s_axil_bvalid;
    bready_seen <= s_axil_bready;
    bresp_seen <= s_axil_bresp;
    arvalid_seen <= s_axil_arvalid;
    arready_seen <= s_axil_arready;
    rvalid_seen <= s_axil_rvalid;
    rdata_seen <= s_axil_rdata;
    rresp_seen <= s_axil_rresp;
  end

  // REGISTER MASTER
  tl1_lite_master lite (
    .lite_clk   (lite_clk),
    .lite_rst_n (lite_rst_n),
    .awvalid    (s_axil_awvalid),
    .awready    (awready_seen),
    .awaddr     (s_axil_awaddr),
    .awprot     (s_axil_awprot),
    .wvalid     (s_axil_wvalid),
    .wready     (wready_seen),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .bvalid     (bvalid_seen),
    .bready     (s_axil_bready),
    .bresp      (bresp_seen),
    .arvalid    (s_axil_arvalid),
    .arready    (arready_seen),
    .araddr     (s_axil_araddr),
    .arprot     (s_axil_arprot),
    .rvalid     (rvalid_seen),
    .rready     (s_axil_rready),
    .rdata      (rdata_seen),
    .rresp      (rresp_seen)
  );

  // RUN STATE
  string test_name = "";
  int watchdog_cycles = 4000;
  bit finished = 1'b0;
  int writes_timed = 0;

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
    if (reason == "" && error_count == 0) begin
      $display("BENCH PASS");
    end else if (reason == "") begin
      $display("BENCH FAIL %0d checks failed, first %s", error_count, first_error);
    end else begin
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    cycle++;
    if (cycle >= watchdog_cycles) begin
      finish_run($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
    end
    if (error_count >= 20) begin
      finish_run($sformatf("%0d checks failed, first %s", error_count, first_error));
    end
  end

  // TRANSFER CYCLES
  // Each mark holds the lite cycle of the first such event since the test last cleared it. Cycle n
  // ends at the nth lite_clk edge.
  int aw_cycle = -1;
  int w_cycle = -1;
  int b_cycle = -1;
  int b_taken_cycle = -1;
  int ar_cycle = -1;
  int r_cycle = -1;
  bit stray_b_reported = 1'b0;

  function automatic void clear_marks();
    aw_cycle = -1;
    w_cycle = -1;
    b_cycle = -1;
    b_taken_cycle = -1;
    ar_cycle = -1;
    r_cycle = -1;
    stray_b_reported = 1'b0;
  endfunction

  always @(posedge lite_clk) begin
    lite_cycle++;
    if (lite_rst_n === 1'b1) begin
      if (awvalid_seen === 1'b1 && awready_seen === 1'b1 && aw_cycle < 0) begin
        aw_cycle = lite_cycle;
      end
      if (wvalid_seen === 1'b1 && wready_seen === 1'b1 && w_cycle < 0) begin
        w_cycle = lite_cycle;
      end
      if (arvalid_seen === 1'b1 && arready_seen === 1'b1 && ar_cycle < 0) begin
        ar_cycle = lite_cycle;
      end
      if (rvalid_seen === 1'b1 && r_cycle < 0) begin
        r_cycle = lite_cycle;
      end

      // A B response is due only once both halves of the write are in, and only once.
      if (bvalid_seen === 1'b1) begin
        if ((aw_cycle < 0 || w_cycle < 0 || b_taken_cycle >= 0) && !stray_b_reported) begin
          report("B_STRAY", $sformatf("bvalid high in lite cycle %0d with no write waiting for its response (AW %0d, W %0d, last B taken %0d)",
                                      lite_cycle, aw_cycle, w_cycle, b_taken_cycle));
          stray_b_reported = 1'b1;
        end else if (b_cycle < 0 && b_taken_cycle < 0) begin
          b_cycle = lite_cycle;
        end
        if (bready_seen === 1'b1 && b_cycle >= 0 && b_taken_cycle < 0) begin
          b_taken_cycle = lite_cycle;
        end
      end else if (bvalid_seen !== 1'b0) begin
        report("B_STRAY", $sformatf("bvalid %b in lite cycle %0d", bvalid_seen, lite_cycle));
      end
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

  // REGISTER ACCESS
  // The test acts at the falling lite_clk edge, so the marks and the master's queues are never
  // read and written at the same edge.
  task automatic wait_lite(int tag, string what);
    int count;
    count = 0;
    while (!lite.result_done[tag]) begin
      @(negedge lite_clk);
      count++;
      if (count > RESPONSE_LIMIT) begin
        report("LITE", $sformatf("no response to %s within %0d lite cycles", what, count));
        return;
      end
    end
  endtask

  task automatic expect_read(logic [LITE_ADDR_W-1:0] addr, logic [31:0] expected, string check);
    int tag;
    @(negedge lite_clk);
    tag = lite.post_read(addr);
    wait_lite(tag, $sformatf("read of %h", addr));
    if (!lite.result_done[tag] || lite.result_dropped[tag]) begin
      return;
    end
    if (lite.result_resp[tag] !== 2'b00) begin
      report(check, $sformatf("read of %h: response %b, expected OKAY", addr, lite.result_resp[tag]));
    end else if (lite.result_data[tag] !== expected) begin
      report(check, $sformatf("read of %h: %h, expected %h", addr, lite.result_data[tag], expected));
    end
  endtask

  // TIMED INVALIDATE
  // Writes CONTROL = 0x3 with byte 0 enabled, AW and W posted after their own delays in lite
  // cycles. With bready_hold above 0, bready is kept low for that many cycles after bvalid rises.
  // With status_delay at 0 or above, a STATUS read is posted with the write, after that delay.
  task automatic timed_invalidate(string name, int aw_delay, int w_delay, int bready_hold = 0,
                                  int status_delay = -1);
    int write_tag;
    int read_tag = 0;
    int later;
    int count;

    @(negedge lite_clk);
    clear_marks();
    if (bready_hold > 0) begin
      lite.bready_percent = 0;
    end
    write_tag = lite.post_write(REG_CONTROL, 32'h3, 4'h1, aw_delay, w_delay);
    if (status_delay >= 0) begin
      read_tag = lite.post_read(REG_STATUS, status_delay);
    end

    // held response
    if (bready_hold > 0) begin
      count = 0;
      while (b_cycle < 0 && count <= RESPONSE_LIMIT) begin
        @(negedge lite_clk);
        count++;
      end
      repeat (bready_hold - 1) @(negedge lite_clk);
      lite.bready_percent = 100;
    end

    wait_lite(write_tag, $sformatf("invalidate %s", name));
    if (status_delay >= 0) begin
      wait_lite(read_tag, $sformatf("STATUS read during invalidate %s", name));
    end
    if (!lite.result_done[write_tag] || aw_cycle < 0 || w_cycle < 0 || b_cycle < 0) begin
      return;
    end
    writes_timed++;
    $display("invalidate %s: AW in lite cycle %0d, W %0d, bvalid %0d, B taken %0d%s", name, aw_cycle, w_cycle,
             b_cycle, b_taken_cycle,
             (status_delay >= 0) ? $sformatf(", STATUS AR %0d, R %0d", ar_cycle, r_cycle) : "");

    // response
    if (lite.result_resp[write_tag] !== 2'b00) begin
      report("B_RESP", $sformatf("invalidate %s: response %b, expected OKAY", name, lite.result_resp[write_tag]));
    end
    if (w_cycle - aw_cycle != w_delay - aw_delay) begin
      report("POSTING", $sformatf("invalidate %s: W %0d lite cycles after AW, posted %0d", name,
                                  w_cycle - aw_cycle, w_delay - aw_delay));
    end
    later = (aw_cycle > w_cycle) ? aw_cycle : w_cycle;
    if (b_cycle - later != RESPONSE_CYCLES) begin
      report("B_TIME", $sformatf("invalidate %s: bvalid first high %0d lite cycles after the later of AW (%0d) and W (%0d), expected %0d",
                                 name, b_cycle - later, aw_cycle, w_cycle, RESPONSE_CYCLES));
    end
    if (bready_hold > 0 && b_taken_cycle - b_cycle < bready_hold) begin
      report("POSTING", $sformatf("invalidate %s: B taken %0d lite cycles after bvalid rose, bready was to be held low %0d",
                                  name, b_taken_cycle - b_cycle, bready_hold));
    end

    // STATUS during the invalidate
    // The write leaves the port register in the cycle after its later transfer, so INVALIDATING is 1
    // from two cycles after that transfer until the cycle before bvalid rises. A read shows some
    // cycle between its AR transfer and its R response, so both must lie inside that span.
    if (status_delay >= 0 && lite.result_done[read_tag] && !lite.result_dropped[read_tag]) begin
      if (ar_cycle < later + 2 || r_cycle < 0 || r_cycle >= b_cycle) begin
        report("POSTING", $sformatf("invalidate %s: STATUS read from AR %0d to R %0d, not inside the invalidate from %0d to %0d",
                                    name, ar_cycle, r_cycle, later + 2, b_cycle - 1));
      end else if (lite.result_resp[read_tag] !== 2'b00 || lite.result_data[read_tag][1] !== 1'b1) begin
        report("INVALIDATING", $sformatf("invalidate %s: STATUS %h response %b in lite cycles %0d to %0d, expected INVALIDATING 1",
                                         name, lite.result_data[read_tag], lite.result_resp[read_tag], ar_cycle, r_cycle));
      end
    end

    // STATUS and CONTROL afterwards
    // IDLE shows the banks three clk cycles late, so the reads wait two lite cycles.
    repeat (2) @(negedge lite_clk);
    expect_read(REG_STATUS, STATUS_QUIET, "STATUS");
    expect_read(REG_CONTROL, CONTROL_ENABLED, "CONTROL");
  endtask

  // TESTS
  task automatic run_idle();
    expect_read(REG_STATUS, STATUS_QUIET, "STATUS");
    expect_read(REG_CONTROL, CONTROL_ENABLED, "CONTROL");

    // AW and W apart
    timed_invalidate("with AW and W together", 0, 0);
    timed_invalidate("with AW 2 cycles before W", 0, 2);
    timed_invalidate("with AW 5 cycles before W", 0, 5);
    timed_invalidate("with W 3 cycles before AW", 3, 0);

    // held B response
    timed_invalidate("with bready low for 4 cycles", 0, 0, 4);

    // STATUS read inside the invalidate
    timed_invalidate("with a STATUS read 3 cycles after the write", 0, 0, 0, 3);

    if (writes_timed != 6) begin
      report("B_TIME", $sformatf("%0d of 6 invalidates timed", writes_timed));
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "idle";
    end
    power_on_reset();
    case (test_name)
      "idle": run_idle();
      default: finish_run($sformatf("unknown test %s", test_name));
    endcase
    finish_run("");
  end

endmodule
