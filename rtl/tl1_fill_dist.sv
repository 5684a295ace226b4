// AXI4 read data register and the fill broadcast to all eight banks.
module tl1_fill_dist
  import tl1_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    port_open,

  // AXI4 READ DATA
  input  logic                    m_axi_rvalid,
  output logic                    m_axi_rready,
  input  logic [AXI_DATA_W-1:0]   m_axi_rdata,
  input  logic [AXI_ID_W-1:0]     m_axi_rid,
  input  logic [1:0]              m_axi_rresp,
  input  logic                    m_axi_rlast,

  // FILL BROADCAST
  output logic [NUM_BANKS-1:0]    fill_valid,
  output logic                    fill_last,
  output logic                    fill_error,
  output logic [SET_W-1:0]        fill_set,
  output logic [WAY_W-1:0]        fill_way,
  output logic [AXI_DATA_W-1:0]   fill_data,

  // EVENTS
  output logic                    fill_done,      // beat with rlast
  output logic                    fill_failed     // beat with a response other than OKAY
);

  logic                           r_valid_q;
  logic                           r_ready_q;
  logic [AXI_DATA_W-1:0]          r_data_q;
  logic [AXI_ID_W-1:0]            r_id_q;
  logic [1:0]                     r_resp_q;
  logic                           r_last_q;
  logic                           beat;
  logic [BANK_W-1:0]              beat_bank;

  // A fill is never refused, so ready is the port state alone.
  assign m_axi_rready = port_open;

  // R REGISTER
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      r_valid_q <= 1'b0;
      r_ready_q <= 1'b0;
    end else begin
      r_valid_q <= m_axi_rvalid;
      r_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    r_data_q <= m_axi_rdata;
    r_id_q <= m_axi_rid;
    r_resp_q <= m_axi_rresp;
    r_last_q <= m_axi_rlast;
  end

  assign beat = r_valid_q & r_ready_q;
  assign beat_bank = r_id_q[AXI_ID_W-1:SET_W+WAY_W];
  assign fill_done = beat & r_last_q;
  assign fill_failed = beat & (r_resp_q != 2'b00);

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fill_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        fill_valid[b] <= beat & (beat_bank == BANK_W'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_last <= r_last_q;
    fill_error <= r_resp_q != 2'b00;
    fill_set <= r_id_q[SET_W+WAY_W-1:WAY_W];
    fill_way <= r_id_q[WAY_W-1:0];
    fill_data <= r_data_q;
  end

endmodule
