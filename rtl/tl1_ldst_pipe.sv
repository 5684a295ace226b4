// One register stage of the load-store return bus, placed at a die edge.
module tl1_ldst_pipe
  import tl1_pkg::*;
(
  input  logic              clk,
  input  logic [LDST_W-1:0] bus_in,
  output logic [LDST_W-1:0] bus_out
);

  // No reset and no enable, so the bus moves through either reset.
  always_ff @(posedge clk) begin
    bus_out <= bus_in;
  end

endmodule
