// Reference model of the quad ports: predicts every quad's texels and errors and checks warp order.
module tl1_ref_model
  import tl1_pkg::*;
  import tl1_tb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [31:0]                         cycle,

  input  logic                                quad_in_valid,
  input  logic                                quad_in_ready,
  input  logic [WARP_W-1:0]                   quad_in_warp,
  input  logic [PIXELS*LINE_W-1:0]            quad_in_line,
  input  logic [PIXELS*TEXELS*OFFSET_W-1:0]   quad_in_offset,

  input  logic                                quad_out_valid,
  input  logic                                quad_out_ready,
  input  logic [WARP_W-1:0]                   quad_out_warp,
  input  logic [QUAD_TEXEL_W-1:0]             quad_out_texel,
  input  logic [PIXELS-1:0]                   quad_out_error
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    quad_t       quad;
    logic [31:0] accept_cycle;
    logic [15:0] min_version;
    logic [31:0] serial;
  } expected_t;

  // SETTINGS
  int min_version = 0;           // oldest memory image that a new quad may see
  int max_version = 0;           // image the L2 serves now
  int progress_limit = 3000;     // cycles a warp may wait for its next quad
  bit measure_latency = 1'b0;
  int latency_limit = 0;         // cycles from acceptance to return, checked while not 0

  // STATE
  expected_t warp_queue [NUM_WARPS][$];
  int warp_out_count [NUM_WARPS];
  int warp_wait_start [NUM_WARPS];
  bit warp_stuck_reported [NUM_WARPS];
  int serial = 0;
  int quads_in = 0;              // since core reset
  int quads_out = 0;
  int quads_out_total = 0;
  int in_flight = 0;
  int in_flight_max = 0;
  int latency_max = 0;
  int latency_count = 0;
  int latency_over = 0;          // quads found in flight longer than latency_limit
  int latency_over_serial [NUM_WARPS];
  int error_pixels = 0;          // pixels returned with quad_out_error
  bit in_reset = 1'b1;

  // quad_out held while not accepted
  logic                    out_waiting = 1'b0;
  logic [WARP_W-1:0]       held_warp = '0;
  logic [QUAD_TEXEL_W-1:0] held_texel = '0;
  logic [PIXELS-1:0]       held_error = '0;

  initial begin
    for (int w = 0; w < NUM_WARPS; w++) begin
      warp_out_count[w] = 0;
      warp_wait_start[w] = 0;
      warp_stuck_reported[w] = 1'b0;
      latency_over_serial[w] = -1;
    end
  end

  function automatic bit pixel_matches(expected_t entry, int pixel, int version);
    for (int t = 0; t < TEXELS; t++) begin
      if (quad_out_texel[TEXEL_SET_W*pixel + TEXEL_W*t +: TEXEL_W]
          !== texel_value(entry.quad.line[pixel], int'(entry.quad.offset[pixel][t]), version)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit pixel_seen(expected_t entry, int pixel);
    for (int v = int'(entry.min_version); v <= max_version; v++) begin
      if (pixel_matches(entry, pixel, v)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit quad_seen(expected_t entry);
    for (int p = 0; p < PIXELS; p++) begin
      if (quad_out_error[p] !== line_has_error(entry.quad.line[p])) begin
        return 1'b0;
      end
      if (!line_has_error(entry.quad.line[p]) && !pixel_seen(entry, p)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void lines_in_flight(output logic [LINE_W-1:0] lines [$]);
    lines.delete();
    for (int w = 0; w < NUM_WARPS; w++) begin
      foreach (warp_queue[w][i]) begin
        for (int p = 0; p < PIXELS; p++) begin
          lines.push_back(warp_queue[w][i].quad.line[p]);
        end
      end
    end
  endfunction

  // QUAD IN
  task automatic accept_quad();
    expected_t entry;
    int w;
    if ($isunknown({quad_in_warp, quad_in_line, quad_in_offset})) begin
      report("QUAD_IN", "bench drove unknown request fields");
    end
    entry.quad.warp = quad_in_warp;
    entry.quad.line = quad_in_line;
    entry.quad.offset = quad_in_offset;
    entry.accept_cycle = cycle;
    entry.min_version = 16'(min_version);
    entry.serial = 32'(serial);
    serial++;
    w = int'(quad_in_warp);
    if (warp_queue[w].size() == 0) begin
      warp_wait_start[w] = int'(cycle);
    end
    warp_queue[w].push_back(entry);
    quads_in++;
    in_flight++;
    if (in_flight > in_flight_max) begin
      in_flight_max = in_flight;
    end
  endtask

  // QUAD OUT
  task automatic check_quad();
    expected_t entry;
    int w;
    int latency;
    int mismatches;
    string detail;

    if ($isunknown(quad_out_warp) || $isunknown(quad_out_error)) begin
      report("QUAD_OUT", $sformatf("unknown warp %b or error %b on a quad out", quad_out_warp, quad_out_error));
      return;
    end
    w = int'(quad_out_warp);
    if (warp_queue[w].size() == 0) begin
      report("QUAD_OUT", $sformatf("quad of warp %0d returned with none outstanding", w));
      return;
    end
    entry = warp_queue[w].pop_front();
    quads_out++;
    quads_out_total++;
    in_flight--;
    warp_out_count[w]++;
    warp_wait_start[w] = int'(cycle);
    warp_stuck_reported[w] = 1'b0;
    latency = int'(cycle) - int'(entry.accept_cycle);
    if (measure_latency) begin
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end

    if (quad_seen(entry)) begin
      error_pixels += $countones(quad_out_error);
      return;
    end

    // Name a younger quad of the warp that the data matches, to tell an order fault from bad data.
    foreach (warp_queue[w][i]) begin
      if (quad_seen(warp_queue[w][i])) begin
        report("WARP_ORDER", $sformatf("warp %0d returned its quad %0d before quad %0d",
                                       w, warp_queue[w][i].serial, entry.serial));
        return;
      end
    end
    mismatches = 0;
    for (int p = 0; p < PIXELS; p++) begin
      if (quad_out_error[p] !== line_has_error(entry.quad.line[p])) begin
        mismatches++;
        report("QUAD_ERROR", $sformatf("warp %0d quad %0d pixel %0d line %h: error %b, expected %b",
                                       w, entry.serial, p, entry.quad.line[p], quad_out_error[p],
                                       line_has_error(entry.quad.line[p])));
      end else if (!line_has_error(entry.quad.line[p]) && !pixel_seen(entry, p)) begin
        detail = "";
        for (int t = 0; t < TEXELS; t++) begin
          detail = {detail, $sformatf(" %h/%h", quad_out_texel[TEXEL_SET_W*p + TEXEL_W*t +: TEXEL_W],
                    texel_value(entry.quad.line[p], int'(entry.quad.offset[p][t]), max_version))};
        end
        report("QUAD_TEXEL", $sformatf("warp %0d quad %0d pixel %0d line %h offsets %h versions %0d..%0d, got/expected%s",
                                       w, entry.serial, p, entry.quad.line[p], entry.quad.offset[p],
                                       entry.min_version, max_version, detail));
        mismatches++;
      end
    end
    if (mismatches == 0) begin
      report("QUAD_OUT", $sformatf("warp %0d quad %0d does not match its prediction", w, entry.serial));
    end
  endtask

  // MONITOR
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      // Quads in flight are dropped with the core reset.
      if (!in_reset) begin
        for (int w = 0; w < NUM_WARPS; w++) begin
          warp_queue[w].delete();
          warp_stuck_reported[w] = 1'b0;
        end
        quads_in = 0;
        quads_out = 0;
        in_flight = 0;
      end
      in_reset = 1'b1;
      out_waiting <= 1'b0;
    end else begin
      in_reset = 1'b0;

      if (out_waiting && (quad_out_valid !== 1'b1 || quad_out_warp !== held_warp
                          || quad_out_texel !== held_texel || quad_out_error !== held_error)) begin
        report("QUAD_OUT", "quad_out changed or withdrawn before quad_out_ready");
      end
      out_waiting <= (quad_out_valid === 1'b1) && (quad_out_ready !== 1'b1);
      held_warp <= quad_out_warp;
      held_texel <= quad_out_texel;
      held_error <= quad_out_error;

      if (quad_in_valid === 1'b1 && quad_in_ready === 1'b1) begin
        accept_quad();
      end
      if (quad_out_valid === 1'b1 && quad_out_ready === 1'b1) begin
        check_quad();
      end

      // progress of every warp
      for (int w = 0; w < NUM_WARPS; w++) begin
        if (warp_queue[w].size() > 0 && !warp_stuck_reported[w]
            && int'(cycle) - warp_wait_start[w] > progress_limit) begin
          report("PROGRESS", $sformatf("warp %0d has %0d quads out and none returned for %0d cycles",
                                       w, warp_queue[w].size(), progress_limit));
          warp_stuck_reported[w] = 1'b1;
        end
      end

      // The oldest quad of a warp is its longest in flight. Only the first over the limit is reported.
      for (int w = 0; w < NUM_WARPS; w++) begin
        if (latency_limit > 0 && warp_queue[w].size() > 0
            && int'(cycle) - int'(warp_queue[w][0].accept_cycle) > latency_limit
            && int'(warp_queue[w][0].serial) != latency_over_serial[w]) begin
          latency_over_serial[w] = int'(warp_queue[w][0].serial);
          latency_over++;
          if (latency_over == 1) begin
            report("LATENCY_BOUND", $sformatf("warp %0d quad %0d accepted in cycle %0d still out after %0d cycles",
                                              w, warp_queue[w][0].serial, warp_queue[w][0].accept_cycle, latency_limit));
          end
        end
      end
    end
  end

endmodule
