// Tag pipe of one bank: T0 arbitration and the T1 tag lookup, one operation a cycle.
module tl1_bank_tag_pipe
  import tl1_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // FILL BEAT
  input  logic                             fill_valid,
  input  logic                             fill_last,
  input  logic                             fill_error,
  input  logic [SET_W-1:0]                 fill_set,
  input  logic [WAY_W-1:0]                 fill_way,

  // INVALIDATE
  input  logic                             invalidate,

  // NEW REQUEST
  input  logic                             request_valid,
  input  logic [BANK_LINE_W-1:0]           request_line,
  input  logic [TEXELS*OFFSET_W-1:0]       request_offset,
  input  logic [SLOT_W-1:0]                request_slot,
  input  logic [PIXEL_W-1:0]               request_pixel,
  output logic                             request_take,

  // REPLAY QUEUE IN T0
  input  logic                             free_available,
  input  logic [$clog2(REPLAY_DEPTH)-1:0]  free_index,
  output logic                             reserve,
  input  logic                             woken_available,
  input  logic [$clog2(REPLAY_DEPTH)-1:0]  woken_index,
  input  logic [BANK_LINE_W-1:0]           woken_line,
  input  logic [TEXELS*OFFSET_W-1:0]       woken_offset,
  input  logic [SLOT_W-1:0]                woken_slot,
  input  logic [PIXEL_W-1:0]               woken_pixel,
  input  logic                             woken_has_way,
  output logic                             replay,
  input  logic [NUM_SETS-1:0]              no_way_sets,

  // REPLAY QUEUE IN T1
  output logic [$clog2(REPLAY_DEPTH)-1:0]  index,
  output logic                             retire,
  output logic                             park,
  output logic [BANK_LINE_W-1:0]           park_line,
  output logic [TEXELS*OFFSET_W-1:0]       park_offset,
  output logic [SLOT_W-1:0]                park_slot,
  output logic [PIXEL_W-1:0]               park_pixel,
  output logic                             park_has_way,
  output logic [WAY_W-1:0]                 park_way,
  output logic                             park_miss,
  output logic                             park_woken,
  output logic                             release_hold,
  output logic [SET_W-1:0]                 lookup_set,
  input  logic [NUM_WAYS-1:0]              held,

  // DATA RAMS
  output logic                             ram_read_a,
  output logic                             ram_read_b,
  output logic                             ram_write_a,
  output logic                             ram_write_b,
  output logic [SET_W+WAY_W-1:0]           ram_address,

  // HIT TO THE DATA STAGE
  output logic                             hit_valid,
  output logic [SLOT_W-1:0]                hit_slot,
  output logic [PIXEL_W-1:0]               hit_pixel,
  output logic [TEXELS*OFFSET_W-1:0]       hit_offset,
  output logic                             hit_error,

  // EVENTS
  output logic                             request_credit,
  output logic                             invalidate_done,
  output logic                             hit_event,
  output logic                             miss_event,
  output logic                             drop_event,

  // STATUS
  output logic                             active,
  output logic                             fill_outstanding
);

  localparam int INDEX_W = $clog2(REPLAY_DEPTH);

  logic                             invalidate_waiting;
  logic                             invalidate_request;
  logic                             grant_fill;
  logic                             grant_invalidate;
  logic                             grant_replay;
  logic                             grant_new;
  logic                             grant_any;
  logic [NUM_SETS-1:0]              waiting_sets;
  logic                             request_waits;
  logic                             t1_clk;

  logic                             t1_fill;
  logic                             t1_invalidate;
  logic                             t1_request;
  logic                             t1_first;
  logic                             t1_release;
  logic                             t1_no_way;
  logic [SET_W-1:0]                 t1_set;
  logic [NUM_SETS-1:0]              t1_set_select;
  logic [SET_W-1:0]                 t0_set;
  logic [TAG_W-1:0]                 t1_tag;
  logic [TEXELS*OFFSET_W-1:0]       t1_offset;
  logic [SLOT_W-1:0]                t1_slot;
  logic [PIXEL_W-1:0]               t1_pixel;
  logic [INDEX_W-1:0]               t1_index;
  logic [WAY_W-1:0]                 t1_way;
  logic                             t1_last;
  logic                             t1_error;

  logic [NUM_WAYS-1:0][TAG_W-1:0]   read_tag;
  logic [NUM_WAYS-1:0]              read_live;
  logic [NUM_WAYS-1:0]              read_busy;
  logic [NUM_WAYS-1:0]              read_error;
  logic [NUM_WAYS-2:0]              read_lru;
  logic [NUM_WAYS-1:0]              match;
  logic [NUM_WAYS-1:0]              hit_ways;
  logic [NUM_WAYS-1:0]              merge_ways;
  logic [NUM_WAYS-1:0]              eligible;
  logic                             hit;
  logic                             merge;
  logic                             can_allocate;
  logic [WAY_W-1:0]                 hit_way;
  logic [WAY_W-1:0]                 merge_way;
  logic [WAY_W-1:0]                 victim;
  logic                             lower_eligible;
  logic                             upper_eligible;
  logic                             lower_pick;
  logic                             upper_pick;
  logic                             allocate;
  logic                             touch;
  logic                             fill_accept;
  logic                             needs_a;
  logic                             needs_b;
  logic                             fill_wake_set;
  logic [NUM_WAYS-1:0]              fill_way_select;

  // T0 ARBITRATION
  // Fill beats go first, then an invalidate, then woken replays, then new
  // requests. A new request also needs a free replay entry, which it reserves,
  // so every request in T1 has an entry to park in.
  assign invalidate_request = invalidate | invalidate_waiting;
  assign grant_fill = fill_valid;
  assign grant_invalidate = ~fill_valid & invalidate_request;
  assign grant_replay = ~fill_valid & ~invalidate_request & woken_available;
  assign grant_new = ~fill_valid & ~invalidate_request & ~woken_available & request_valid & free_available & ~request_waits;
  assign grant_any = fill_valid | invalidate_request | woken_available | (request_valid & free_available & ~request_waits);

  // NEW REQUEST HOLD
  // A new request waits while an entry of its set has no way, parked or
  // replaying in T1, so that a way freed in the set goes to that entry.
  // Without the hold a stream of misses to the set can pass it forever.
  assign waiting_sets = no_way_sets | (t1_set_select & {NUM_SETS{t1_no_way}});
  assign request_waits = waiting_sets[request_line[SET_W-1:0]];

  assign request_take = grant_new;
  assign reserve = grant_new;
  assign replay = grant_replay;

  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate_waiting <= 1'b0;
    end else begin
      invalidate_waiting <= invalidate_request & ~grant_invalidate;
    end
  end

  // T1 REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      t1_fill <= 1'b0;
      t1_invalidate <= 1'b0;
      t1_request <= 1'b0;
      t1_first <= 1'b0;
      t1_release <= 1'b0;
      t1_no_way <= 1'b0;
    end else begin
      t1_fill <= grant_fill;
      t1_invalidate <= grant_invalidate;
      t1_request <= grant_replay | grant_new;
      t1_first <= grant_new;
      t1_release <= grant_replay & woken_has_way;
      t1_no_way <= grant_replay & ~woken_has_way;
    end
  end

  tl1_clock_gate u_t1_gate (
    .clk         (clk),
    .enable      (grant_any | reset),
    .test_enable (scan_en),
    .gated_clk   (t1_clk)
  );

  always_comb begin
    if (fill_valid) begin
      t0_set = fill_set;
    end else if (woken_available) begin
      t0_set = woken_line[SET_W-1:0];
    end else begin
      t0_set = request_line[SET_W-1:0];
    end
  end

  always_ff @(posedge t1_clk) begin
    t1_set <= t0_set;
    t1_set_select <= NUM_SETS'(1) << t0_set;
    if (woken_available) begin
      t1_tag <= woken_line[BANK_LINE_W-1:SET_W];
      t1_offset <= woken_offset;
      t1_slot <= woken_slot;
      t1_pixel <= woken_pixel;
      t1_index <= woken_index;
    end else begin
      t1_tag <= request_line[BANK_LINE_W-1:SET_W];
      t1_offset <= request_offset;
      t1_slot <= request_slot;
      t1_pixel <= request_pixel;
      t1_index <= free_index;
    end
    t1_way <= fill_way;
    t1_last <= fill_last;
    t1_error <= fill_error;
  end

  // T1 TAG READ
  tl1_bank_tag_array u_tag_array (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .set_select   (t1_set_select),
    .read_tag     (read_tag),
    .read_live    (read_live),
    .read_busy    (read_busy),
    .read_error   (read_error),
    .read_lru     (read_lru),
    .update       (t1_fill | t1_invalidate | t1_request),
    .allocate     (allocate),
    .allocate_way (victim),
    .allocate_tag (t1_tag),
    .touch        (touch),
    .touch_way    (hit ? hit_way : victim),
    .fill         (fill_accept),
    .fill_way     (t1_way),
    .fill_last    (t1_last),
    .fill_error   (t1_error),
    .invalidate   (t1_invalidate),
    .any_busy     (fill_outstanding)
  );

  // T1 COMPARE
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      match[w] = read_live[w] & (read_tag[w] == t1_tag);
    end
  end

  assign hit_ways = match & ~read_busy;
  assign merge_ways = match & read_busy;
  assign hit = |hit_ways;
  assign merge = |merge_ways;
  assign hit_way = {hit_ways[3] | hit_ways[2], hit_ways[3] | hit_ways[1]};
  assign merge_way = {merge_ways[3] | merge_ways[2], merge_ways[3] | merge_ways[1]};

  // VICTIM
  // The pseudo-LRU tree is followed only through halves and ways that are
  // neither busy nor held, so the victim is always eligible when one exists.
  assign eligible = ~read_busy & ~held;
  assign can_allocate = |eligible;
  assign lower_eligible = eligible[0] | eligible[1];
  assign upper_eligible = eligible[2] | eligible[3];
  assign lower_pick = (read_lru[1] & eligible[1]) | ~eligible[0];
  assign upper_pick = (read_lru[2] & eligible[3]) | ~eligible[2];
  assign victim[1] = (read_lru[0] & upper_eligible) | ~lower_eligible;
  assign victim[0] = victim[1] ? upper_pick : lower_pick;

  // T1 OUTCOME
  assign allocate = t1_request & ~hit & ~merge & can_allocate;
  assign touch = t1_request & (hit | (~merge & can_allocate));

  assign index = t1_index;
  assign retire = t1_request & hit;
  assign park = t1_request & ~hit;
  assign park_line = {t1_tag, t1_set};
  assign park_offset = t1_offset;
  assign park_slot = t1_slot;
  assign park_pixel = t1_pixel;
  assign park_has_way = merge | can_allocate;
  assign park_way = merge ? merge_way : victim;
  assign park_miss = ~merge & can_allocate;

  // A last beat in T0 for the way that this request parks on, or for its set
  // when it parks with no way, has already matched the queue without it.
  assign fill_wake_set = fill_valid & fill_last & (fill_set == t1_set);
  assign fill_way_select = NUM_WAYS'(1) << fill_way;
  assign park_woken = fill_wake_set & (merge ? |(merge_ways & fill_way_select) : (~can_allocate | (victim == fill_way)));

  assign release_hold = t1_release;
  assign lookup_set = t1_set;

  // DATA RAMS
  // A fill beat for a way that is neither pending nor discarded is dropped.
  assign fill_accept = t1_fill & read_busy[t1_way];

  always_comb begin
    needs_a = 1'b0;
    needs_b = 1'b0;
    for (int t = 0; t < TEXELS; t++) begin
      needs_a = needs_a | ~t1_offset[t * OFFSET_W + OFFSET_W - 1];
      needs_b = needs_b | t1_offset[t * OFFSET_W + OFFSET_W - 1];
    end
  end

  assign ram_read_a = t1_request & hit & needs_a;
  assign ram_read_b = t1_request & hit & needs_b;
  assign ram_write_a = fill_accept & ~t1_last;
  assign ram_write_b = fill_accept & t1_last;
  assign ram_address = {t1_set, t1_fill ? t1_way : hit_way};

  assign hit_valid = t1_request & hit;
  assign hit_slot = t1_slot;
  assign hit_pixel = t1_pixel;
  assign hit_offset = t1_offset;
  assign hit_error = |(hit_ways & read_error);

  // EVENTS
  // A new request in T1 is the one that left the request queue, so its
  // stage flag is the credit.
  assign request_credit = t1_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate_done <= 1'b0;
      hit_event <= 1'b0;
      miss_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      invalidate_done <= t1_invalidate;
      hit_event <= t1_request & t1_first & hit;
      miss_event <= t1_request & t1_first & ~hit;
      drop_event <= t1_fill & ~fill_accept;
    end
  end

  // A new request granted as an entry of its set parks with no way sees the
  // ways that entry saw, so it cannot allocate.
  no_way_passed: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(allocate && t1_first && no_way_sets[t1_set]));

  assign active = t1_fill | t1_invalidate | t1_request | invalidate_request | fill_valid;

endmodule
