// AXI4-Lite master of the testbench, with protocol checks on the responses.
module tl1_lite_master
  import tl1_pkg::*;
  import tl1_tb_pkg::*;
(
  input  logic                     lite_clk,
  input  logic                     lite_rst_n,

  output logic                     awvalid,
  input  logic                     awready,
  output logic [LITE_ADDR_W-1:0]   awaddr,
  output logic [2:0]               awprot,
  output logic                     wvalid,
  input  logic                     wready,
  output logic [LITE_DATA_W-1:0]   wdata,
  output logic [LITE_DATA_W/8-1:0] wstrb,
  input  logic                     bvalid,
  output logic                     bready,
  input  logic [1:0]               bresp,
  output logic                     arvalid,
  input  logic                     arready,
  output logic [LITE_ADDR_W-1:0]   araddr,
  output logic [2:0]               arprot,
  input  logic                     rvalid,
  output logic                     rready,
  input  logic [LITE_DATA_W-1:0]   rdata,
  input  logic [1:0]               rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESULTS = 1024;

  typedef struct packed {
    logic [9:0]              tag;
    logic [LITE_ADDR_W-1:0]  addr;
    logic [LITE_DATA_W-1:0]  data;
    logic [3:0]              strb;
    logic [7:0]              delay;
  } request_t;

  // SETTINGS
  int bready_percent = 100;
  int rready_percent = 100;

  // QUEUES
  request_t aw_queue [$];
  request_t w_queue [$];
  request_t ar_queue [$];
  int aw_sent [$];               // writes whose address was accepted, in order
  int w_sent [$];
  int ar_sent [$];

  // RESULTS BY TAG
  bit                     result_done [RESULTS];
  bit                     result_dropped [RESULTS];
  logic [1:0]             result_resp [RESULTS];
  logic [LITE_DATA_W-1:0] result_data [RESULTS];
  int next_tag = 0;
  int aw_wait = 0;
  int w_wait = 0;
  int ar_wait = 0;
  bit in_reset = 1'b1;

  // held responses
  logic                   b_waiting = 1'b0;
  logic [1:0]             b_held = 2'b00;
  logic                   r_waiting = 1'b0;
  logic [1:0]             r_held_resp = 2'b00;
  logic [LITE_DATA_W-1:0] r_held_data = '0;

  // DRIVEN SIGNALS
  logic                     awvalid_q = 1'b0;
  logic [LITE_ADDR_W-1:0]   awaddr_q = '0;
  logic [2:0]               awprot_q = '0;
  logic                     wvalid_q = 1'b0;
  logic [LITE_DATA_W-1:0]   wdata_q = '0;
  logic [LITE_DATA_W/8-1:0] wstrb_q = '0;
  logic                     bready_q = 1'b0;
  logic                     arvalid_q = 1'b0;
  logic [LITE_ADDR_W-1:0]   araddr_q = '0;
  logic [2:0]               arprot_q = '0;
  logic                     rready_q = 1'b0;

  assign #(DRIVE_DELAY) awvalid = awvalid_q;
  assign #(DRIVE_DELAY) awaddr = awaddr_q;
  assign #(DRIVE_DELAY) awprot = awprot_q;
  assign #(DRIVE_DELAY) wvalid = wvalid_q;
  assign #(DRIVE_DELAY) wdata = wdata_q;
  assign #(DRIVE_DELAY) wstrb = wstrb_q;
  assign #(DRIVE_DELAY) bready = bready_q;
  assign #(DRIVE_DELAY) arvalid = arvalid_q;
  assign #(DRIVE_DELAY) araddr = araddr_q;
  assign #(DRIVE_DELAY) arprot = arprot_q;
  assign #(DRIVE_DELAY) rready = rready_q;

  initial begin
    for (int i = 0; i < RESULTS; i++) begin
      result_done[i] = 1'b0;
      result_dropped[i] = 1'b0;
      result_resp[i] = 2'b00;
      result_data[i] = '0;
    end
  end

  function automatic int new_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % RESULTS;
    result_done[tag] = 1'b0;
    result_dropped[tag] = 1'b0;
    return tag;
  endfunction

  // Posts a write. The address and the data go out after their own delays in lite cycles.
  function automatic int post_write(logic [LITE_ADDR_W-1:0] addr, logic [LITE_DATA_W-1:0] data,
                                    logic [3:0] strb, int aw_delay = 0, int w_delay = 0);
    request_t request;
    request.tag = 10'(new_tag());
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.delay = 8'(aw_delay);
    aw_queue.push_back(request);
    request.delay = 8'(w_delay);
    w_queue.push_back(request);
    return int'(request.tag);
  endfunction

  function automatic int post_read(logic [LITE_ADDR_W-1:0] addr, int delay = 0);
    request_t request;
    request.tag = 10'(new_tag());
    request.addr = addr;
    request.data = '0;
    request.strb = '0;
    request.delay = 8'(delay);
    ar_queue.push_back(request);
    return int'(request.tag);
  endfunction

  // Transactions in progress are dropped at the start of a lite reset.
  task automatic drop_all();
    foreach (aw_queue[i]) begin
      result_dropped[aw_queue[i].tag] = 1'b1;
      result_done[aw_queue[i].tag] = 1'b1;
    end
    foreach (ar_queue[i]) begin
      result_dropped[ar_queue[i].tag] = 1'b1;
      result_done[ar_queue[i].tag] = 1'b1;
    end
    foreach (aw_sent[i]) begin
      result_dropped[aw_sent[i]] = 1'b1;
      result_done[aw_sent[i]] = 1'b1;
    end
    foreach (ar_sent[i]) begin
      result_dropped[ar_sent[i]] = 1'b1;
      result_done[ar_sent[i]] = 1'b1;
    end
    aw_queue.delete();
    w_queue.delete();
    ar_queue.delete();
    aw_sent.delete();
    w_sent.delete();
    ar_sent.delete();
  endtask

  always @(posedge lite_clk) begin
    if (lite_rst_n !== 1'b1) begin
      if (!in_reset) begin
        drop_all();
      end
      in_reset = 1'b1;
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
      bready_q <= 1'b0;
      rready_q <= 1'b0;
      b_waiting <= 1'b0;
      r_waiting <= 1'b0;
      aw_wait = 0;
      w_wait = 0;
      ar_wait = 0;
    end else begin
      in_reset = 1'b0;

      // write response
      if (b_waiting && (bvalid !== 1'b1 || bresp !== b_held)) begin
        report("LITE_B", "B response changed or withdrawn before bready_q");
      end
      b_waiting <= (bvalid === 1'b1) && (bready_q !== 1'b1);
      b_held <= bresp;
      if (bvalid === 1'b1 && bready_q === 1'b1) begin
        if (aw_sent.size() == 0 || w_sent.size() == 0) begin
          report("LITE_B", "B response with no write whose address and data were both sent");
        end else begin
          if (bresp !== 2'b00 && bresp !== 2'b10) begin
            report("LITE_B", $sformatf("bresp %b is neither OKAY nor SLVERR", bresp));
          end
          result_resp[aw_sent[0]] = bresp;
          result_done[aw_sent[0]] = 1'b1;
          void'(aw_sent.pop_front());
          void'(w_sent.pop_front());
        end
      end else if (bvalid !== 1'b0 && bvalid !== 1'b1) begin
        report("LITE_B", "bvalid unknown");
      end
      bready_q <= chance(bready_percent);

      // read response
      if (r_waiting && (rvalid !== 1'b1 || rresp !== r_held_resp || rdata !== r_held_data)) begin
        report("LITE_R", "R response changed or withdrawn before rready_q");
      end
      r_waiting <= (rvalid === 1'b1) && (rready_q !== 1'b1);
      r_held_resp <= rresp;
      r_held_data <= rdata;
      if (rvalid === 1'b1 && rready_q === 1'b1) begin
        if (ar_sent.size() == 0) begin
          report("LITE_R", "R response with no read outstanding");
        end else begin
          if (rresp !== 2'b00 && rresp !== 2'b10) begin
            report("LITE_R", $sformatf("rresp %b is neither OKAY nor SLVERR", rresp));
          end
          result_resp[ar_sent[0]] = rresp;
          result_data[ar_sent[0]] = rdata;
          result_done[ar_sent[0]] = 1'b1;
          void'(ar_sent.pop_front());
        end
      end else if (rvalid !== 1'b0 && rvalid !== 1'b1) begin
        report("LITE_R", "rvalid unknown");
      end
      rready_q <= chance(rready_percent);

      // write address
      if (awvalid_q && awready === 1'b1) begin
        aw_sent.push_back(int'(aw_queue[0].tag));
        void'(aw_queue.pop_front());
        aw_wait = 0;
        awvalid_q <= 1'b0;
      end
      if (!awvalid_q || awready === 1'b1) begin
        if (aw_queue.size() > 0 && aw_wait >= int'(aw_queue[0].delay)) begin
          awvalid_q <= 1'b1;
          awaddr_q <= aw_queue[0].addr;
          awprot_q <= 3'($urandom);
        end else begin
          awvalid_q <= 1'b0;
          if (aw_queue.size() > 0) begin
            aw_wait++;
          end
        end
      end

      // write data
      if (wvalid_q && wready === 1'b1) begin
        w_sent.push_back(int'(w_queue[0].tag));
        void'(w_queue.pop_front());
        w_wait = 0;
        wvalid_q <= 1'b0;
      end
      if (!wvalid_q || wready === 1'b1) begin
        if (w_queue.size() > 0 && w_wait >= int'(w_queue[0].delay)) begin
          wvalid_q <= 1'b1;
          wdata_q <= w_queue[0].data;
          wstrb_q <= w_queue[0].strb;
        end else begin
          wvalid_q <= 1'b0;
          if (w_queue.size() > 0) begin
            w_wait++;
          end
        end
      end

      // read address
      if (arvalid_q && arready === 1'b1) begin
        ar_sent.push_back(int'(ar_queue[0].tag));
        void'(ar_queue.pop_front());
        ar_wait = 0;
        arvalid_q <= 1'b0;
      end
      if (!arvalid_q || arready === 1'b1) begin
        if (ar_queue.size() > 0 && ar_wait >= int'(ar_queue[0].delay)) begin
          arvalid_q <= 1'b1;
          araddr_q <= ar_queue[0].addr;
          arprot_q <= 3'($urandom);
        end else begin
          arvalid_q <= 1'b0;
          if (ar_queue.size() > 0) begin
            ar_wait++;
          end
        end
      end
    end
  end

endmodule
