// Enable counter of one RAM macro, bound into every instance of the macro's model.
module tl1_ram_monitor
  import tl1_tb_pkg::*;
#(
  parameter bit RETURN_RAM = 1'b0
) (
  input logic write_clk,
  input logic write,
  input logic read_clk,
  input logic read
);

  initial begin
    ram_monitors++;
  end

  always @(posedge write_clk) begin
    if (write === 1'b1) begin
      count_ram_enable(RETURN_RAM, 1'b1);
    end
  end

  always @(posedge read_clk) begin
    if (read === 1'b1) begin
      count_ram_enable(RETURN_RAM, 1'b0);
    end
  end

endmodule

// The sign-off command's bench may not reach inside the design, so only the project's own
// build of the bench reads this file.
bind fakeram7_64x256 tl1_ram_monitor #(.RETURN_RAM(1'b0)) u_ram_monitor (
  .write_clk (clk),
  .write     (ce_in & we_in),
  .read_clk  (clk),
  .read      (ce_in & ~we_in)
);

bind fakeregfile_128x64 tl1_ram_monitor #(.RETURN_RAM(1'b1)) u_ram_monitor (
  .write_clk (wclk),
  .write     (wen_in),
  .read_clk  (rclk),
  .read      (ren_in)
);
