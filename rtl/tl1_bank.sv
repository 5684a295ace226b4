// One address-interleaved bank partition of the texture L1.
module tl1_bank
  import tl1_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,          // synchronous, from the top
  input  logic                          scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]   scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]   scan_out,

  // REQUESTS FROM THE CROSSBAR
  input  logic                          req_valid,
  input  logic [BANK_LINE_W-1:0]        req_line,       // {tag, set}
  input  logic [TEXELS*OFFSET_W-1:0]    req_offset,
  input  logic [SLOT_W-1:0]             req_slot,
  input  logic [PIXEL_W-1:0]            req_pixel,
  output logic                          req_credit,     // one request-queue entry freed

  // DONE NOTICES TO THE SCOREBOARD
  output logic                          done_valid,
  output logic [SLOT_W-1:0]             done_slot,
  output logic [PIXEL_W-1:0]            done_pixel,
  output logic                          done_error,

  // RETURN-BUFFER READS FROM THE GATHER
  input  logic                          rb_read_valid,
  input  logic [SLOT_W-1:0]             rb_read_slot,
  input  logic [PIXEL_W-1:0]            rb_read_pixel,
  output logic [TEXEL_SET_W-1:0]        rb_read_data,   // three cycles after rb_read_valid

  // MISSES TO THE ARBITER
  output logic                          miss_valid,
  output logic [BANK_LINE_W-1:0]        miss_line,
  output logic [WAY_W-1:0]              miss_way,
  input  logic                          miss_credit,

  // FILL BEATS
  input  logic                          fill_valid,
  input  logic                          fill_last,
  input  logic                          fill_error,
  input  logic [SET_W-1:0]              fill_set,
  input  logic [WAY_W-1:0]              fill_way,
  input  logic [AXI_DATA_W-1:0]         fill_data,

  // CONTROL, STATUS AND EVENTS
  input  logic                          invalidate,
  output logic                          invalidate_done,
  output logic                          idle,
  output logic                          hit_event,
  output logic                          miss_event,
  output logic                          drop_event
);

  localparam int INDEX_W = $clog2(REPLAY_DEPTH);

  // BANK RESET
  logic                          reset;

  // INPUT REGISTERS
  logic                          in_request_valid;
  logic [BANK_LINE_W-1:0]        in_request_line;
  logic [TEXELS*OFFSET_W-1:0]    in_request_offset;
  logic [SLOT_W-1:0]             in_request_slot;
  logic [PIXEL_W-1:0]            in_request_pixel;
  logic                          in_read_valid;
  logic [SLOT_W-1:0]             in_read_slot;
  logic [PIXEL_W-1:0]            in_read_pixel;
  logic                          in_miss_credit;
  logic                          in_fill_valid;
  logic                          in_fill_last;
  logic                          in_fill_error;
  logic [SET_W-1:0]              in_fill_set;
  logic [WAY_W-1:0]              in_fill_way;
  logic [AXI_DATA_W-1:0]         in_fill_data;
  logic                          in_invalidate;

  // REQUEST QUEUE
  logic                          head_valid;
  logic [BANK_LINE_W-1:0]        head_line;
  logic [TEXELS*OFFSET_W-1:0]    head_offset;
  logic [SLOT_W-1:0]             head_slot;
  logic [PIXEL_W-1:0]            head_pixel;
  logic                          head_take;
  logic                          request_queue_empty;

  // REPLAY QUEUE
  logic                          free_available;
  logic [INDEX_W-1:0]            free_index;
  logic                          reserve;
  logic                          woken_available;
  logic [INDEX_W-1:0]            woken_index;
  logic [BANK_LINE_W-1:0]        woken_line;
  logic [TEXELS*OFFSET_W-1:0]    woken_offset;
  logic [SLOT_W-1:0]             woken_slot;
  logic [PIXEL_W-1:0]            woken_pixel;
  logic                          woken_has_way;
  logic                          replay;
  logic [NUM_SETS-1:0]           no_way_sets;
  logic [INDEX_W-1:0]            index;
  logic                          retire;
  logic                          park;
  logic [BANK_LINE_W-1:0]        park_line;
  logic [TEXELS*OFFSET_W-1:0]    park_offset;
  logic [SLOT_W-1:0]             park_slot;
  logic [PIXEL_W-1:0]            park_pixel;
  logic                          park_has_way;
  logic [WAY_W-1:0]              park_way;
  logic                          park_miss;
  logic                          park_woken;
  logic                          release_hold;
  logic [SET_W-1:0]              lookup_set;
  logic [NUM_WAYS-1:0]           held;
  logic                          miss_available;
  logic [BANK_LINE_W-1:0]        waiting_miss_line;
  logic [WAY_W-1:0]              waiting_miss_way;
  logic                          miss_take;
  logic                          replay_queue_empty;

  // DATA STAGE
  logic                          ram_read_a;
  logic                          ram_read_b;
  logic                          ram_write_a;
  logic                          ram_write_b;
  logic [SET_W+WAY_W-1:0]        ram_address;
  logic                          hit_valid;
  logic [SLOT_W-1:0]             hit_slot;
  logic [PIXEL_W-1:0]            hit_pixel;
  logic [TEXELS*OFFSET_W-1:0]    hit_offset;
  logic                          hit_error;
  logic [TEXEL_SET_W-1:0]        done_texels;

  // STATUS
  logic                          pipe_active;
  logic                          data_active;
  logic                          fill_outstanding;

  // The top drives rst_n from its own synchronized reset, so one register
  // retimes it here and every other register takes it as a synchronous reset.
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // INPUT REGISTERS
  // These have no reset. They follow the ports one cycle late, as the reset
  // register does, so a transfer in the first cycle after rst_n rises is kept.
  always_ff @(posedge clk) begin
    in_request_valid <= req_valid;
    in_read_valid <= rb_read_valid;
    in_miss_credit <= miss_credit;
    in_fill_valid <= fill_valid;
    in_invalidate <= invalidate;
    in_request_line <= req_line;
    in_request_offset <= req_offset;
    in_request_slot <= req_slot;
    in_request_pixel <= req_pixel;
    in_read_slot <= rb_read_slot;
    in_read_pixel <= rb_read_pixel;
    in_fill_last <= fill_last;
    in_fill_error <= fill_error;
    in_fill_set <= fill_set;
    in_fill_way <= fill_way;
    in_fill_data <= fill_data;
  end

  // REQUEST QUEUE
  tl1_bank_request_queue u_request_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (in_request_valid),
    .in_line      (in_request_line),
    .in_offset    (in_request_offset),
    .in_slot      (in_request_slot),
    .in_pixel     (in_request_pixel),
    .head_valid   (head_valid),
    .head_line    (head_line),
    .head_offset  (head_offset),
    .head_slot    (head_slot),
    .head_pixel   (head_pixel),
    .take         (head_take),
    .empty        (request_queue_empty)
  );

  // TAG PIPE
  tl1_bank_tag_pipe u_tag_pipe (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .fill_valid       (in_fill_valid),
    .fill_last        (in_fill_last),
    .fill_error       (in_fill_error),
    .fill_set         (in_fill_set),
    .fill_way         (in_fill_way),
    .invalidate       (in_invalidate),
    .request_valid    (head_valid),
    .request_line     (head_line),
    .request_offset   (head_offset),
    .request_slot     (head_slot),
    .request_pixel    (head_pixel),
    .request_take     (head_take),
    .free_available   (free_available),
    .free_index       (free_index),
    .reserve          (reserve),
    .woken_available  (woken_available),
    .woken_index      (woken_index),
    .woken_line       (woken_line),
    .woken_offset     (woken_offset),
    .woken_slot       (woken_slot),
    .woken_pixel      (woken_pixel),
    .woken_has_way    (woken_has_way),
    .replay           (replay),
    .no_way_sets      (no_way_sets),
    .index            (index),
    .retire           (retire),
    .park             (park),
    .park_line        (park_line),
    .park_offset      (park_offset),
    .park_slot        (park_slot),
    .park_pixel       (park_pixel),
    .park_has_way     (park_has_way),
    .park_way         (park_way),
    .park_miss        (park_miss),
    .park_woken       (park_woken),
    .release_hold     (release_hold),
    .lookup_set       (lookup_set),
    .held             (held),
    .ram_read_a       (ram_read_a),
    .ram_read_b       (ram_read_b),
    .ram_write_a      (ram_write_a),
    .ram_write_b      (ram_write_b),
    .ram_address      (ram_address),
    .hit_valid        (hit_valid),
    .hit_slot         (hit_slot),
    .hit_pixel        (hit_pixel),
    .hit_offset       (hit_offset),
    .hit_error        (hit_error),
    .request_credit   (req_credit),
    .invalidate_done  (invalidate_done),
    .hit_event        (hit_event),
    .miss_event       (miss_event),
    .drop_event       (drop_event),
    .active           (pipe_active),
    .fill_outstanding (fill_outstanding)
  );

  // REPLAY QUEUE
  tl1_bank_replay_queue u_replay_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .fill_valid      (in_fill_valid),
    .fill_last       (in_fill_last),
    .fill_set        (in_fill_set),
    .fill_way        (in_fill_way),
    .release_hold    (release_hold),
    .release_set     (lookup_set),
    .reserve         (reserve),
    .free_available  (free_available),
    .free_index      (free_index),
    .replay          (replay),
    .woken_available (woken_available),
    .woken_index     (woken_index),
    .woken_line      (woken_line),
    .woken_offset    (woken_offset),
    .woken_slot      (woken_slot),
    .woken_pixel     (woken_pixel),
    .woken_has_way   (woken_has_way),
    .index           (index),
    .retire          (retire),
    .park            (park),
    .park_line       (park_line),
    .park_offset     (park_offset),
    .park_slot       (park_slot),
    .park_pixel      (park_pixel),
    .park_has_way    (park_has_way),
    .park_way        (park_way),
    .park_miss       (park_miss),
    .park_woken      (park_woken),
    .query_set       (lookup_set),
    .held            (held),
    .no_way_sets     (no_way_sets),
    .miss_available  (miss_available),
    .miss_line       (waiting_miss_line),
    .miss_way        (waiting_miss_way),
    .miss_take       (miss_take),
    .empty           (replay_queue_empty)
  );

  // MISS SENDER
  tl1_bank_miss_sender u_miss_sender (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .available     (miss_available),
    .line          (waiting_miss_line),
    .way           (waiting_miss_way),
    .take          (miss_take),
    .credit_return (in_miss_credit),
    .miss_valid    (miss_valid),
    .miss_line     (miss_line),
    .miss_way      (miss_way)
  );

  // DATA STAGE
  tl1_bank_data_stage u_data_stage (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .fill_valid  (in_fill_valid),
    .fill_data   (in_fill_data),
    .ram_read_a  (ram_read_a),
    .ram_read_b  (ram_read_b),
    .ram_write_a (ram_write_a),
    .ram_write_b (ram_write_b),
    .ram_address (ram_address),
    .hit_valid   (hit_valid),
    .hit_slot    (hit_slot),
    .hit_pixel   (hit_pixel),
    .hit_offset  (hit_offset),
    .hit_error   (hit_error),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .done_pixel  (done_pixel),
    .done_error  (done_error),
    .done_texels (done_texels),
    .active      (data_active)
  );

  // RETURN BUFFER
  tl1_bank_return_buffer u_return_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write        (done_valid),
    .write_slot   (done_slot),
    .write_pixel  (done_pixel),
    .write_texels (done_texels),
    .read         (in_read_valid),
    .read_slot    (in_read_slot),
    .read_pixel   (in_read_pixel),
    .read_texels  (rb_read_data)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
    end else begin
      idle <= ~in_request_valid & request_queue_empty & ~pipe_active & replay_queue_empty & ~data_active & ~fill_outstanding;
    end
  end

  // SCAN
  // Chains are stitched after placement, so the RTL ties the outputs low.
  assign scan_out = '0;

endmodule
