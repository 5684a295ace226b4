// Tag, way state and replacement flops of one bank, read and written one set at a time.
module tl1_bank_tag_array
  import tl1_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // SET READ
  input  logic [NUM_SETS-1:0]            set_select,     // one-hot
  output logic [NUM_WAYS-1:0][TAG_W-1:0] read_tag,
  output logic [NUM_WAYS-1:0]            read_live,
  output logic [NUM_WAYS-1:0]            read_busy,
  output logic [NUM_WAYS-1:0]            read_error,
  output logic [NUM_WAYS-2:0]            read_lru,

  // UPDATES OF THE SAME SET
  input  logic                           update,         // any operation in T1
  input  logic                           allocate,
  input  logic [WAY_W-1:0]               allocate_way,
  input  logic [TAG_W-1:0]               allocate_tag,
  input  logic                           touch,
  input  logic [WAY_W-1:0]               touch_way,
  input  logic                           fill,
  input  logic [WAY_W-1:0]               fill_way,
  input  logic                           fill_last,
  input  logic                           fill_error,
  input  logic                           invalidate,

  output logic                           any_busy
);

  // Way state is two bits: live names a line that a request may use, busy
  // means a fill is outstanding. VALID is live only, PENDING live and busy,
  // DISCARDED busy only, INVALID neither.
  localparam int LINES = NUM_SETS * NUM_WAYS;

  logic [TAG_W-1:0]        tag [LINES];
  logic [LINES-1:0]        live;
  logic [LINES-1:0]        busy;
  logic [LINES-1:0]        error;
  logic [NUM_WAYS-2:0]     lru [NUM_SETS];
  logic [LINES-1:0]        next_live;
  logic [LINES-1:0]        next_busy;
  logic [LINES-1:0]        next_error;
  logic [NUM_WAYS-2:0]     next_lru;
  logic [NUM_WAYS-1:0]     allocate_select;
  logic [NUM_WAYS-1:0]     fill_select;
  logic                    state_load;
  logic                    state_clk;

  assign allocate_select = NUM_WAYS'(1) << allocate_way;
  assign fill_select = NUM_WAYS'(1) << fill_way;

  // SET READ
  // The set arrives one-hot from a register of its own, so the read is a
  // flat AND-OR and the tag compare starts without a decoder.
  always_comb begin
    read_tag = '0;
    read_live = '0;
    read_busy = '0;
    read_error = '0;
    read_lru = '0;
    for (int s = 0; s < NUM_SETS; s++) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        read_tag[w] = read_tag[w] | (tag[s * NUM_WAYS + w] & {TAG_W{set_select[s]}});
        read_live[w] = read_live[w] | (live[s * NUM_WAYS + w] & set_select[s]);
        read_busy[w] = read_busy[w] | (busy[s * NUM_WAYS + w] & set_select[s]);
        read_error[w] = read_error[w] | (error[s * NUM_WAYS + w] & set_select[s]);
      end
      read_lru = read_lru | (lru[s] & {(NUM_WAYS - 1){set_select[s]}});
    end
  end

  // TAGS
  for (genvar i = 0; i < LINES; i++) begin : g_tag
    logic             load;
    logic             gated_clk;
    logic [TAG_W-1:0] stored_tag;

    assign load = allocate & set_select[i / NUM_WAYS] & allocate_select[i % NUM_WAYS];

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_tag <= allocate_tag;
    end

    assign tag[i] = stored_tag;
  end

  // WAY STATE
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      next_live[i] = live[i] & ~invalidate;
      next_busy[i] = busy[i];
      next_error[i] = error[i];
      if (fill && set_select[i / NUM_WAYS] && fill_select[i % NUM_WAYS]) begin
        next_busy[i] = busy[i] & ~fill_last;
        next_error[i] = error[i] | fill_error;
      end
      if (allocate && set_select[i / NUM_WAYS] && allocate_select[i % NUM_WAYS]) begin
        next_live[i] = 1'b1;
        next_busy[i] = 1'b1;
        next_error[i] = 1'b0;
      end
    end
  end

  // PSEUDO-LRU
  // Bit 0 points to the half that holds the next victim, bits 1 and 2 to the
  // way within the lower and the upper half.
  always_comb begin
    next_lru = read_lru;
    next_lru[0] = ~touch_way[1];
    if (touch_way[1]) begin
      next_lru[2] = ~touch_way[0];
    end else begin
      next_lru[1] = ~touch_way[0];
    end
  end

  // The gate opens for every operation in T1, which is known from registers,
  // and leaves the exact update to the next-state logic.
  assign state_load = update | reset;

  tl1_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset) begin
      live <= '0;
      busy <= '0;
    end else begin
      live <= next_live;
      busy <= next_busy;
    end
  end

  always_ff @(posedge state_clk) begin
    error <= next_error;
  end

  for (genvar s = 0; s < NUM_SETS; s++) begin : g_lru
    logic [NUM_WAYS-2:0] stored_lru;

    always_ff @(posedge state_clk) begin
      if (reset) begin
        stored_lru <= '0;
      end else if (touch && set_select[s]) begin
        stored_lru <= next_lru;
      end
    end

    assign lru[s] = stored_lru;
  end

  assign any_busy = |busy;

endmodule
