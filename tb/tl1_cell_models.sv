// Behavioural model of the kit's clock-gate cell, for the testbench's own builds.
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_held;

  // Transparent while CLK is low, so the enable holds through the high phase.
  always_latch begin
    if (!CLK) begin
      enable_held = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule
