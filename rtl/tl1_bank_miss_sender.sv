// Miss sender of one bank: one miss a cycle to the arbiter while a miss credit is held.
module tl1_bank_miss_sender
  import tl1_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // MISS WAITING IN THE REPLAY QUEUE
  input  logic                          available,
  input  logic [BANK_LINE_W-1:0]        line,
  input  logic [WAY_W-1:0]              way,
  output logic                          take,

  // ARBITER
  input  logic                          credit_return,
  output logic                          miss_valid,
  output logic [BANK_LINE_W-1:0]        miss_line,
  output logic [WAY_W-1:0]              miss_way
);

  localparam int CREDIT_W = $clog2(MISS_CREDITS + 1);

  logic [CREDIT_W-1:0] credits;
  logic                miss_clk;

  assign take = available & (credits != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_W'(MISS_CREDITS);
      miss_valid <= 1'b0;
    end else begin
      credits <= credits - CREDIT_W'(take) + CREDIT_W'(credit_return);
      miss_valid <= take;
    end
  end

  tl1_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (take | reset),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_line <= line;
    miss_way <= way;
  end

  credit_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(credit_return && !take && credits == CREDIT_W'(MISS_CREDITS)));

endmodule
