// Replay queue of one bank: parked requests, their wake-up and the misses they still have to send.
module tl1_bank_replay_queue
  import tl1_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // FILL BEAT IN T0
  input  logic                             fill_valid,
  input  logic                             fill_last,
  input  logic [SET_W-1:0]                 fill_set,
  input  logic [WAY_W-1:0]                 fill_way,

  // HOLD RELEASED IN T1
  input  logic                             release_hold,
  input  logic [SET_W-1:0]                 release_set,

  // ENTRY RESERVED BY A NEW REQUEST IN T0
  input  logic                             reserve,
  output logic                             free_available,
  output logic [$clog2(REPLAY_DEPTH)-1:0]  free_index,

  // WOKEN ENTRY GRANTED IN T0
  input  logic                             replay,
  output logic                             woken_available,
  output logic [$clog2(REPLAY_DEPTH)-1:0]  woken_index,
  output logic [BANK_LINE_W-1:0]           woken_line,
  output logic [TEXELS*OFFSET_W-1:0]       woken_offset,
  output logic [SLOT_W-1:0]                woken_slot,
  output logic [PIXEL_W-1:0]               woken_pixel,
  output logic                             woken_has_way,

  // T1 RESULT FOR ITS OWN ENTRY
  input  logic [$clog2(REPLAY_DEPTH)-1:0]  index,
  input  logic                             retire,
  input  logic                             park,
  input  logic [BANK_LINE_W-1:0]           park_line,
  input  logic [TEXELS*OFFSET_W-1:0]       park_offset,
  input  logic [SLOT_W-1:0]                park_slot,
  input  logic [PIXEL_W-1:0]               park_pixel,
  input  logic                             park_has_way,
  input  logic [WAY_W-1:0]                 park_way,
  input  logic                             park_miss,
  input  logic                             park_woken,

  // WAYS HELD IN THE T1 SET
  input  logic [SET_W-1:0]                 query_set,
  output logic [NUM_WAYS-1:0]              held,

  // SETS WITH AN ENTRY PARKED WITH NO WAY
  output logic [NUM_SETS-1:0]              no_way_sets,

  // MISSES NOT YET SENT
  output logic                             miss_available,
  output logic [BANK_LINE_W-1:0]           miss_line,
  output logic [WAY_W-1:0]                 miss_way,
  input  logic                             miss_take,

  output logic                             empty
);

  // An entry is valid from its reservation (new request) or its park until
  // its request hits. It is parked while it waits in the queue, and not
  // parked while its request is in T1, where it does not hold its way.
  localparam int DEPTH = REPLAY_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0]            parked;
  logic [DEPTH-1:0]            woken;
  logic [DEPTH-1:0]            missing;
  logic [DEPTH-1:0]            has_way;
  logic [WAY_W-1:0]            way [DEPTH];
  logic [BANK_LINE_W-1:0]      line [DEPTH];
  logic [TEXELS*OFFSET_W-1:0]  offset [DEPTH];
  logic [SLOT_W-1:0]           slot [DEPTH];
  logic [PIXEL_W-1:0]          pixel [DEPTH];
  logic [DEPTH-1:0]            free_select;
  logic [DEPTH-1:0]            woken_select;
  logic [DEPTH-1:0]            miss_select;
  logic                        fill_wake;

  // WAKE-UP
  // A last beat wakes the entries parked on its way and the entries of its
  // set parked with no way. A request that parks in T1 in the same cycle
  // misses this match and comes with park_woken instead. A replay that held
  // a way also wakes its set's entries with no way as it passes T1, because
  // that way may now be free and no fill may come to wake them otherwise.
  assign fill_wake = fill_valid & fill_last;

  // FREE ENTRY
  always_comb begin
    free_select = '0;
    free_index = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_select = DEPTH'(1) << e;
        free_index = INDEX_W'(e);
      end
    end
  end

  assign free_available = ~&valid;

  // WOKEN ENTRY
  always_comb begin
    woken_select = '0;
    woken_index = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (woken[e]) begin
        woken_select = DEPTH'(1) << e;
        woken_index = INDEX_W'(e);
      end
    end
  end

  always_comb begin
    woken_line = '0;
    woken_offset = '0;
    woken_slot = '0;
    woken_pixel = '0;
    woken_has_way = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      woken_line = woken_line | (line[e] & {BANK_LINE_W{woken_select[e]}});
      woken_offset = woken_offset | (offset[e] & {(TEXELS * OFFSET_W){woken_select[e]}});
      woken_slot = woken_slot | (slot[e] & {SLOT_W{woken_select[e]}});
      woken_pixel = woken_pixel | (pixel[e] & {PIXEL_W{woken_select[e]}});
      woken_has_way = woken_has_way | (has_way[e] & woken_select[e]);
    end
  end

  assign woken_available = |woken;

  // MISS TO SEND
  always_comb begin
    miss_select = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (missing[e]) begin
        miss_select = DEPTH'(1) << e;
      end
    end
  end

  always_comb begin
    miss_line = '0;
    miss_way = '0;
    for (int e = 0; e < DEPTH; e++) begin
      miss_line = miss_line | (line[e] & {BANK_LINE_W{miss_select[e]}});
      miss_way = miss_way | (way[e] & {WAY_W{miss_select[e]}});
    end
  end

  assign miss_available = |missing;

  // HELD WAYS
  // A parked entry with a way keeps that way from being chosen as a victim,
  // so a woken request finds its line when it replays.
  always_comb begin
    held = '0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        held[w] = held[w] | (parked[e] & has_way[e] & (line[e][SET_W-1:0] == query_set) & (way[e] == WAY_W'(w)));
      end
    end
  end

  // ENTRIES WITH NO WAY, BY SET
  always_comb begin
    no_way_sets = '0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int s = 0; s < NUM_SETS; s++) begin
        no_way_sets[s] = no_way_sets[s] | (parked[e] & ~has_way[e] & (line[e][SET_W-1:0] == SET_W'(s)));
      end
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                       target;
    logic                       write;
    logic                       fill_match;
    logic                       release_match;
    logic                       gated_clk;
    logic                       stored_valid;
    logic                       stored_parked;
    logic                       stored_woken;
    logic                       stored_missing;
    logic                       stored_has_way;
    logic [WAY_W-1:0]           stored_way;
    logic [BANK_LINE_W-1:0]     stored_line;
    logic [TEXELS*OFFSET_W-1:0] stored_offset;
    logic [SLOT_W-1:0]          stored_slot;
    logic [PIXEL_W-1:0]         stored_pixel;

    assign target = index == INDEX_W'(e);
    assign write = park & target;
    assign fill_match = fill_wake & (stored_line[SET_W-1:0] == fill_set) & (~stored_has_way | (stored_way == fill_way));
    assign release_match = release_hold & ~stored_has_way & (stored_line[SET_W-1:0] == release_set);

    // STATUS
    always_ff @(posedge clk) begin
      if (reset) begin
        stored_valid <= 1'b0;
        stored_parked <= 1'b0;
        stored_woken <= 1'b0;
        stored_missing <= 1'b0;
      end else begin
        if (reserve && free_select[e]) begin
          stored_valid <= 1'b1;
        end else if (retire && target) begin
          stored_valid <= 1'b0;
        end
        if (write) begin
          stored_parked <= 1'b1;
          stored_woken <= park_woken;
          stored_missing <= park_miss;
        end else if (replay && woken_select[e]) begin
          stored_parked <= 1'b0;
          stored_woken <= 1'b0;
          stored_missing <= 1'b0;
        end else begin
          stored_woken <= stored_woken | (stored_parked & (fill_match | release_match));
          stored_missing <= stored_missing & ~(miss_take & miss_select[e]);
        end
      end
    end

    // REQUEST
    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (write | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_has_way <= park_has_way;
      stored_way <= park_way;
      stored_line <= park_line;
      stored_offset <= park_offset;
      stored_slot <= park_slot;
      stored_pixel <= park_pixel;
    end

    assign valid[e] = stored_valid;
    assign parked[e] = stored_parked;
    assign woken[e] = stored_woken;
    assign missing[e] = stored_missing;
    assign has_way[e] = stored_has_way;
    assign way[e] = stored_way;
    assign line[e] = stored_line;
    assign offset[e] = stored_offset;
    assign slot[e] = stored_slot;
    assign pixel[e] = stored_pixel;
  end

  assign empty = ~|valid;

  park_in_flight: assert property (@(posedge clk) disable iff (reset !== 1'b0) !((park || retire) && !(valid[index] && !parked[index])));

endmodule
