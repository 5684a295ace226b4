// Event counters and status of the core domain, read by the register block.
module tl1_event_counters
  import tl1_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_sync_n,

  // EVENTS
  input  logic                    quad_accepted,
  input  logic                    quad_stalled,
  input  logic [NUM_BANKS-1:0]    hit_event,
  input  logic [NUM_BANKS-1:0]    miss_event,
  input  logic [NUM_BANKS-1:0]    drop_event,
  input  logic                    fill_done,
  input  logic                    fill_failed,
  input  logic                    ar_issued,

  // ACTIVITY
  input  logic [NUM_BANKS-1:0]    bank_idle,
  input  logic                    slots_held,
  input  logic                    input_busy,

  // COUNTERS AND STATUS
  output logic [LITE_DATA_W-1:0]  quads,
  output logic [LITE_DATA_W-1:0]  hits,
  output logic [LITE_DATA_W-1:0]  misses,
  output logic [LITE_DATA_W-1:0]  fills,
  output logic [LITE_DATA_W-1:0]  fill_errors,
  output logic [LITE_DATA_W-1:0]  dropped,
  output logic [LITE_DATA_W-1:0]  stalls,
  output logic [7:0]              outstanding,
  output logic                    idle
);

  localparam int SUM_W = $clog2(NUM_BANKS + 1);

  logic [NUM_BANKS-1:0]           hit_q;
  logic [NUM_BANKS-1:0]           miss_q;
  logic [NUM_BANKS-1:0]           drop_q;
  logic [NUM_BANKS-1:0]           bank_idle_q;
  logic [SUM_W-1:0]               hit_sum;
  logic [SUM_W-1:0]               miss_sum;
  logic [SUM_W-1:0]               drop_sum;

  // BANK EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hit_q <= '0;
      miss_q <= '0;
      drop_q <= '0;
      bank_idle_q <= '1;
    end else begin
      hit_q <= hit_event;
      miss_q <= miss_event;
      drop_q <= drop_event;
      bank_idle_q <= bank_idle;
    end
  end

  always_comb begin
    hit_sum = '0;
    miss_sum = '0;
    drop_sum = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      hit_sum = hit_sum + SUM_W'(hit_q[b]);
      miss_sum = miss_sum + SUM_W'(miss_q[b]);
      drop_sum = drop_sum + SUM_W'(drop_q[b]);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      quads <= '0;
      hits <= '0;
      misses <= '0;
      fills <= '0;
      fill_errors <= '0;
      dropped <= '0;
      stalls <= '0;
      outstanding <= '0;
    end else begin
      quads <= quads + LITE_DATA_W'(quad_accepted);
      hits <= hits + LITE_DATA_W'(hit_sum);
      misses <= misses + LITE_DATA_W'(miss_sum);
      fills <= fills + LITE_DATA_W'(fill_done);
      fill_errors <= fill_errors + LITE_DATA_W'(fill_failed);
      dropped <= dropped + LITE_DATA_W'(drop_sum);
      stalls <= stalls + LITE_DATA_W'(quad_stalled);
      outstanding <= outstanding + 8'(ar_issued) - 8'(fill_done);
    end
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~slots_held & ~input_busy & (&bank_idle_q) & (outstanding == '0);
    end
  end

endmodule
