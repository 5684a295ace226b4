// Types, memory image and reporting shared by the texture L1 testbench.
package tl1_tb_pkg;
  import tl1_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_WARPS = 1 << WARP_W;
  localparam int NUM_IDS = 1 << AXI_ID_W;
  localparam int TAG_FIELD_W = 19;

  // Bench outputs change this long after the clock edge, as the block's inputs do, so that a
  // register behind a clock gate never sees them change at the edge itself.
  localparam real DRIVE_DELAY = 0.1;

  // QUADS
  typedef logic [PIXELS-1:0][LINE_W-1:0] quad_lines_t;
  typedef logic [PIXELS-1:0][TEXELS-1:0][OFFSET_W-1:0] quad_offsets_t;

  typedef struct packed {
    logic [WARP_W-1:0] warp;
    quad_lines_t       line;
    quad_offsets_t     offset;
  } quad_t;

  // REPORTING
  int error_count = 0;
  string first_error = "";

  function automatic void report(string check, string message);
    error_count++;
    if (error_count == 1) begin
      first_error = check;
    end
    if (error_count <= 20) begin
      $display("CHECK %s at %0.1f ns: %s", check, $realtime, message);
    end
  endfunction

  // RAM ENABLES
  // Counted at the macros' pins by the monitors bound into the RAM models, so the same count
  // comes from the RTL and from a netlist.
  int ram_monitors = 0;
  int line_ram_reads = 0;
  int line_ram_writes = 0;
  int return_ram_reads = 0;
  int return_ram_writes = 0;

  function automatic void count_ram_enable(bit return_ram, bit write);
    if (return_ram && write) begin
      return_ram_writes++;
    end else if (return_ram) begin
      return_ram_reads++;
    end else if (write) begin
      line_ram_writes++;
    end else begin
      line_ram_reads++;
    end
  endfunction

  // LINE ADDRESS FIELDS
  // Bits [33:32] = 2'b11 mark a line whose fill returns an error response, of the kind in
  // bits [31:30]. Bits [29:26] select the L2 latency class. Tags of ordinary lines use [25:7].
  function automatic logic [LINE_W-1:0] make_line(int bank, int set, int tag, int latency_class = 0,
                                                  int error_kind = -1);
    /*verilator no_inline_task*/
    logic [LINE_W-1:0] line;
    line = '0;
    line[BANK_W-1:0] = bank[BANK_W-1:0];
    line[BANK_W+SET_W-1:BANK_W] = set[SET_W-1:0];
    line[25:7] = tag[TAG_FIELD_W-1:0];
    line[29:26] = latency_class[3:0];
    if (error_kind >= 0) begin
      line[33:32] = 2'b11;
      line[31:30] = error_kind[1:0];
    end
    return line;
  endfunction

  function automatic int line_bank(logic [LINE_W-1:0] line);
    return int'(line[BANK_W-1:0]);
  endfunction

  function automatic int line_set(logic [LINE_W-1:0] line);
    return int'(line[BANK_W+SET_W-1:BANK_W]);
  endfunction

  function automatic bit line_has_error(logic [LINE_W-1:0] line);
    return line[33:32] == 2'b11;
  endfunction

  function automatic int line_latency_class(logic [LINE_W-1:0] line);
    return int'(line[29:26]);
  endfunction

  // MEMORY IMAGE
  function automatic logic [TEXEL_W-1:0] texel_value(logic [LINE_W-1:0] line, int index, int version);
    /*verilator no_inline_task*/
    logic [63:0] x;
    x = 64'(line) * 64'h9E3779B97F4A7C15;
    x = x ^ (64'(index) * 64'hC2B2AE3D27D4EB4F);
    x = x ^ (64'(version) * 64'h165667B19E3779F9);
    x = x ^ (x >> 29);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 32);
    return x[TEXEL_W-1:0];
  endfunction

  // Response of beat 0 or 1 of a line's fill.
  function automatic logic [1:0] beat_resp(logic [LINE_W-1:0] line, int beat);
    if (!line_has_error(line)) begin
      return 2'b00;
    end
    case (line[31:30])
      2'd0: return (beat == 0) ? 2'b10 : 2'b00;
      2'd1: return (beat == 1) ? 2'b11 : 2'b00;
      2'd2: return 2'b10;
      default: return (beat == 0) ? 2'b11 : 2'b10;
    endcase
  endfunction

  // Register names of the event counters, in address order from QUADS.
  function automatic string counter_name(int index);
    /*verilator no_inline_task*/
    case (index)
      0: return "QUADS";
      1: return "HITS";
      2: return "MISSES";
      3: return "FILLS";
      4: return "FILL_ERRORS";
      5: return "DROPPED";
      default: return "STALLS";
    endcase
  endfunction

  // STIMULUS
  // Helpers called from many places are kept out of line, because the simulator would
  // otherwise copy them, with their loops unrolled, into every call.
  function automatic int random_below(int limit);
    /*verilator no_inline_task*/
    return int'($urandom % limit);
  endfunction

  function automatic bit chance(int percent);
    /*verilator no_inline_task*/
    return int'($urandom % 100) < percent;
  endfunction

  function automatic quad_lines_t lines_of(logic [LINE_W-1:0] line0, logic [LINE_W-1:0] line1,
                                           logic [LINE_W-1:0] line2, logic [LINE_W-1:0] line3);
    /*verilator no_inline_task*/
    quad_lines_t lines;
    lines[0] = line0;
    lines[1] = line1;
    lines[2] = line2;
    lines[3] = line3;
    return lines;
  endfunction

  function automatic quad_t quad_of(int warp, quad_lines_t lines);
    /*verilator no_inline_task*/
    quad_t quad;
    quad.warp = WARP_W'(warp);
    quad.line = lines;
    for (int p = 0; p < PIXELS; p++) begin
      for (int t = 0; t < TEXELS; t++) begin
        quad.offset[p][t] = OFFSET_W'($urandom);
      end
    end
    return quad;
  endfunction

  // Random quad over a pool of six tags in every set, which is larger than the cache. With
  // reserve_zone set, bank 7 sets 12 to 15 are left free for stray beats.
  function automatic quad_t random_quad_from(int warp, int fresh_percent, int conflict_percent, int merge_percent,
                                             int error_percent, int class_limit, bit reserve_zone,
                                             inout int next_tag);
    /*verilator no_inline_task*/
    quad_lines_t lines;
    int bank;
    int set;
    int tag;
    lines = '0;
    for (int p = 0; p < PIXELS; p++) begin
      bank = (p > 0 && chance(conflict_percent)) ? line_bank(lines[0]) : random_below(NUM_BANKS);
      set = random_below(NUM_SETS);
      if (reserve_zone && bank == 7 && set >= 12) begin
        set = set - 12;
      end
      tag = 1 + random_below(6);
      if (p > 0 && chance(merge_percent)) begin
        lines[p] = lines[random_below(p)];
      end else if (chance(error_percent)) begin
        lines[p] = make_line(bank, set, tag, 0, random_below(4));
      end else if (chance(fresh_percent)) begin
        next_tag++;
        lines[p] = make_line(bank, set, next_tag, random_below(class_limit + 1));
      end else begin
        lines[p] = make_line(bank, set, tag, tag % (class_limit + 1));
      end
    end
    return quad_of(warp, lines);
  endfunction

endpackage
