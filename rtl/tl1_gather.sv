// Return-buffer reads, quad assembly in the output queue and the quad output register.
module tl1_gather
  import tl1_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_sync_n,
  input  logic                                  port_open,
  input  logic                                  scan_en,

  // RELEASE
  output logic                                  release_allowed,
  input  logic                                  release_fire,
  input  logic [SLOT_W-1:0]                     release_slot,
  input  logic [PIXELS-1:0][BANK_W-1:0]         release_bank,
  input  logic [PIXELS-1:1][PIXEL_W-1:0]        release_rank,     // pixel 0 always reads first
  input  logic [PIXEL_W-1:0]                    release_last_read,
  input  logic [WARP_W-1:0]                     released_warp,
  input  logic [PIXELS-1:0]                     released_error,

  // RETURN-BUFFER READS
  output logic [NUM_BANKS-1:0]                  rb_read_valid,
  output logic [SLOT_W-1:0]                     rb_read_slot,
  output logic [NUM_BANKS-1:0][PIXEL_W-1:0]     rb_read_pixel,
  input  logic [NUM_BANKS-1:0][TEXEL_SET_W-1:0] rb_read_data,

  // QUAD RESULTS
  output logic                                  quad_out_valid,
  input  logic                                  quad_out_ready,
  output logic [WARP_W-1:0]                     quad_out_warp,
  output logic [QUAD_TEXEL_W-1:0]               quad_out_texel,
  output logic [PIXELS-1:0]                     quad_out_error,

  // FREE
  output logic                                  free_valid,
  output logic [SLOT_W-1:0]                     free_slot
);

  localparam int ENTRIES = 8;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(ENTRIES + 1);
  localparam int META_W = SLOT_W + WARP_W + PIXELS;
  localparam int STAGES = 3;   // read command to the cycle before its data

  logic                                         reading;
  logic [PIXEL_W-1:0]                           reads_left_q;
  logic [PIXEL_W-1:0]                           read_index_q;
  logic [PIXELS-1:0][BANK_W-1:0]                sched_bank_q;
  logic [PIXELS-1:1][PIXEL_W-1:0]               sched_rank_q;
  logic [SLOT_W-1:0]                            sched_slot_q;
  logic [ENTRY_W-1:0]                           sched_entry_q;
  logic                                         issue;
  logic [PIXELS-1:0][BANK_W-1:0]                issue_bank;
  logic [PIXELS-1:0]                            issue_mask;
  logic                                         issue_last;
  logic [ENTRY_W-1:0]                           issue_entry;
  logic [NUM_BANKS-1:0]                         read_next;
  logic [NUM_BANKS-1:0][PIXEL_W-1:0]            pixel_next;
  logic                                         credit_next;
  logic                                         port_free_next;
  logic [STAGES-1:0]                            stage_valid_q;
  logic [STAGES-1:0][ENTRY_W-1:0]               stage_entry_q;
  logic [STAGES-1:0][PIXELS-1:0]                stage_mask_q;
  logic [STAGES-1:0][PIXELS-1:0][BANK_W-1:0]    stage_bank_q;
  logic [STAGES-1:0]                            stage_last_q;
  logic [PIXELS-1:0][NUM_BANKS-1:0]             select_q;      // pixel takes this bank's data
  logic [ENTRIES-1:0][PIXELS-1:0]               write_q;       // entry pixel written this cycle
  logic [ENTRIES-1:0]                           finish_q;      // entry receives its last pixels
  logic [PIXELS-1:0][TEXEL_SET_W-1:0]           gathered;
  logic [ENTRIES-1:0][PIXELS-1:0][TEXEL_SET_W-1:0] entry_texel;
  logic [ENTRIES-1:0][META_W-1:0]               entry_meta;
  logic                                         meta_write_q;
  logic [ENTRY_W-1:0]                           meta_entry_q;
  logic [SLOT_W-1:0]                            meta_slot_q;
  logic [ENTRY_W-1:0]                           write_ptr_q;
  logic [ENTRIES-1:0]                           head_hot_q;
  logic [COUNT_W-1:0]                           free_count_q;
  logic [ENTRIES-1:0]                           complete_q;
  logic                                         head_ready;
  logic [PIXELS-1:0]                            bypass;
  logic [PIXELS-1:0][TEXEL_SET_W-1:0]           head_texel;
  logic [META_W-1:0]                            head_meta;
  logic [PIXELS-1:0][TEXEL_SET_W-1:0]           out_texel_next;
  logic                                         out_valid_q;
  logic [QUAD_TEXEL_W-1:0]                      out_texel_q;
  logic [META_W-1:0]                            out_meta_q;
  logic                                         out_taken;
  logic                                         out_free;
  logic                                         out_load;
  logic                                         out_clk;

  // READ ISSUE
  // The first read of a quad goes out in its release cycle, and the others
  // follow on consecutive cycles from the stored schedule.
  assign reading = reads_left_q != '0;
  assign issue = release_fire | reading;
  assign issue_bank = release_fire ? release_bank : sched_bank_q;
  assign issue_last = release_fire ? (release_last_read == '0) : (reads_left_q == PIXEL_W'(1));
  assign issue_entry = release_fire ? write_ptr_q : sched_entry_q;

  always_comb begin
    issue_mask[0] = release_fire;
    for (int p = 1; p < PIXELS; p++) begin
      issue_mask[p] = release_fire ? (release_rank[p] == '0) : (reading & (sched_rank_q[p] == read_index_q));
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_next[b] = 1'b0;
      pixel_next[b] = '0;
      for (int p = 0; p < PIXELS; p++) begin
        if (issue_mask[p] && issue_bank[p] == BANK_W'(b)) begin
          read_next[b] = 1'b1;
          pixel_next[b] = PIXEL_W'(p);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rb_read_valid <= '0;
      reads_left_q <= '0;
    end else begin
      rb_read_valid <= read_next;
      if (release_fire) begin
        reads_left_q <= release_last_read;
      end else if (reading) begin
        reads_left_q <= reads_left_q - PIXEL_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    rb_read_pixel <= pixel_next;
    rb_read_slot <= release_fire ? release_slot : sched_slot_q;
    if (release_fire) begin
      read_index_q <= PIXEL_W'(1);
      sched_bank_q <= release_bank;
      sched_rank_q <= release_rank;
      sched_slot_q <= release_slot;
      sched_entry_q <= write_ptr_q;
    end else if (reading) begin
      read_index_q <= read_index_q + PIXEL_W'(1);
    end
  end

  // RELEASE GATE
  // Written out per case so that the late release decision passes only one
  // gate on its way back into this register.
  assign credit_next = (free_count_q > COUNT_W'(1)) | out_load | ((free_count_q == COUNT_W'(1)) & ~release_fire);
  assign port_free_next = release_fire ? (release_last_read == '0) : (reads_left_q <= PIXEL_W'(1));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_allowed <= 1'b1;
    end else begin
      release_allowed <= credit_next & port_free_next;
    end
  end

  // DATA TRACKING
  // Each read's destination follows its command to the cycle its data
  // reaches the bank port, where it is expanded into one-hot selects.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid_q <= '0;
      finish_q <= '0;
      write_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[STAGES-2:0], issue};
      for (int e = 0; e < ENTRIES; e++) begin
        finish_q[e] <= stage_valid_q[STAGES-1] & stage_last_q[STAGES-1] & (stage_entry_q[STAGES-1] == ENTRY_W'(e));
        for (int p = 0; p < PIXELS; p++) begin
          write_q[e][p] <= stage_valid_q[STAGES-1] & stage_mask_q[STAGES-1][p] & (stage_entry_q[STAGES-1] == ENTRY_W'(e));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_entry_q <= {stage_entry_q[STAGES-2:0], issue_entry};
    stage_mask_q <= {stage_mask_q[STAGES-2:0], issue_mask};
    stage_bank_q <= {stage_bank_q[STAGES-2:0], issue_bank};
    stage_last_q <= {stage_last_q[STAGES-2:0], issue_last};
    for (int p = 0; p < PIXELS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        select_q[p][b] <= stage_mask_q[STAGES-1][p] & (stage_bank_q[STAGES-1][p] == BANK_W'(b));
      end
    end
  end

  // BANK SELECT
  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      gathered[p] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        gathered[p] = gathered[p] | ({TEXEL_SET_W{select_q[p][b]}} & rb_read_data[b]);
      end
    end
  end

  // OUTPUT QUEUE
  // Slot, warp and errors are final once the quad is released, so they are
  // written one cycle later, long before the texels arrive.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      meta_write_q <= 1'b0;
    end else begin
      meta_write_q <= release_fire;
    end
  end

  always_ff @(posedge clk) begin
    meta_entry_q <= write_ptr_q;
    meta_slot_q <= release_slot;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                                 meta_clk;
    logic [META_W-1:0]                    meta;

    tl1_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      ((meta_write_q & (meta_entry_q == ENTRY_W'(e))) | ~rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta <= {meta_slot_q, released_warp, released_error};
    end

    assign entry_meta[e] = meta;

    for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
      logic                               texel_clk;
      logic [TEXEL_SET_W-1:0]             texel;

      tl1_clock_gate u_texel_gate (
        .clk         (clk),
        .enable      (write_q[e][p] | ~rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (texel_clk)
      );

      always_ff @(posedge texel_clk) begin
        texel <= gathered[p];
      end

      assign entry_texel[e][p] = texel;
    end
  end

  // QUEUE POINTERS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_ptr_q <= '0;
      head_hot_q <= ENTRIES'(1);
      free_count_q <= COUNT_W'(ENTRIES);
      complete_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + ENTRY_W'(release_fire);
      if (out_load) begin
        head_hot_q <= {head_hot_q[ENTRIES-2:0], head_hot_q[ENTRIES-1]};
      end
      free_count_q <= free_count_q - COUNT_W'(release_fire) + COUNT_W'(out_load);
      complete_q <= (complete_q | finish_q) & ~(head_hot_q & {ENTRIES{out_load}});
    end
  end

  // HEAD
  // A head quad whose last pixels arrive this cycle takes them straight from
  // the bank select into the output register.
  assign head_ready = |(head_hot_q & (complete_q | finish_q));

  always_comb begin
    head_meta = '0;
    for (int p = 0; p < PIXELS; p++) begin
      bypass[p] = 1'b0;
      head_texel[p] = '0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      head_meta = head_meta | ({META_W{head_hot_q[e]}} & entry_meta[e]);
      for (int p = 0; p < PIXELS; p++) begin
        bypass[p] = bypass[p] | (head_hot_q[e] & write_q[e][p]);
        head_texel[p] = head_texel[p] | ({TEXEL_SET_W{head_hot_q[e]}} & entry_texel[e][p]);
      end
    end
    for (int p = 0; p < PIXELS; p++) begin
      out_texel_next[p] = bypass[p] ? gathered[p] : head_texel[p];
    end
  end

  // OUTPUT REGISTER
  // quad_out_ready reaches the clock-gate enable here without a register.
  assign out_taken = out_valid_q & quad_out_ready;
  assign out_free = ~out_valid_q | out_taken;
  assign out_load = head_ready & out_free;

  tl1_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_texel_q <= out_texel_next;
    out_meta_q <= head_meta;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= out_load | (out_valid_q & ~out_taken);
    end
  end

  assign quad_out_valid = out_valid_q & port_open;
  assign quad_out_texel = out_texel_q;
  assign {free_slot, quad_out_warp, quad_out_error} = out_meta_q;
  assign free_valid = out_taken;

endmodule
