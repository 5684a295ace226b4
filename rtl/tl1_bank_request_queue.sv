// Request queue of one bank, whose free entries stand for the crossbar's credits.
module tl1_bank_request_queue
  import tl1_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // ARRIVING REQUEST
  input  logic                          in_valid,
  input  logic [BANK_LINE_W-1:0]        in_line,
  input  logic [TEXELS*OFFSET_W-1:0]    in_offset,
  input  logic [SLOT_W-1:0]             in_slot,
  input  logic [PIXEL_W-1:0]            in_pixel,

  // OLDEST REQUEST, TAKEN BY T0
  output logic                          head_valid,
  output logic [BANK_LINE_W-1:0]        head_line,
  output logic [TEXELS*OFFSET_W-1:0]    head_offset,
  output logic [SLOT_W-1:0]             head_slot,
  output logic [PIXEL_W-1:0]            head_pixel,
  input  logic                          take,

  output logic                          empty
);

  localparam int DEPTH = REQ_QUEUE_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int ENTRY_W = BANK_LINE_W + TEXELS * OFFSET_W + SLOT_W + PIXEL_W;

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic                 stored;
  logic                 push;
  logic                 pop;
  logic [ENTRY_W-1:0]   in_entry;
  logic [ENTRY_W-1:0]   head_entry;
  logic [ENTRY_W-1:0]   entry [DEPTH];

  // POINTERS
  // An arriving request goes straight to T0 when the queue is empty, so it is
  // written only if it is not taken in the same cycle.
  assign stored = count != '0;
  assign pop = take & stored;
  assign push = in_valid & ~(take & ~stored);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  // ENTRIES
  assign in_entry = {in_line, in_offset, in_slot, in_pixel};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               load;
    logic               gated_clk;
    logic [ENTRY_W-1:0] stored_entry;

    assign load = push & (write_pointer == POINTER_W'(i));

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_entry <= in_entry;
    end

    assign entry[i] = stored_entry;
  end

  // HEAD
  assign head_entry = stored ? entry[read_pointer] : in_entry;
  assign head_valid = stored | in_valid;
  assign {head_line, head_offset, head_slot, head_pixel} = head_entry;
  assign empty = ~stored;

  overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && !pop && count == (POINTER_W + 1)'(DEPTH)));

endmodule
