// Proof model of the core path from dispatch to the quote queues, one pricing lane
module one_lane_proof
  import seamount_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // scheduler pick
  input  logic         dispatch_allowed,
  input  logic [5:0]   dispatch_spread,
  input  logic         readback_waiting,

  // definition table accesses
  input  logic         cfg_read,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_spread,
  input  logic [255:0] cfg_write_data,
  input  logic         clear_write,
  input  logic [7:0]   clear_address,

  // ladder banks
  input  logic         fetch_grant,
  input  logic [511:0] bank_data,

  // quote output
  input  logic         response_valid,
  input  logic [127:0] response_beat,
  input  logic         book_taken,
  input  logic         quote_ready
);

  logic         dispatch;
  logic         engine_ready;
  logic [255:0] read_data;
  logic         definition_valid;
  logic [255:0] definition;
  logic [5:0]   held_spread;
  logic         fetch_valid;
  logic [7:0]   fetch_banks;
  logic [63:0]  fetch_address;
  logic [3:0]   slot_valid;
  logic [11:0]  slot_bank;
  logic [1:0]   slot_level;
  logic         job_valid;
  logic [5:0]   job_spread;
  logic         job_side;
  logic         job_priceable;
  logic [3:0]   job_leg_valid;
  logic [3:0]   job_leg_sell;
  logic [63:0]  job_leg_weight;
  logic [63:0]  job_leg_contracts;
  logic [15:0]  job_tick_divisor;
  logic [50:0]  job_reciprocal;
  logic [3:0]   level_valid;
  logic [7:0]   level_index;
  logic [127:0] level_price;
  logic [95:0]  level_qty;
  logic         result_valid;
  logic [5:0]   result_spread;
  logic         result_side;
  logic [1:0]   result_level;
  logic         result_exists;
  logic         result_saturated;
  logic [31:0]  result_price;
  logic [23:0]  result_qty;

  // The scheduler dispatches only while the fetch is ready. Its other
  // conditions (a pending spread, the credit, no definition access and no
  // read-back) are left free.
  assign dispatch = dispatch_allowed & engine_ready;

  def_table u_def (
    .clk              (clk),
    .rst              (rst),
    .dispatch         (dispatch),
    .dispatch_spread  (dispatch_spread),
    .cfg_read         (cfg_read),
    .cfg_write        (cfg_write),
    .cfg_spread       (cfg_spread),
    .cfg_write_data   (cfg_write_data),
    .clear_write      (clear_write),
    .clear_address    (clear_address),
    .read_data        (read_data),
    .definition_valid (definition_valid),
    .definition       (definition),
    .held_spread      (held_spread)
  );

  leg_fetch u_fetch (
    .clk               (clk),
    .rst               (rst),
    .definition_valid  (definition_valid),
    .read_data         (read_data),
    .definition        (definition),
    .held_spread       (held_spread),
    .engine_ready      (engine_ready),
    .fetch_valid       (fetch_valid),
    .fetch_banks       (fetch_banks),
    .fetch_address     (fetch_address),
    .fetch_grant       (fetch_grant),
    .slot_valid        (slot_valid),
    .slot_bank         (slot_bank),
    .slot_level        (slot_level),
    .job_valid         (job_valid),
    .job_spread        (job_spread),
    .job_side          (job_side),
    .job_priceable     (job_priceable),
    .job_leg_valid     (job_leg_valid),
    .job_leg_sell      (job_leg_sell),
    .job_leg_weight    (job_leg_weight),
    .job_leg_contracts (job_leg_contracts),
    .job_tick_divisor  (job_tick_divisor),
    .job_reciprocal    (job_reciprocal)
  );

  leg_crossbar u_xbar (
    .clk         (clk),
    .rst         (rst),
    .bank_data   (bank_data),
    .slot_valid  (slot_valid),
    .slot_bank   (slot_bank),
    .slot_level  (slot_level),
    .level_valid (level_valid),
    .level_index (level_index),
    .level_price (level_price),
    .level_qty   (level_qty)
  );

  pricing_lane u_lane0 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .job_valid         (job_valid),
    .job_spread        (job_spread),
    .job_side          (job_side),
    .job_priceable     (job_priceable),
    .job_leg_valid     (job_leg_valid),
    .job_leg_sell      (job_leg_sell),
    .job_leg_weight    (job_leg_weight),
    .job_leg_contracts (job_leg_contracts),
    .job_tick_divisor  (job_tick_divisor),
    .job_reciprocal    (job_reciprocal),
    .level_valid       (level_valid),
    .level_index       (level_index),
    .level_price       (level_price),
    .level_qty         (level_qty),
    .result_valid      (result_valid),
    .result_spread     (result_spread),
    .result_side       (result_side),
    .result_level      (result_level),
    .result_exists     (result_exists),
    .result_saturated  (result_saturated),
    .result_price      (result_price),
    .result_qty        (result_qty)
  );

  quote_out u_quote (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .result_valid     (result_valid),
    .result_spread    (result_spread),
    .result_side      (result_side),
    .result_level     (result_level),
    .result_exists    (result_exists),
    .result_saturated (result_saturated),
    .result_price     (result_price),
    .result_qty       (result_qty),
    .dispatch         (dispatch),
    .credit_ok        (),
    .readback_waiting (readback_waiting),
    .response_valid   (response_valid),
    .response_beat    (response_beat),
    .response_accept  (),
    .readback_sent    (),
    .book_valid       (),
    .book_beat        (),
    .book_taken       (book_taken),
    .quote_valid      (),
    .quote_ready      (quote_ready),
    .quote_data       (),
    .packet_sent      ()
  );

  // start in reset
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (rst);
    end
  end

  // Every flop steps on the proof's own clock, and clk only opens the
  // clock-gate latches. Holding it low passes each gate's enable of the same
  // cycle, as the latch does in the low phase before a rising edge.
  always_comb begin
    assume (!clk);
  end

  // Each group of claims is asserted in its own task and assumed in the
  // tasks after it, which prove on the same model.
`ifdef PROVE_JOB_CLOSE
  `define JOB_CLOSE_CLAIM assert
`elsif ASSUME_JOB_CLOSE
  `define JOB_CLOSE_CLAIM assume
`endif
`ifdef PROVE_WALK_BANK
  `define WALK_BANK_CLAIM assert
`elsif ASSUME_WALK_BANK
  `define WALK_BANK_CLAIM assume
`endif
`ifdef PROVE_WALK_SIDE
  `define WALK_SIDE_CLAIM assert
`elsif ASSUME_WALK_SIDE
  `define WALK_SIDE_CLAIM assume
`endif

  // lane job banks loaded by a job since reset
  logic [1:0] bank_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_loaded <= 2'b00;
    end else if (job_valid) begin
      bank_loaded[u_lane0.fill_bank] <= 1'b1;
    end
  end

  // walks since reset, and walks or resets in the last three cycles
  logic       walk_start;
  logic       walk_bank;
  logic       walk_side;
  logic       walk_parity;
  logic [2:0] walk_recent = 3'b111;

  assign walk_start = u_lane0.walk_start;
  assign walk_bank = u_lane0.walk_bank;
  assign walk_side = u_lane0.bank_side[walk_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_parity <= 1'b0;
    end else if (walk_start) begin
      walk_parity <= ~walk_parity;
    end
    walk_recent <= {walk_recent[1:0], walk_start | rst};
  end

  // A job's last level, or the end of a job without levels, comes before
  // the next job pulse.
`ifdef JOB_CLOSE_CLAIM
  always_comb begin
    if (!initial_cycle && job_valid) begin
      `JOB_CLOSE_CLAIM ((u_lane0.waiting_q & ~u_lane0.ending) == 4'h0);
      `JOB_CLOSE_CLAIM (u_lane0.empty_q == 3'd0);
    end
  end
`endif

  // Every job is walked once, in job order, from a bank that a job loaded,
  // so the walks take bank 1 and bank 0 in turn. A walk takes four cycles.
`ifdef WALK_BANK_CLAIM
  always_comb begin
    if (!initial_cycle && walk_start) begin
      `WALK_BANK_CLAIM (walk_bank == !walk_parity);
      `WALK_BANK_CLAIM (bank_loaded[walk_bank]);
      `WALK_BANK_CLAIM (walk_recent == 3'b000);
    end
  end
`endif

  // Jobs take bid and ask in turn, as the job bank does, so bank 1 holds bid
  // jobs and bank 0 ask jobs, and the walks take bid and ask in turn.
`ifdef WALK_SIDE_CLAIM
  always_comb begin
    if (!initial_cycle) begin
      if (job_valid) begin
        `WALK_SIDE_CLAIM (job_side == u_lane0.job_bank_q);
      end
      if (bank_loaded[0]) begin
        `WALK_SIDE_CLAIM (u_lane0.bank_side[0]);
      end
      if (bank_loaded[1]) begin
        `WALK_SIDE_CLAIM (!u_lane0.bank_side[1]);
      end
      if (walk_start) begin
        `WALK_SIDE_CLAIM (walk_side == walk_parity);
      end
    end
  end
`endif

`ifdef REACH
  // Under every claim that the tasks assume, a job still reaches an ask walk
  // and an ask result that pairs with a bid result in the queue.
  always_comb begin
    if (!initial_cycle) begin
      cover (walk_start && walk_side);
      cover (result_valid && result_side && u_quote.g_side[0].queue_count == 3'd1);
    end
  end
`endif

`ifdef ASK_QUEUE
  // The lane's front is cut at the walk start, and its walks are taken as the
  // walk bank and walk side tasks prove them.
  always_comb begin
    if (!initial_cycle && walk_start) begin
      assume (walk_side == walk_parity);
      assume (walk_recent == 3'b000);
    end
  end

  // The mutant holds bit 1 of the ask queue's write pointer at 0 where it
  // enters the increment. It is equivalent if that bit is 0 in every cycle,
  // which holds because an ask result always pairs at once and is never
  // pushed.
  // The bid queue is the self-test, where the same mutant is not equivalent.
`ifdef BID_SIDE
  always_comb begin
    if (!initial_cycle) begin
      assert (!u_quote.g_side[0].queue_write[1]);
    end
  end
`else
  always_comb begin
    if (!initial_cycle) begin
      assert (!u_quote.g_side[1].queue_write[1]);
      assert (!u_quote.g_side[1].push);
    end
  end
`endif
`endif

`ifdef JOB_RECIPROCAL
  // The mutant loads job_reciprocal from the held definition in every cycle.
  // The lane's job banks take it on a job pulse and in reset, and a walk
  // reads only a bank that a job pulse loaded (walk bank task), so the mutant
  // is equivalent if both values agree whenever job_valid is high.
  logic [50:0] mutant_reciprocal;

  always_ff @(posedge clk) begin
`ifdef RAW_DEFINITION
    mutant_reciprocal <= read_data[192 +: 51];
`else
    mutant_reciprocal <= definition[192 +: 51];
`endif
  end

  always_comb begin
    if (!initial_cycle && job_valid) begin
      assert (mutant_reciprocal == job_reciprocal);
    end
  end
`endif

endmodule

// Definition table macro, a black box whose read data is free in every cycle
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule
