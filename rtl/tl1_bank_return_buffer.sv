// Return buffer of one bank: finished texel sets indexed by slot and pixel, read by the gather.
module tl1_bank_return_buffer
  import tl1_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // WRITE FROM THE DATA STAGE
  input  logic                          write,
  input  logic [SLOT_W-1:0]             write_slot,
  input  logic [PIXEL_W-1:0]            write_pixel,
  input  logic [TEXEL_SET_W-1:0]        write_texels,

  // READ FROM THE GATHER
  input  logic                          read,
  input  logic [SLOT_W-1:0]             read_slot,
  input  logic [PIXEL_W-1:0]            read_pixel,
  output logic [TEXEL_SET_W-1:0]        read_texels
);

  localparam int HALF_W = TEXEL_SET_W / 2;

  logic [RB_ADDR_W-1:0] write_address;
  logic [RB_ADDR_W-1:0] read_address;
  logic [HALF_W-1:0]    read_data_low;
  logic [HALF_W-1:0]    read_data_high;
  logic                 read_done;
  logic                 output_clk;

  assign write_address = {write_slot, write_pixel};
  assign read_address = {read_slot, read_pixel};

  // RAMS
  // RAM 0 holds texels 0 and 1, RAM 1 texels 2 and 3.
  tl1_return_ram u_ram_0 (
    .clk        (clk),
    .write      (write),
    .write_addr (write_address),
    .write_data (write_texels[HALF_W-1:0]),
    .read       (read),
    .read_addr  (read_address),
    .read_data  (read_data_low)
  );

  tl1_return_ram u_ram_1 (
    .clk        (clk),
    .write      (write),
    .write_addr (write_address),
    .write_data (write_texels[TEXEL_SET_W-1:HALF_W]),
    .read       (read),
    .read_addr  (read_address),
    .read_data  (read_data_high)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  tl1_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_done | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_texels <= {read_data_high, read_data_low};
  end

endmodule
