// Core side of the host snapshot handshake.
// A synchronized host request starts a read of both book banks for the held
// spread, the four levels are loaded into the snapshot register, and only then
// is the acknowledge raised. The acknowledge falls when the request does, even
// in reset, so a host that has seen it can finish reading the register, which
// is never reset. A request is cancelled if it falls or the host is seen in
// reset before the acknowledge, and after its own reset the core starts no
// transfer until it has seen the request low.
module snapshot_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clearing,

  // from the host clock domain
  input  logic         host_request,
  input  logic         host_down,
  input  logic [5:0]   host_spread,
  output logic         acknowledge,

  // book reads
  output logic         snapshot_request,
  output logic [5:0]   snapshot_spread,
  input  logic         snapshot_accept,
  input  logic         snapshot_busy,
  input  logic         snapshot_data_valid,
  input  logic [1:0]   snapshot_data_level,
  input  logic [63:0]  snapshot_bid,
  input  logic [63:0]  snapshot_ask,

  output logic [511:0] snapshot,
  output logic         served,
  output logic         cancelled
);

  logic request_seen;
  logic host_down_seen;

  bit_sync #(.STAGES(3)) u_request_sync (
    .clk (clk),
    .d   (host_request),
    .q   (request_seen)
  );

  bit_sync #(.STAGES(3)) u_host_down_sync (
    .clk (clk),
    .d   (host_down),
    .q   (host_down_seen)
  );

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    READING
  } state_t;

  state_t state;
  logic   wait_low;
  logic   start;
  logic   cancel;
  logic   complete;

  assign start = (state == IDLE) & request_seen & ~host_down_seen & ~wait_low & ~clearing & ~acknowledge & ~snapshot_busy;
  assign cancel = (state != IDLE) & (~request_seen | host_down_seen);
  assign complete = (state == READING) & snapshot_data_valid & (snapshot_data_level == 2'd3) & ~cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wait_low <= 1'b1;
    end else begin
      if (~request_seen) begin
        wait_low <= 1'b0;
      end
      if (cancel | complete) begin
        state <= IDLE;
      end else if (start) begin
        state <= REQUEST;
      end else if ((state == REQUEST) & snapshot_accept) begin
        state <= READING;
      end
    end
  end

  // The acknowledge is held through a core reset while the request stays
  // high, because the host may already be reading the snapshot register.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= acknowledge & request_seen;
    end else if (complete) begin
      acknowledge <= 1'b1;
    end else if (~request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      snapshot_spread <= host_spread;
    end
  end

  assign snapshot_request = state == REQUEST;
  assign served = complete & ~rst;
  assign cancelled = cancel & ~rst;

  // snapshot register, one gated slot per level, never reset
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic gated_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((state == READING) & snapshot_data_valid & (snapshot_data_level == 2'(k))),
      .rst       (1'b0),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [127:0] level_pair;

    always_ff @(posedge gated_clk) begin
      level_pair <= {snapshot_bid, snapshot_ask};
    end

    assign snapshot[128*k +: 128] = level_pair;
  end

endmodule
