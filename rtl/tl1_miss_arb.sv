// Round-robin arbiter from the banks' miss queues to the AXI4 read address channel.
module tl1_miss_arb
  import tl1_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_sync_n,
  input  logic                                  port_open,

  // MISSES FROM THE BANKS
  input  logic [NUM_BANKS-1:0]                  miss_valid,
  input  logic [NUM_BANKS-1:0][BANK_LINE_W-1:0] miss_line,
  input  logic [NUM_BANKS-1:0][WAY_W-1:0]       miss_way,
  output logic [NUM_BANKS-1:0]                  miss_credit,

  // AXI4 READ ADDRESS
  output logic                                  m_axi_arvalid,
  input  logic                                  m_axi_arready,
  output logic [AXI_ADDR_W-1:0]                 m_axi_araddr,
  output logic [AXI_ID_W-1:0]                   m_axi_arid,
  output logic [7:0]                            m_axi_arlen,
  output logic [2:0]                            m_axi_arsize,
  output logic [1:0]                            m_axi_arburst,
  output logic [3:0]                            m_axi_arcache,
  output logic [2:0]                            m_axi_arprot,

  // EVENTS
  output logic                                  ar_issued
);

  localparam int MISS_W = BANK_LINE_W + WAY_W;

  logic [NUM_BANKS-1:0]                         in_valid_q;
  logic [NUM_BANKS-1:0][MISS_W-1:0]             in_miss_q;
  logic [NUM_BANKS-1:0][1:0]                    full_q;
  logic [NUM_BANKS-1:0][1:0][MISS_W-1:0]        entry_q;
  logic [NUM_BANKS-1:0]                         write_ptr_q;
  logic [NUM_BANKS-1:0]                         read_ptr_q;
  logic [NUM_BANKS-1:0]                         request;
  logic [NUM_BANKS-1:0][MISS_W-1:0]             head;
  logic [NUM_BANKS-1:0]                         upper_q;      // banks at or after the round-robin pointer
  logic [NUM_BANKS-1:0]                         upper_request;
  logic [NUM_BANKS-1:0]                         grant;
  logic [NUM_BANKS-1:0]                         pop;
  logic                                         any_request;
  logic [BANK_W-1:0]                            grant_bank;
  logic [MISS_W-1:0]                            grant_miss;
  logic                                         ar_valid_q;
  logic [LINE_W-1:0]                            ar_line_q;
  logic [WAY_W-1:0]                             ar_way_q;
  logic                                         ar_free;
  logic                                         ar_load;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      in_miss_q[b] <= {miss_line[b], miss_way[b]};
    end
  end

  // MISS QUEUES
  // Two entries per bank match the bank's two miss credits, so a push never
  // finds the queue full. Entries stay in place and only the pointers move,
  // so m_axi_arready reaches no entry register.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      full_q <= '0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (in_valid_q[b]) begin
          full_q[b][write_ptr_q[b]] <= 1'b1;
          write_ptr_q[b] <= ~write_ptr_q[b];
        end
        if (pop[b]) begin
          full_q[b][read_ptr_q[b]] <= 1'b0;
          read_ptr_q[b] <= ~read_ptr_q[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (in_valid_q[b]) begin
        entry_q[b][write_ptr_q[b]] <= in_miss_q[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      request[b] = full_q[b][read_ptr_q[b]];
      head[b] = entry_q[b][read_ptr_q[b]];
    end
  end

  // ROUND ROBIN
  assign upper_request = request & upper_q;
  assign any_request = |request;

  always_comb begin
    grant = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (request[b]) begin
        grant = NUM_BANKS'(1) << b;
      end
    end
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (upper_request[b]) begin
        grant = NUM_BANKS'(1) << b;
      end
    end
  end

  always_comb begin
    grant_bank = '0;
    grant_miss = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      grant_bank = grant_bank | ({BANK_W{grant[b]}} & BANK_W'(b));
      grant_miss = grant_miss | ({MISS_W{grant[b]}} & head[b]);
    end
  end

  // AR REGISTER
  // m_axi_arready drives this register's load enable without a register.
  assign ar_free = ~ar_valid_q | m_axi_arready;
  assign ar_load = ar_free & any_request;
  assign pop = grant & {NUM_BANKS{ar_load}};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ar_valid_q <= 1'b0;
      upper_q <= '1;
      miss_credit <= '0;
      ar_issued <= 1'b0;
    end else begin
      if (ar_free) begin
        ar_valid_q <= any_request;
      end
      if (ar_load) begin
        upper_q <= ~((grant << 1) - NUM_BANKS'(1));
      end
      miss_credit <= pop;
      ar_issued <= ar_valid_q & m_axi_arready;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_line_q <= {grant_miss[MISS_W-1:WAY_W], grant_bank};
      ar_way_q <= grant_miss[WAY_W-1:0];
    end
  end

  assign m_axi_arvalid = ar_valid_q & port_open;
  assign m_axi_araddr = {ar_line_q, 6'b0};
  assign m_axi_arid = {ar_line_q[BANK_W-1:0], ar_line_q[BANK_W+SET_W-1:BANK_W], ar_way_q};

  // Fixed for every line fill: two 32-byte beats, incrementing, cacheable.
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;

endmodule
