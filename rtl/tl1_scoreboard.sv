// Quad slots with pixel completion, in-order release within a warp and slot reuse.
module tl1_scoreboard
  import tl1_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_sync_n,
  input  logic                                  scan_en,

  // ALLOCATION
  output logic                                  slot_available,
  output logic [SLOT_W-1:0]                     next_slot,
  input  logic                                  alloc,
  input  logic [WARP_W-1:0]                     alloc_warp,
  input  logic [PIXELS-1:0][BANK_W-1:0]         alloc_bank,
  input  logic [PIXELS-1:1][PIXEL_W-1:0]        alloc_rank,
  input  logic [PIXEL_W-1:0]                    alloc_last_read,

  // DONE NOTICES
  input  logic [NUM_BANKS-1:0]                  done_valid,
  input  logic [NUM_BANKS-1:0][SLOT_W-1:0]      done_slot,
  input  logic [NUM_BANKS-1:0][PIXEL_W-1:0]     done_pixel,
  input  logic [NUM_BANKS-1:0]                  done_error,

  // RELEASE
  input  logic                                  release_allowed,
  output logic                                  release_fire,
  output logic [SLOT_W-1:0]                     release_slot,
  output logic [PIXELS-1:0][BANK_W-1:0]         release_bank,
  output logic [PIXELS-1:1][PIXEL_W-1:0]        release_rank,
  output logic [PIXEL_W-1:0]                    release_last_read,
  output logic [WARP_W-1:0]                     released_warp,    // cycle after release
  output logic [PIXELS-1:0]                     released_error,   // cycle after release

  // FREE
  input  logic                                  free_valid,
  input  logic [SLOT_W-1:0]                     free_slot,
  output logic                                  any_held
);

  localparam int PAIRS = NUM_SLOTS * (NUM_SLOTS - 1) / 2;

  // Bit of the pair (first, second), first < second, in the age triangle.
  function automatic int pair_index(input int first, input int second);
    return first * (2 * NUM_SLOTS - first - 1) / 2 + second - first - 1;
  endfunction

  logic [NUM_BANKS-1:0]                         done_valid_q;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]             done_slot_q;
  logic [NUM_BANKS-1:0][PIXEL_W-1:0]            done_pixel_q;
  logic [NUM_BANKS-1:0]                         done_error_q;
  logic [NUM_SLOTS-1:0]                         alloc_hot;
  logic [NUM_SLOTS-1:0]                         free_hot;
  logic [NUM_SLOTS-1:0]                         release_hot;
  logic [NUM_SLOTS-1:0]                         release_hot_q;
  logic [NUM_SLOTS-1:0]                         held_q;
  logic [NUM_SLOTS-1:0]                         pending_q;       // allocated, not yet released
  logic [NUM_SLOTS-1:0]                         open_slots;
  logic [NUM_SLOTS-1:0][PIXELS-1:0]             done_q;
  logic [NUM_SLOTS-1:0][PIXELS-1:0]             error_q;
  logic [NUM_SLOTS-1:0][PIXELS-1:0]             done_now;
  logic [NUM_SLOTS-1:0][PIXELS-1:0]             error_now;
  logic [PAIRS-1:0]                             first_older_q;   // lower slot of the pair allocated first
  logic [PAIRS-1:0]                             same_warp_q;     // the pair's quads are of one warp
  logic [NUM_SLOTS-1:0][NUM_SLOTS-1:0]          older;           // older[s][j]: slot j allocated before slot s
  logic [NUM_SLOTS-1:0][NUM_SLOTS-1:0]          order;           // order vector of each slot
  logic [NUM_SLOTS-1:0]                         warp_match;
  logic [NUM_SLOTS-1:0]                         ready;
  logic [NUM_SLOTS-1:0]                         winner;
  logic [NUM_SLOTS-1:0][WARP_W-1:0]             warp_q;
  logic [NUM_SLOTS-1:0][PIXELS-1:0][BANK_W-1:0] bank_q;
  logic [NUM_SLOTS-1:0][PIXELS-1:1][PIXEL_W-1:0] rank_q;
  logic [NUM_SLOTS-1:0][PIXEL_W-1:0]            last_read_q;

  // DONE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      done_valid_q <= '0;
    end else begin
      done_valid_q <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_slot_q <= done_slot;
    done_pixel_q <= done_pixel;
    done_error_q <= done_error;
  end

  // DONE DECODE
  always_comb begin
    done_now = '0;
    error_now = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        for (int p = 0; p < PIXELS; p++) begin
          if (done_valid_q[b] && done_slot_q[b] == SLOT_W'(s) && done_pixel_q[b] == PIXEL_W'(p)) begin
            done_now[s][p] = 1'b1;
            error_now[s][p] = done_error_q[b];
          end
        end
      end
    end
  end

  // SLOT DECODE
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      alloc_hot[s] = alloc & (next_slot == SLOT_W'(s));
      free_hot[s] = free_valid & (free_slot == SLOT_W'(s));
      warp_match[s] = warp_q[s] == alloc_warp;
    end
  end

  // AGE AND ORDER
  // The order vector of slot s is kept in factored form, as the older slots
  // of its warp that are still pending. A slot allocated after s never
  // counts, and a released slot drops out with its pending bit.
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      for (int j = 0; j < NUM_SLOTS; j++) begin
        if (j < s) begin
          older[s][j] = first_older_q[pair_index(j, s)];
          order[s][j] = first_older_q[pair_index(j, s)] & same_warp_q[pair_index(j, s)] & pending_q[j];
        end else if (j > s) begin
          older[s][j] = ~first_older_q[pair_index(s, j)];
          order[s][j] = ~first_older_q[pair_index(s, j)] & same_warp_q[pair_index(s, j)] & pending_q[j];
        end else begin
          older[s][j] = 1'b0;
          order[s][j] = 1'b0;
        end
      end
    end
  end

  // RELEASE CHOICE
  // The oldest slot that is complete with an empty order vector wins. The
  // gather's read port and queue only gate it and never pick another slot.
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      ready[s] = pending_q[s] & ~(|order[s]) & (&(done_q[s] | done_now[s]));
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      winner[s] = ready[s] & ~(|(ready & older[s]));
    end
  end

  assign release_fire = (|ready) & release_allowed;
  assign release_hot = winner & {NUM_SLOTS{release_allowed}};

  always_comb begin
    release_slot = '0;
    release_bank = '0;
    release_rank = '0;
    release_last_read = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      release_slot = release_slot | ({SLOT_W{winner[s]}} & SLOT_W'(s));
      release_bank = release_bank | ({PIXELS*BANK_W{winner[s]}} & bank_q[s]);
      release_rank = release_rank | ({(PIXELS-1)*PIXEL_W{winner[s]}} & rank_q[s]);
      release_last_read = release_last_read | ({PIXEL_W{winner[s]}} & last_read_q[s]);
    end
  end

  // RELEASED QUAD
  always_ff @(posedge clk) begin
    release_hot_q <= release_hot;
  end

  always_comb begin
    released_warp = '0;
    released_error = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      released_warp = released_warp | ({WARP_W{release_hot_q[s]}} & warp_q[s]);
      released_error = released_error | ({PIXELS{release_hot_q[s]}} & error_q[s]);
    end
  end

  // SLOT STATE
  assign open_slots = ~held_q & ~alloc_hot;
  assign any_held = |held_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      held_q <= '0;
      pending_q <= '0;
      slot_available <= 1'b1;
      next_slot <= '0;
    end else begin
      held_q <= alloc_hot | (held_q & ~free_hot);
      pending_q <= alloc_hot | (pending_q & ~release_hot);
      slot_available <= |open_slots;
      next_slot <= '0;
      for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
        if (open_slots[s]) begin
          next_slot <= SLOT_W'(s);
        end
      end
    end
  end

  // Done and error bits clear as the slot is allocated.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (alloc_hot[s]) begin
        done_q[s] <= '0;
        error_q[s] <= '0;
      end else begin
        done_q[s] <= done_q[s] | done_now[s];
        error_q[s] <= error_q[s] | error_now[s];
      end
    end
  end

  // A pair is written when either of its slots is allocated.
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      for (int j = i + 1; j < NUM_SLOTS; j++) begin
        if (alloc_hot[i]) begin
          first_older_q[pair_index(i, j)] <= 1'b0;
          same_warp_q[pair_index(i, j)] <= warp_match[j];
        end else if (alloc_hot[j]) begin
          first_older_q[pair_index(i, j)] <= 1'b1;
          same_warp_q[pair_index(i, j)] <= warp_match[i];
        end
      end
    end
  end

  // SLOT FIELDS
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    logic                             field_clk;
    logic [WARP_W-1:0]                warp;
    logic [PIXELS-1:0][BANK_W-1:0]    bank;
    logic [PIXELS-1:1][PIXEL_W-1:0]   rank;
    logic [PIXEL_W-1:0]               last_read;

    tl1_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (alloc_hot[s] | ~rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      warp <= alloc_warp;
      bank <= alloc_bank;
      rank <= alloc_rank;
      last_read <= alloc_last_read;
    end

    assign warp_q[s] = warp;
    assign bank_q[s] = bank;
    assign rank_q[s] = rank;
    assign last_read_q[s] = last_read;
  end

endmodule
