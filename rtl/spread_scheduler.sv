// Spread scheduler.
// A 64-bit pending vector collects the spreads that trigger entries and
// definition commits set. The pick is round-robin from the spread after the
// last dispatch, over the pending vector and the trigger entry arriving from
// the table, so an update can be dispatched in the cycle its entry arrives.
// The dispatch clears its bit even when that entry sets it again, because
// the ladder write behind the entry was issued a cycle earlier and the fetch
// of the dispatched spread reads after it.
module spread_scheduler (
  input  logic        clk,
  input  logic        rst,

  input  logic        trigger_valid,
  input  logic [63:0] trigger_spreads,
  input  logic        commit_valid,
  input  logic [5:0]  commit_spread,

  input  logic        engine_ready,
  input  logic        credit_ok,
  input  logic        definition_busy,
  input  logic        readback_waiting,

  output logic        dispatch,
  output logic [5:0]  dispatch_spread
);

  logic [63:0] pending;
  logic [63:0] after_last;
  logic [63:0] triggered;
  logic [63:0] candidates;
  logic [63:0] set_bits;
  logic [63:0] clear_bits;

  assign triggered = trigger_valid ? trigger_spreads : 64'd0;
  assign candidates = pending | triggered;

  // both halves of the round-robin pick in parallel
  logic [5:0] first_after;
  logic [5:0] first_any;
  logic       any_after;
  logic       any;

  first_set u_first_after (
    .bits  (candidates & after_last),
    .found (any_after),
    .index (first_after)
  );

  first_set u_first_any (
    .bits  (candidates),
    .found (any),
    .index (first_any)
  );

  assign dispatch = any & engine_ready & credit_ok & ~definition_busy & ~readback_waiting;
  assign dispatch_spread = any_after ? first_after : first_any;

  // pending vector
  always_comb begin
    clear_bits = 64'd0;
    if (dispatch) begin
      clear_bits[dispatch_spread] = 1'b1;
    end
    set_bits = triggered;
    if (commit_valid) begin
      set_bits[commit_spread] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 64'd0;
    end else begin
      pending <= (pending | set_bits) & ~clear_bits;
    end
  end

  // Spreads after the last dispatch. The mask is formed a cycle after the
  // dispatch, which is early enough because a dispatch never follows another
  // in the next cycle.
  logic [5:0] last;

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 6'd63;
      after_last <= 64'd0;
    end else begin
      if (dispatch) begin
        last <= dispatch_spread;
      end
      after_last <= ~(64'd1 << last) & ~((64'd1 << last) - 64'd1);
    end
  end

endmodule
