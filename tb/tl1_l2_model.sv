// AXI4 read slave standing in for the L2, with its own memory image.
module tl1_l2_model
  import tl1_pkg::*;
  import tl1_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [31:0]           cycle,

  input  logic                  arvalid,
  output logic                  arready,
  input  logic [AXI_ADDR_W-1:0] araddr,
  input  logic [AXI_ID_W-1:0]   arid,
  input  logic [7:0]            arlen,
  input  logic [2:0]            arsize,
  input  logic [1:0]            arburst,
  input  logic [3:0]            arcache,
  input  logic [2:0]            arprot,

  output logic                  rvalid,
  input  logic                  rready,
  output logic [AXI_DATA_W-1:0] rdata,
  output logic [AXI_ID_W-1:0]   rid,
  output logic [1:0]            rresp,
  output logic                  rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  // SETTINGS
  int base_latency = 40;
  int latency_step = 0;          // added per latency class of the line
  int latency_jitter = 0;        // random extra cycles, 0 to this value
  int arready_percent = 100;
  bit arready_hold = 1'b0;
  int r_idle_percent = 0;
  bit r_hold = 1'b0;             // holds every read's beats
  int release_plan [$];          // under r_hold, one entry a cycle: a read's next beat by id, or -1 for none
  bit interleave = 1'b0;
  int version = 0;               // memory image served to new reads
  int invalidates_started = 0;   // kept by the bench
  int invalidates_done = 0;

  // OUTSTANDING READS
  bit                read_valid [NUM_IDS];
  logic [LINE_W-1:0] read_line [NUM_IDS];
  int                read_due [NUM_IDS];
  int                read_version [NUM_IDS];
  int                read_beat [NUM_IDS];
  int                read_done_at_issue [NUM_IDS];
  int                read_issue_cycle [NUM_IDS];
  bit                read_lagging [NUM_IDS];
  bit                lagging_lines [logic [LINE_W-1:0]];  // lines of quads in flight at an invalidate's response
  int                read_order [$];
  logic [AXI_ID_W-1:0] line_id [logic [LINE_W-1:0]];      // ID of the latest read of each line

  // STRAY BEATS
  typedef struct packed {
    logic [AXI_ID_W-1:0]   id;
    logic                  last;
    logic [1:0]            resp;
    logic [AXI_DATA_W-1:0] data;
  } beat_t;

  beat_t stray_queue [$];

  // COUNTS SINCE CORE RESET
  int ar_count = 0;
  int rlast_count = 0;
  int beat_count = 0;
  int error_beats = 0;
  int stray_beats = 0;
  int interleaved_beats = 0;
  int rerequests = 0;            // line asked again while a read before an invalidate is out
  int outstanding = 0;           // AR transfers minus beats with rlast
  int bank_outstanding [NUM_BANKS];
  int bank_outstanding_max [NUM_BANKS];
  int set_outstanding_max = 0;   // most reads out on one set of one bank

  // BEAT REGISTER
  logic                  beat_valid = 1'b0;
  logic                  beat_stray = 1'b0;
  logic [AXI_ID_W-1:0]   beat_id = '0;
  logic [AXI_DATA_W-1:0] beat_data = '0;
  logic [1:0]            beat_resp_q = 2'b00;
  logic                  beat_last = 1'b0;
  logic                  arready_q = 1'b0;
  logic [AXI_ID_W-1:0]   last_id = '0;
  logic                  last_was_first = 1'b0;
  bit                    in_reset = 1'b1;

  // The port closes with the core reset, as the interconnect shares it.
  assign #(DRIVE_DELAY) arready = arready_q & rst_n;
  assign #(DRIVE_DELAY) rvalid = beat_valid & rst_n;
  assign #(DRIVE_DELAY) rid = beat_id;
  assign #(DRIVE_DELAY) rdata = beat_data;
  assign #(DRIVE_DELAY) rresp = beat_resp_q;
  assign #(DRIVE_DELAY) rlast = beat_last;

  // AR held while not accepted
  logic                                   ar_waiting = 1'b0;
  logic [AXI_ADDR_W+AXI_ID_W+8+3+2+4+3-1:0] ar_held = '0;

  initial begin
    for (int i = 0; i < NUM_IDS; i++) begin
      read_valid[i] = 1'b0;
      read_line[i] = '0;
      read_due[i] = 0;
      read_version[i] = 0;
      read_beat[i] = 0;
      read_done_at_issue[i] = 0;
      read_issue_cycle[i] = 0;
      read_lagging[i] = 1'b0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_outstanding[b] = 0;
      bank_outstanding_max[b] = 0;
    end
  end

  // Statistics restart with the core reset, as the block's counters do.
  function automatic void clear_counts();
    ar_count = 0;
    rlast_count = 0;
    beat_count = 0;
    error_beats = 0;
    stray_beats = 0;
    outstanding = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_outstanding[b] = 0;
    end
  endfunction

  function automatic void push_stray(logic [AXI_ID_W-1:0] id, logic last, logic [1:0] resp);
    beat_t beat;
    beat.id = id;
    beat.last = last;
    beat.resp = resp;
    for (int k = 0; k < AXI_DATA_W / 32; k++) begin
      beat.data[32*k +: 32] = $urandom;
    end
    stray_queue.push_back(beat);
  endfunction

  // A read issued before an invalidate completed may be discarded by the block, so the line
  // may then be asked for again, and the read no longer holds a replay entry. A miss made before
  // the invalidate can reach the port after its response, behind other misses, so the first read
  // of a line that a quad in flight at the response named counts as such a read too.
  function automatic bit read_superseded(int id);
    return invalidates_started > read_done_at_issue[id] || read_lagging[id];
  endfunction

  // AR CHECKS
  task automatic accept_request();
    logic [LINE_W-1:0] line;
    int id;
    int bank;
    int set;
    int counted;
    int same_set;

    if ($isunknown({araddr, arid, arlen, arsize, arburst, arcache, arprot})) begin
      report("AXI_AR", $sformatf("unknown AR fields: addr %h id %h", araddr, arid));
      return;
    end
    line = araddr[AXI_ADDR_W-1:6];
    id = int'(arid);
    bank = line_bank(line);
    set = line_set(line);
    if (araddr[5:0] != 6'd0) begin
      report("AXI_AR", $sformatf("araddr %h is not line aligned", araddr));
    end
    if (arid[AXI_ID_W-1:SET_W+WAY_W] != line[BANK_W-1:0] || arid[SET_W+WAY_W-1:WAY_W] != line[BANK_W+SET_W-1:BANK_W]) begin
      report("AXI_AR", $sformatf("arid %h does not name bank and set of line %h", arid, line));
    end
    if (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'b01) begin
      report("AXI_AR", $sformatf("burst len %0d size %0d type %0d, expected two beats of 32 bytes INCR", arlen, arsize, arburst));
    end
    if (arcache != 4'b0011 || arprot != 3'b000) begin
      report("AXI_AR", $sformatf("arcache %b arprot %b", arcache, arprot));
    end
    if (read_valid[id]) begin
      report("AXI_AR", $sformatf("arid %h issued again while its read of line %h is outstanding", arid, read_line[id]));
      return;
    end
    foreach (read_order[i]) begin
      if (read_line[read_order[i]] == line) begin
        if (read_superseded(read_order[i])) begin
          rerequests++;
        end else begin
          report("AXI_AR", $sformatf("line %h requested again under id %h while its read under id %h, issued in cycle %0d, is pending",
                                     line, arid, read_order[i], read_issue_cycle[read_order[i]]));
        end
      end
    end

    read_valid[id] = 1'b1;
    read_line[id] = line;
    read_due[id] = int'(cycle) + base_latency + latency_step * line_latency_class(line)
                   + ((latency_jitter > 0) ? int'($urandom % (latency_jitter + 1)) : 0);
    read_version[id] = version;
    read_beat[id] = 0;
    read_done_at_issue[id] = invalidates_done;
    read_issue_cycle[id] = int'(cycle);
    read_lagging[id] = lagging_lines.exists(line);
    if (read_lagging[id]) begin
      lagging_lines.delete(line);
    end
    read_order.push_back(id);
    line_id[line] = arid;
    ar_count++;
    outstanding++;
    bank_outstanding[bank]++;

    // Misses per bank are bounded by the replay depth. Reads that an invalidate may have
    // discarded hold no replay entry, so they are left out.
    counted = 0;
    same_set = 0;
    foreach (read_order[i]) begin
      if (read_line[read_order[i]][BANK_W-1:0] == line[BANK_W-1:0]) begin
        if (!read_superseded(read_order[i]) && invalidates_started == invalidates_done) begin
          counted++;
        end
        if (line_set(read_line[read_order[i]]) == set) begin
          same_set++;
        end
      end
    end
    if (counted > REPLAY_DEPTH) begin
      report("AXI_AR", $sformatf("bank %0d has %0d misses outstanding, more than the replay depth %0d", bank, counted, REPLAY_DEPTH));
    end
    if (bank_outstanding[bank] > bank_outstanding_max[bank]) begin
      bank_outstanding_max[bank] = bank_outstanding[bank];
    end
    if (same_set > set_outstanding_max) begin
      set_outstanding_max = same_set;
    end
  endtask

  // BEAT CHOICE
  task automatic load_beat(int id);
    logic [LINE_W-1:0] line;
    int beat;
    line = read_line[id];
    beat = read_beat[id];
    beat_valid <= 1'b1;
    beat_stray <= 1'b0;
    beat_id <= AXI_ID_W'(id);
    beat_last <= (beat == 1);
    beat_resp_q <= beat_resp(line, beat);
    for (int k = 0; k < BEAT_TEXELS; k++) begin
      if (beat_resp(line, beat) == 2'b00) begin
        beat_data[32*k +: 32] <= texel_value(line, BEAT_TEXELS * beat + k, read_version[id]);
      end else begin
        beat_data[32*k +: 32] <= $urandom;
      end
    end
  endtask

  task automatic choose_beat();
    int chosen;
    int first_ready;
    chosen = -1;
    first_ready = -1;

    if (stray_queue.size() > 0) begin
      beat_valid <= 1'b1;
      beat_stray <= 1'b1;
      beat_id <= stray_queue[0].id;
      beat_last <= stray_queue[0].last;
      beat_resp_q <= stray_queue[0].resp;
      beat_data <= stray_queue[0].data;
      void'(stray_queue.pop_front());
      return;
    end
    if (r_hold && release_plan.size() > 0) begin
      chosen = release_plan.pop_front();
      if (chosen >= 0 && read_valid[chosen]) begin
        load_beat(chosen);
      end else begin
        beat_valid <= 1'b0;
      end
      return;
    end
    if (r_hold || (r_idle_percent > 0 && chance(r_idle_percent))) begin
      beat_valid <= 1'b0;
      return;
    end

    // Without interleaving, a read's second beat follows its first.
    if (!interleave && last_was_first && read_valid[last_id]) begin
      chosen = int'(last_id);
    end else begin
      foreach (read_order[i]) begin
        if (read_due[read_order[i]] <= int'(cycle)) begin
          if (first_ready < 0) begin
            first_ready = read_order[i];
          end
          if (chosen < 0 && (!interleave || !last_was_first || read_order[i] != int'(last_id))) begin
            chosen = read_order[i];
          end
        end
      end
      if (chosen < 0) begin
        chosen = first_ready;
      end
    end

    if (chosen >= 0) begin
      load_beat(chosen);
    end else begin
      beat_valid <= 1'b0;
    end
  endtask

  // BEAT RECEIVED
  task automatic finish_beat();
    int id;
    id = int'(beat_id);
    beat_count++;
    if (beat_resp_q != 2'b00) begin
      error_beats++;
    end
    if (beat_last) begin
      rlast_count++;
      outstanding--;
    end
    if (beat_stray) begin
      stray_beats++;
      return;
    end
    if (last_was_first && beat_id != last_id) begin
      interleaved_beats++;
    end
    last_id = beat_id;
    last_was_first = !beat_last;
    read_beat[id]++;
    if (beat_last) begin
      read_valid[id] = 1'b0;
      bank_outstanding[line_bank(read_line[id])]--;
      foreach (read_order[i]) begin
        if (read_order[i] == id) begin
          read_order.delete(i);
          break;
        end
      end
    end
  endtask

  // CHANNELS
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      // Reads in flight are dropped with the core reset. Stray beats queued by the bench stay.
      if (!in_reset) begin
        foreach (read_order[i]) begin
          read_valid[read_order[i]] = 1'b0;
        end
        read_order.delete();
        lagging_lines.delete();
        clear_counts();
      end
      in_reset = 1'b1;
      beat_valid <= 1'b0;
      last_was_first = 1'b0;
      arready_q <= 1'b1;
      ar_waiting <= 1'b0;
    end else begin
      in_reset = 1'b0;

      // address channel
      if (arvalid === 1'b1 && arready_q) begin
        accept_request();
      end
      if (ar_waiting && (arvalid !== 1'b1 || {araddr, arid, arlen, arsize, arburst, arcache, arprot} !== ar_held)) begin
        report("AXI_AR", "AR request changed or withdrawn before arready");
      end
      ar_waiting <= (arvalid === 1'b1) && !arready_q;
      ar_held <= {araddr, arid, arlen, arsize, arburst, arcache, arprot};
      arready_q <= !arready_hold && chance(arready_percent);

      // read data channel
      if (beat_valid && rready === 1'b1) begin
        finish_beat();
      end
      if (!beat_valid || rready === 1'b1) begin
        choose_beat();
      end
    end
  end

endmodule
