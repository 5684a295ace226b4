// Four-state check that no control output of the cache is unknown after a short reset.
module tl1_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tl1_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 32;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  // CONTROL INPUTS
  // Sources are idle and sinks are ready.
  logic quad_in_valid = 1'b0;
  logic quad_out_ready = 1'b1;
  logic m_axi_arready = 1'b1;
  logic m_axi_rvalid = 1'b0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b1;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b1;
  logic scan_en = 1'b0;

  // PAYLOAD INPUTS
  // These stay unknown, so that a path from payload to a control output shows.
  logic [WARP_W-1:0]                 quad_in_warp = 'x;
  logic [PIXELS*LINE_W-1:0]          quad_in_line = 'x;
  logic [PIXELS*TEXELS*OFFSET_W-1:0] quad_in_offset = 'x;
  logic [AXI_DATA_W-1:0]             m_axi_rdata = 'x;
  logic [AXI_ID_W-1:0]               m_axi_rid = 'x;
  logic [1:0]                        m_axi_rresp = 'x;
  logic                              m_axi_rlast = 'x;
  logic [LITE_ADDR_W-1:0]            s_axil_awaddr = 'x;
  logic [2:0]                        s_axil_awprot = 'x;
  logic [LITE_DATA_W-1:0]            s_axil_wdata = 'x;
  logic [LITE_DATA_W/8-1:0]          s_axil_wstrb = 'x;
  logic [LITE_ADDR_W-1:0]            s_axil_araddr = 'x;
  logic [2:0]                        s_axil_arprot = 'x;
  logic [LDST_W-1:0]                 ldst_in = 'x;
  logic [SCAN_CHAINS-1:0]            scan_in = 'x;

  // OUTPUTS
  logic                    quad_in_ready;
  logic                    quad_out_valid;
  logic [WARP_W-1:0]       quad_out_warp;
  logic [QUAD_TEXEL_W-1:0] quad_out_texel;
  logic [PIXELS-1:0]       quad_out_error;
  logic                    m_axi_arvalid;
  logic [AXI_ADDR_W-1:0]   m_axi_araddr;
  logic [AXI_ID_W-1:0]     m_axi_arid;
  logic [7:0]              m_axi_arlen;
  logic [2:0]              m_axi_arsize;
  logic [1:0]              m_axi_arburst;
  logic [3:0]              m_axi_arcache;
  logic [2:0]              m_axi_arprot;
  logic                    m_axi_rready;
  logic                    s_axil_awready;
  logic                    s_axil_wready;
  logic                    s_axil_bvalid;
  logic [1:0]              s_axil_bresp;
  logic                    s_axil_arready;
  logic                    s_axil_rvalid;
  logic [LITE_DATA_W-1:0]  s_axil_rdata;
  logic [1:0]              s_axil_rresp;
  logic [LDST_W-1:0]       ldst_out;
  logic [SCAN_CHAINS-1:0]  scan_out;

  erne_tl1 dut (.*);

  // lite_clk turns at every rising edge of clk, so its rising edges coincide with every second one.
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      lite_clk = !lite_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  int unknown = 0;
  int checked = 0;

  task automatic expect_known(string name, logic [7:0] value, int cycle);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      $display("XPROP UNKNOWN %s = %b in cycle %0d after reset", name, value, cycle);
    end
  endtask

  // The design's assertions are held off during reset, because their disable
  // condition is itself unknown until the reset has passed the synchronizers.
  initial begin
    $assertoff(0, dut);
    repeat (RESET_CYCLES) @(posedge lite_clk);
    @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    $asserton(0, dut);
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("quad_in_ready", 8'(quad_in_ready), cycle);
      expect_known("quad_out_valid", 8'(quad_out_valid), cycle);
      expect_known("quad_out_error", 8'(quad_out_error), cycle);
      expect_known("m_axi_arvalid", 8'(m_axi_arvalid), cycle);
      expect_known("m_axi_arlen", m_axi_arlen, cycle);
      expect_known("m_axi_arsize", 8'(m_axi_arsize), cycle);
      expect_known("m_axi_arburst", 8'(m_axi_arburst), cycle);
      expect_known("m_axi_arcache", 8'(m_axi_arcache), cycle);
      expect_known("m_axi_arprot", 8'(m_axi_arprot), cycle);
      expect_known("m_axi_rready", 8'(m_axi_rready), cycle);
      expect_known("s_axil_awready", 8'(s_axil_awready), cycle);
      expect_known("s_axil_wready", 8'(s_axil_wready), cycle);
      expect_known("s_axil_bvalid", 8'(s_axil_bvalid), cycle);
      expect_known("s_axil_bresp", 8'(s_axil_bresp), cycle);
      expect_known("s_axil_arready", 8'(s_axil_arready), cycle);
      expect_known("s_axil_rvalid", 8'(s_axil_rvalid), cycle);
      expect_known("s_axil_rresp", 8'(s_axil_rresp), cycle);
    end
    $display("XPROP CHECKED %0d values of 17 outputs over %0d cycles, %0d unknown", checked, IDLE_CYCLES, unknown);
    if (unknown != 0) begin
      $error("%0d control output values were unknown after reset", unknown);
    end
    $finish;
  end

endmodule
