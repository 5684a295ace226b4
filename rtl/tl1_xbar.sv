// Quad input queue, slot allocation and the request crossbar to the eight banks.
module tl1_xbar
  import tl1_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_sync_n,
  input  logic                                        port_open,
  input  logic                                        scan_en,
  input  logic                                        enable,

  // QUAD REQUESTS
  input  logic                                        quad_in_valid,
  output logic                                        quad_in_ready,
  input  logic [WARP_W-1:0]                           quad_in_warp,
  input  logic [PIXELS*LINE_W-1:0]                    quad_in_line,
  input  logic [PIXELS*TEXELS*OFFSET_W-1:0]           quad_in_offset,

  // SLOT ALLOCATION
  input  logic                                        slot_available,
  input  logic [SLOT_W-1:0]                           free_slot,
  output logic                                        alloc,
  output logic [WARP_W-1:0]                           alloc_warp,
  output logic [PIXELS-1:0][BANK_W-1:0]               alloc_bank,
  output logic [PIXELS-1:1][PIXEL_W-1:0]              alloc_rank,      // pixel 0 always reads first
  output logic [PIXEL_W-1:0]                          alloc_last_read,

  // BANK REQUESTS
  output logic [NUM_BANKS-1:0]                        req_valid,
  output logic [NUM_BANKS-1:0][BANK_LINE_W-1:0]       req_line,
  output logic [NUM_BANKS-1:0][TEXELS*OFFSET_W-1:0]   req_offset,
  output logic [SLOT_W-1:0]                           req_slot,
  output logic [NUM_BANKS-1:0][PIXEL_W-1:0]           req_pixel,
  input  logic [NUM_BANKS-1:0]                        req_credit,

  // STATUS AND EVENTS
  output logic                                        busy,
  output logic                                        quad_accepted,
  output logic                                        quad_stalled
);

  localparam int QUAD_W = WARP_W + PIXELS * LINE_W + PIXELS * TEXELS * OFFSET_W;
  localparam int CREDIT_W = $clog2(REQ_QUEUE_DEPTH + 1);

  logic                                       head_valid;
  logic [QUAD_W-1:0]                          head_data;
  logic                                       head_taken;
  logic [WARP_W-1:0]                          head_warp;
  logic [PIXELS-1:0][LINE_W-1:0]              head_line;
  logic [PIXELS-1:0][TEXELS*OFFSET_W-1:0]     head_offset;
  logic [PIXELS-1:0]                          sent_q;
  logic                                       allocated_q;
  logic [SLOT_W-1:0]                          slot_q;
  logic [PIXELS-1:0][BANK_W-1:0]              pixel_bank;
  logic [PIXELS-1:0][NUM_BANKS-1:0]           pixel_bank_hot;
  logic [PIXELS-1:0][PIXELS-1:0]              same_bank;
  logic [PIXELS-1:0]                          first_on_bank;
  logic [PIXELS-1:0]                          has_credit;
  logic [PIXELS-1:0]                          send;
  logic                                       go;
  logic                                       complete;
  logic [NUM_BANKS-1:0]                       bank_send;
  logic [NUM_BANKS-1:0][PIXELS-1:0]           bank_select;
  logic [NUM_BANKS-1:0][BANK_LINE_W-1:0]      line_next;
  logic [NUM_BANKS-1:0][TEXELS*OFFSET_W-1:0]  offset_next;
  logic [NUM_BANKS-1:0][PIXEL_W-1:0]          pixel_next;
  logic [NUM_BANKS-1:0]                       credit_return_q;
  logic [NUM_BANKS-1:0][CREDIT_W-1:0]         credit_count_q;
  logic [NUM_BANKS-1:0][CREDIT_W-1:0]         credit_count_next;
  logic [NUM_BANKS-1:0]                       credit_ok_q;

  // INPUT QUEUE
  tl1_skid_queue #(
    .WIDTH (QUAD_W)
  ) u_input (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .port_open  (port_open),
    .scan_en    (scan_en),
    .in_valid   (quad_in_valid),
    .in_ready   (quad_in_ready),
    .in_data    ({quad_in_warp, quad_in_line, quad_in_offset}),
    .out_valid  (head_valid),
    .out_data   (head_data),
    .out_ready  (head_taken),
    .accepted   (quad_accepted),
    .stalled    (quad_stalled)
  );

  assign {head_warp, head_line, head_offset} = head_data;
  assign busy = head_valid;

  // BANK OF EACH PIXEL
  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      pixel_bank[p] = head_line[p][BANK_W-1:0];
    end
  end

  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      pixel_bank_hot[p] = NUM_BANKS'(1) << pixel_bank[p];
      for (int q = 0; q < PIXELS; q++) begin
        same_bank[p][q] = pixel_bank[p] == pixel_bank[q];
      end
    end
  end

  // ORDER ON ONE BANK
  // A pixel goes once every earlier pixel on its bank has gone, so pixels on
  // one bank leave in pixel order and read back in that order.
  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      first_on_bank[p] = ~sent_q[p];
      for (int q = 0; q < p; q++) begin
        if (same_bank[p][q] && !sent_q[q]) begin
          first_on_bank[p] = 1'b0;
        end
      end
    end
  end

  // READ SCHEDULE
  always_comb begin
    alloc_last_read = '0;
    for (int p = 1; p < PIXELS; p++) begin
      alloc_rank[p] = '0;
      for (int q = 0; q < p; q++) begin
        alloc_rank[p] = alloc_rank[p] + PIXEL_W'(same_bank[p][q]);
      end
      if (alloc_rank[p] > alloc_last_read) begin
        alloc_last_read = alloc_rank[p];
      end
    end
  end

  assign alloc_warp = head_warp;
  assign alloc_bank = pixel_bank;

  // SLOT ALLOCATION
  // A quad takes its slot as it becomes the head, whether or not its banks
  // have credits. ENABLE holds back only quads that have no slot yet.
  assign alloc = head_valid & ~allocated_q & slot_available & enable;
  assign go = allocated_q | alloc;

  // PIXEL SEND
  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      has_credit[p] = |(pixel_bank_hot[p] & credit_ok_q);
      send[p] = head_valid & go & first_on_bank[p] & has_credit[p];
    end
  end

  assign complete = head_valid & (&(sent_q | send));
  assign head_taken = complete;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sent_q <= '0;
      allocated_q <= 1'b0;
    end else if (complete) begin
      sent_q <= '0;
      allocated_q <= 1'b0;
    end else begin
      sent_q <= sent_q | send;
      allocated_q <= allocated_q | alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      slot_q <= free_slot;
    end
  end

  // CROSSBAR
  // First-on-bank pixels sit on different banks, so each bank selects at
  // most one of them. The data select ignores credits, and the valid bit
  // carries them.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_send[b] = 1'b0;
      for (int p = 0; p < PIXELS; p++) begin
        bank_select[b][p] = pixel_bank_hot[p][b] & first_on_bank[p];
        bank_send[b] = bank_send[b] | (send[p] & pixel_bank_hot[p][b]);
      end
    end
  end

  // BANK REQUEST REGISTERS
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      line_next[b] = '0;
      offset_next[b] = '0;
      pixel_next[b] = '0;
      for (int p = 0; p < PIXELS; p++) begin
        line_next[b] = line_next[b] | ({BANK_LINE_W{bank_select[b][p]}} & head_line[p][LINE_W-1:BANK_W]);
        offset_next[b] = offset_next[b] | ({TEXELS*OFFSET_W{bank_select[b][p]}} & head_offset[p]);
        pixel_next[b] = pixel_next[b] | ({PIXEL_W{bank_select[b][p]}} & PIXEL_W'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= bank_send;
    end
  end

  always_ff @(posedge clk) begin
    req_slot <= allocated_q ? slot_q : free_slot;
    req_line <= line_next;
    req_offset <= offset_next;
    req_pixel <= pixel_next;
  end

  // REQUEST CREDITS
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      credit_count_next[b] = credit_count_q[b] - CREDIT_W'(bank_send[b]) + CREDIT_W'(credit_return_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_return_q <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit_count_q[b] <= CREDIT_W'(REQ_QUEUE_DEPTH);
      end
      credit_ok_q <= '1;
    end else begin
      credit_return_q <= req_credit;
      credit_count_q <= credit_count_next;
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit_ok_q[b] <= credit_count_next[b] != '0;
      end
    end
  end

endmodule
