// Data stage of one bank: the two line RAMs and the texel select of a hit.
module tl1_bank_data_stage
  import tl1_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // FILL BEAT IN T0
  input  logic                          fill_valid,
  input  logic [AXI_DATA_W-1:0]         fill_data,

  // RAM ACCESS FROM T1
  input  logic                          ram_read_a,
  input  logic                          ram_read_b,
  input  logic                          ram_write_a,
  input  logic                          ram_write_b,
  input  logic [SET_W+WAY_W-1:0]        ram_address,

  // HIT FROM T1
  input  logic                          hit_valid,
  input  logic [SLOT_W-1:0]             hit_slot,
  input  logic [PIXEL_W-1:0]            hit_pixel,
  input  logic [TEXELS*OFFSET_W-1:0]    hit_offset,
  input  logic                          hit_error,

  // TEXEL SET AND DONE NOTICE
  output logic                          done_valid,
  output logic [SLOT_W-1:0]             done_slot,
  output logic [PIXEL_W-1:0]            done_pixel,
  output logic                          done_error,
  output logic [TEXEL_SET_W-1:0]        done_texels,

  output logic                          active
);

  logic                          write_clk;
  logic [AXI_DATA_W-1:0]         write_data;
  logic [AXI_DATA_W-1:0]         read_data_a;
  logic [AXI_DATA_W-1:0]         read_data_b;
  logic                          select_clk;
  logic                          select_valid;
  logic [SLOT_W-1:0]             select_slot;
  logic [PIXEL_W-1:0]            select_pixel;
  logic [TEXELS*OFFSET_W-1:0]    select_offset;
  logic                          select_error;
  logic [TEXEL_SET_W-1:0]        texels;
  logic                          done_clk;

  // FILL DATA FOR T1
  tl1_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fill_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= fill_data;
  end

  // LINE RAMS
  // RAM A holds rows 0 and 1 (the first beat), RAM B rows 2 and 3.
  tl1_data_ram u_ram_a (
    .clk        (clk),
    .read       (ram_read_a),
    .write      (ram_write_a),
    .addr       (ram_address),
    .write_data (write_data),
    .read_data  (read_data_a)
  );

  tl1_data_ram u_ram_b (
    .clk        (clk),
    .read       (ram_read_b),
    .write      (ram_write_b),
    .addr       (ram_address),
    .write_data (write_data),
    .read_data  (read_data_b)
  );

  // SELECT REGISTER
  tl1_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (hit_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= hit_valid;
    end
  end

  always_ff @(posedge select_clk) begin
    select_slot <= hit_slot;
    select_pixel <= hit_pixel;
    select_offset <= hit_offset;
    select_error <= hit_error;
  end

  // TEXEL SELECT
  always_comb begin
    for (int t = 0; t < TEXELS; t++) begin
      logic [OFFSET_W-1:0] texel_offset;
      logic [TEXEL_W-1:0]  texel_a;
      logic [TEXEL_W-1:0]  texel_b;
      texel_offset = select_offset[t * OFFSET_W +: OFFSET_W];
      texel_a = read_data_a[texel_offset[OFFSET_W-2:0] * TEXEL_W +: TEXEL_W];
      texel_b = read_data_b[texel_offset[OFFSET_W-2:0] * TEXEL_W +: TEXEL_W];
      texels[t * TEXEL_W +: TEXEL_W] = texel_offset[OFFSET_W-1] ? texel_b : texel_a;
    end
  end

  // DONE REGISTER
  tl1_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (select_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= select_valid;
    end
  end

  always_ff @(posedge done_clk) begin
    done_slot <= select_slot;
    done_pixel <= select_pixel;
    done_error <= select_error;
    done_texels <= texels;
  end

  assign active = select_valid | done_valid;

endmodule
