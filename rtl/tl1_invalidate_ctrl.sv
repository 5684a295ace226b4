// Core side of the invalidate-all handshake with the register block.
module tl1_invalidate_ctrl
  import tl1_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,

  // HANDSHAKE WITH THE REGISTER BLOCK
  input  logic                  invalidate_req,
  output logic                  invalidate_ack,

  // BANKS
  output logic                  invalidate,
  input  logic [NUM_BANKS-1:0]  invalidate_done
);

  logic                         busy_q;
  logic [NUM_BANKS-1:0]         done_q;
  logic [NUM_BANKS-1:0]         seen_q;
  logic                         start;
  logic                         all_done;

  // The request is a level from the lite_clk domain and the acknowledge a
  // level back, so the handshake needs no pulse across the two clocks.
  assign start = invalidate_req & ~invalidate_ack & ~busy_q;
  assign all_done = &(seen_q | done_q);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      done_q <= '0;
      seen_q <= '0;
      busy_q <= 1'b0;
      invalidate <= 1'b0;
      invalidate_ack <= 1'b0;
    end else begin
      done_q <= invalidate_done;
      invalidate <= start;
      if (start) begin
        busy_q <= 1'b1;
        seen_q <= '0;
      end else if (busy_q && all_done) begin
        busy_q <= 1'b0;
        invalidate_ack <= 1'b1;
      end else if (busy_q) begin
        seen_q <= seen_q | done_q;
      end
      if (invalidate_ack && !invalidate_req) begin
        invalidate_ack <= 1'b0;
      end
    end
  end

endmodule
