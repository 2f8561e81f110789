// Proof model of the core path from dispatch to the quote queues, two pricing lanes
module two_lane_proof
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

  // The model is only meaningful for the derivative's build.
  if (PRICING_LANES != 2) begin : g_lane_count
    $error("two_lane_proof needs SEAMOUNT_PRICING_LANES=2");
  end

  logic         dispatch;
  logic         engine_ready;
  logic [255:0] read_data;
  logic         definition_valid;
  logic [255:0] definition;
  logic [5:0]   held_spread;
  logic         fetch_valid;
  logic [7:0]   fetch_banks;
  logic [63:0]  fetch_address;
  logic [7:0]   slot_valid;
  logic [23:0]  slot_bank;
  logic [1:0]   slot_level;
  logic [1:0]   job_valid;
  logic [5:0]   job_spread;
  logic [1:0]   job_side;
  logic         job_priceable;
  logic [3:0]   job_leg_valid;
  logic [3:0]   job_leg_sell;
  logic [63:0]  job_leg_weight;
  logic [63:0]  job_leg_contracts;
  logic [15:0]  job_tick_divisor;
  logic [50:0]  job_reciprocal;
  logic [7:0]   level_valid;
  logic [15:0]  level_index;
  logic [255:0] level_price;
  logic [191:0] level_qty;
  logic [1:0]   result_valid;
  logic [11:0]  result_spread;
  logic [1:0]   result_side;
  logic [3:0]   result_level;
  logic [1:0]   result_exists;
  logic [1:0]   result_saturated;
  logic [63:0]  result_price;
  logic [47:0]  result_qty;

  // The scheduler dispatches only while the fetch is ready. Its other
  // conditions are left free, as in the one-lane model.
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

  // bid lane
  pricing_lane u_lane0 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .job_valid         (job_valid[0]),
    .job_spread        (job_spread),
    .job_side          (job_side[0]),
    .job_priceable     (job_priceable),
    .job_leg_valid     (job_leg_valid),
    .job_leg_sell      (job_leg_sell),
    .job_leg_weight    (job_leg_weight),
    .job_leg_contracts (job_leg_contracts),
    .job_tick_divisor  (job_tick_divisor),
    .job_reciprocal    (job_reciprocal),
    .level_valid       (level_valid[3:0]),
    .level_index       (level_index[7:0]),
    .level_price       (level_price[127:0]),
    .level_qty         (level_qty[95:0]),
    .result_valid      (result_valid[0]),
    .result_spread     (result_spread[5:0]),
    .result_side       (result_side[0]),
    .result_level      (result_level[1:0]),
    .result_exists     (result_exists[0]),
    .result_saturated  (result_saturated[0]),
    .result_price      (result_price[31:0]),
    .result_qty        (result_qty[23:0])
  );

  // ask lane, g_lane1.u_lane1 in the top
  pricing_lane u_lane1 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .job_valid         (job_valid[1]),
    .job_spread        (job_spread),
    .job_side          (job_side[1]),
    .job_priceable     (job_priceable),
    .job_leg_valid     (job_leg_valid),
    .job_leg_sell      (job_leg_sell),
    .job_leg_weight    (job_leg_weight),
    .job_leg_contracts (job_leg_contracts),
    .job_tick_divisor  (job_tick_divisor),
    .job_reciprocal    (job_reciprocal),
    .level_valid       (level_valid[7:4]),
    .level_index       (level_index[15:8]),
    .level_price       (level_price[255:128]),
    .level_qty         (level_qty[191:96]),
    .result_valid      (result_valid[1]),
    .result_spread     (result_spread[11:6]),
    .result_side       (result_side[1]),
    .result_level      (result_level[3:2]),
    .result_exists     (result_exists[1]),
    .result_saturated  (result_saturated[1]),
    .result_price      (result_price[63:32]),
    .result_qty        (result_qty[47:24])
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
  // clock-gate latches, which pass each gate's enable of the same cycle.
  always_comb begin
    assume (!clk);
  end

  // The mutant loads job_reciprocal from the held definition in every cycle.
  // Nothing else in the mutant differs, so its register is rebuilt here and
  // everything that reads it is rebuilt below from the lanes' own controls.
  logic [50:0] mutant_reciprocal;

  always_ff @(posedge clk) begin
`ifdef RAW_DEFINITION
    mutant_reciprocal <= read_data[192 +: 51];
`else
    mutant_reciprocal <= definition[192 +: 51];
`endif
  end

  // mutant job banks and rounding register
  logic [50:0] mutant_round [2];
  logic        walked [2];

  // A walk in the first cycle reads a job bank at its power-up value, which
  // the two designs share but the model cannot. The reset of that cycle stops
  // the walk pipeline, so the comparison starts with the walks after it.
  logic [1:0] walk_start;

  assign walk_start[0] = u_lane0.walk_start & ~initial_cycle;
  assign walk_start[1] = u_lane1.walk_start & ~initial_cycle;

  mutant_round_path u_mutant0 (
    .clk              (clk),
    .bank_enable      ({u_lane0.g_job_bank[1].u_gate.u_icg.ENA, u_lane0.g_job_bank[0].u_gate.u_icg.ENA}),
    .walk_start       (walk_start[0]),
    .walk_bank        (u_lane0.walk_bank),
    .job_reciprocal   (mutant_reciprocal),
    .round_reciprocal (mutant_round[0]),
    .walked           (walked[0])
  );

  mutant_round_path u_mutant1 (
    .clk              (clk),
    .bank_enable      ({u_lane1.g_job_bank[1].u_gate.u_icg.ENA, u_lane1.g_job_bank[0].u_gate.u_icg.ENA}),
    .walk_start       (walk_start[1]),
    .walk_bank        (u_lane1.walk_bank),
    .job_reciprocal   (mutant_reciprocal),
    .round_reciprocal (mutant_round[1]),
    .walked           (walked[1])
  );

  // Both lanes take the same job pulse, and the one-lane claim holds for it.
`ifdef PULSE
  always_comb begin
    if (!initial_cycle && job_valid != 2'b00) begin
      assert (job_valid == 2'b11);
      assert (mutant_reciprocal == job_reciprocal);
    end
  end
`endif

  // The rounder is the only reader of round_reciprocal_q. Once a lane has
  // walked, both designs hold the same value there in every cycle, so every
  // result of the lane, valid or not, is the same.
`ifdef ROUNDING
  always_comb begin
    if (walked[0]) begin
      assert (u_lane0.round_reciprocal_q == mutant_round[0]);
    end
    if (walked[1]) begin
      assert (u_lane1.round_reciprocal_q == mutant_round[1]);
    end
  end
`endif

`ifdef REACH
  // A lane walks a second time, and both lanes' results pair in the quote
  // queues.
  always_comb begin
    if (!initial_cycle) begin
      cover (u_lane1.walk_start && walked[1]);
      cover (result_valid == 2'b11 && u_quote.pair);
    end
  end
`endif

endmodule

// Reciprocal path of one lane in the mutant, from the job banks to the
// rounding register, stepped by the lane's own gate enables and walk
module mutant_round_path (
  input  logic        clk,
  input  logic [1:0]  bank_enable,
  input  logic        walk_start,
  input  logic        walk_bank,
  input  logic [50:0] job_reciprocal,
  output logic [50:0] round_reciprocal,
  output logic        walked
);

  logic [50:0] bank_reciprocal [2];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_enable[bank]) begin
        bank_reciprocal[bank] <= job_reciprocal;
      end
    end
  end

  // Before its first walk the register holds its power-up value in both
  // designs, so the comparison starts there.
  logic walked_q = 1'b0;

  always_ff @(posedge clk) begin
    if (walk_start) begin
      round_reciprocal <= bank_reciprocal[walk_bank];
      walked_q <= 1'b1;
    end
  end

  assign walked = walked_q;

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
