// Quad request source of the testbench, presenting queued quads on a valid/ready link.
module tl1_quad_source
  import tl1_pkg::*;
  import tl1_tb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  output logic                              quad_in_valid,
  input  logic                              quad_in_ready,
  output logic [WARP_W-1:0]                 quad_in_warp,
  output logic [PIXELS*LINE_W-1:0]          quad_in_line,
  output logic [PIXELS*TEXELS*OFFSET_W-1:0] quad_in_offset
);

  timeunit 1ns;
  timeprecision 1ps;

  quad_t queue [$];
  int gap_queue [$];             // idle cycles before each quad is presented

  int accepted = 0;              // handshakes, never cleared
  int stalls = 0;                // valid high and ready low, core out of reset
  logic valid_q = 1'b0;
  bit in_reset = 1'b1;

  logic [WARP_W-1:0]                 quad_in_warp_q = '0;
  logic [PIXELS*LINE_W-1:0]          quad_in_line_q = '0;
  logic [PIXELS*TEXELS*OFFSET_W-1:0] quad_in_offset_q = '0;

  // The address unit shares the core reset, so valid falls with it.
  assign #(DRIVE_DELAY) quad_in_valid = valid_q & rst_n;
  assign #(DRIVE_DELAY) quad_in_warp = quad_in_warp_q;
  assign #(DRIVE_DELAY) quad_in_line = quad_in_line_q;
  assign #(DRIVE_DELAY) quad_in_offset = quad_in_offset_q;

  function automatic void push(quad_t quad, int gap = 0);
    queue.push_back(quad);
    gap_queue.push_back(gap);
  endfunction

  function automatic bit empty();
    return queue.size() == 0 && !valid_q;
  endfunction

  always @(posedge clk) begin
    logic handshake;
    // Quads queued before the reset are dropped with it, and those queued during it go out after it.
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        queue.delete();
        gap_queue.delete();
      end
      in_reset = 1'b1;
      valid_q <= 1'b0;
    end else begin
      in_reset = 1'b0;
    end
    handshake = valid_q && (quad_in_ready === 1'b1) && (rst_n === 1'b1);
    if (handshake) begin
      accepted++;
    end
    if (valid_q && rst_n === 1'b1 && quad_in_ready !== 1'b1) begin
      stalls++;
    end

    // A quad stays presented until it is accepted.
    if (rst_n === 1'b1 && (!valid_q || handshake)) begin
      if (queue.size() > 0 && gap_queue[0] > 0) begin
        gap_queue[0] = gap_queue[0] - 1;
        valid_q <= 1'b0;
      end else if (queue.size() > 0) begin
        valid_q <= 1'b1;
        quad_in_warp_q <= queue[0].warp;
        quad_in_line_q <= queue[0].line;
        quad_in_offset_q <= queue[0].offset;
        void'(queue.pop_front());
        void'(gap_queue.pop_front());
      end else begin
        valid_q <= 1'b0;
      end
    end
  end

endmodule
