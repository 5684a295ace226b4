// Port register and two-entry skid queue behind a ready that the block drives.
module tl1_skid_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             port_open,
  input  logic             scan_en,

  // PORT SIDE
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // LOGIC SIDE
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  // EVENTS
  output logic             accepted,
  output logic             stalled
);

  logic             port_valid;
  logic             port_ready;     // ready as the sender saw it while open
  logic [WIDTH-1:0] port_data;
  logic             ready_q;
  logic             full0;
  logic             full1;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             incoming;
  logic             take;
  logic             load0;
  logic             load1;
  logic             full0_next;
  logic             full1_next;
  logic             entry0_clk;
  logic             entry1_clk;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_ready <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  assign incoming = port_valid & port_ready;
  assign accepted = incoming;
  assign stalled = port_valid & ~port_ready;

  // HEAD
  // Entry 0 is the head whenever it is full. Otherwise the port register
  // passes straight through.
  assign out_valid = full0 | incoming;
  assign out_data = full0 ? entry0 : port_data;
  assign take = out_valid & out_ready;

  // OCCUPANCY
  assign full0_next = full1 | (full0 & ~take) | (incoming & (full0 | ~take));
  assign full1_next = (full1 & (~take | incoming)) | (full0 & incoming & ~take);
  assign load0 = (incoming & ~take & ~full0) | (take & full0 & (full1 | incoming));
  assign load1 = incoming & full0 & (full1 ? take : ~take);

  // Ready stays high while the queue and the port register will hold at most
  // one transfer after this cycle, so two more may still arrive after it
  // falls, one in the port register and one on the port.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      full0 <= 1'b0;
      full1 <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      full0 <= full0_next;
      full1 <= full1_next;
      ready_q <= ~full1_next & ~(full0_next & in_valid & ready_q);
    end
  end

  assign in_ready = ready_q & port_open;

  // ENTRIES
  tl1_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (load0 | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  tl1_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (load1 | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= full1 ? entry1 : port_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= port_data;
  end

endmodule
