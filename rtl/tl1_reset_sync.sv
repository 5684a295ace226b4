// Reset synchronizer with an asynchronous port close and a clean synchronous reset.
module tl1_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_open,   // falls with rst_n, rises after rst_sync_n
  output logic rst_sync_n   // timed reset for every other register
);

  logic meta_n;
  logic sync_n;

  // Only these two flops see the raw reset, so they stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Register resets and clock-gate enables take this stage, which has no
  // asynchronous clear, so their reset is asserted and released on a clock edge.
  always_ff @(posedge clk) begin
    rst_sync_n <= sync_n;
  end

  assign port_open = sync_n & rst_sync_n;

endmodule
