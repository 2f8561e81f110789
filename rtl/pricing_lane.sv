// Pricing lane: implied levels of one side of one spread per job, a new job every 4 cycles.
// Each arriving leg level adds its quantity to the leg's running total, and a divider turns that
// total into cumulative spread lots while a multiplier forms the weighted price. Both land in a
// level file bank of the job. Once the job's last level is in, the allocator walks the bank in
// four steps and the rounder turns each step's sum into a price, a fixed 7 cycles after that level.
module pricing_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // job
  input  logic         job_valid,
  input  logic [5:0]   job_spread,
  input  logic         job_side,
  input  logic         job_priceable,
  input  logic [3:0]   job_leg_valid,
  input  logic [3:0]   job_leg_sell,
  input  logic [63:0]  job_leg_weight,
  input  logic [63:0]  job_leg_contracts,
  input  logic [15:0]  job_tick_divisor,
  input  logic [50:0]  job_reciprocal,
  // levels of the current job, slot j carries leg j
  input  logic [3:0]   level_valid,
  input  logic [7:0]   level_index,
  input  logic [127:0] level_price,
  input  logic [95:0]  level_qty,
  // results
  output logic         result_valid,
  output logic [5:0]   result_spread,
  output logic         result_side,
  output logic [1:0]   result_level,
  output logic         result_exists,
  output logic         result_saturated,
  output logic [31:0]  result_price,
  output logic [23:0]  result_qty
);

  // Levels reach the level file DIVIDER_STAGES cycles after they arrive, and the weighted
  // price is formed in the last of those cycles.
  localparam int DIVIDER_STAGES = 4;
  localparam logic [12:0] DIVIDER_CUTS = 13'b0_0010_0100_1000;

  // job banks
  logic job_bank_q;
  logic fill_bank;
  logic job_has_levels;
  logic [71:0] job_contracts_x3;

  assign fill_bank = !job_bank_q;
  assign job_has_levels = job_priceable && job_leg_valid != 4'h0;

  for (genvar leg = 0; leg < 4; leg++) begin : g_triple
    assign job_contracts_x3[18*leg +: 18] = {1'b0, job_leg_contracts[16*leg +: 16], 1'b0}
                                          + {2'b00, job_leg_contracts[16*leg +: 16]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_bank_q <= 1'b0;
    end else if (job_valid) begin
      job_bank_q <= fill_bank;
    end
  end

  logic [63:0] bank_contracts [2];
  logic [71:0] bank_contracts_x3 [2];
  logic [63:0] bank_weight [2];
  logic [3:0]  bank_leg_valid [2];
  logic [3:0]  bank_leg_sell [2];
  logic        bank_has_levels [2];
  logic [5:0]  bank_spread [2];
  logic        bank_side [2];
  logic [15:0] bank_divisor [2];
  logic [50:0] bank_reciprocal [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_job_bank
    logic bank_clk;
    logic [63:0] contracts_q;
    logic [71:0] contracts_x3_q;
    logic [63:0] weight_q;
    logic [3:0]  leg_valid_q;
    logic [3:0]  leg_sell_q;
    logic        has_levels_q;
    logic [5:0]  spread_q;
    logic        side_q;
    logic [15:0] divisor_q;
    logic [50:0] reciprocal_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (job_valid && fill_bank == 1'(bank)),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      contracts_q <= job_leg_contracts;
      contracts_x3_q <= job_contracts_x3;
      weight_q <= job_leg_weight;
      leg_valid_q <= job_leg_valid;
      leg_sell_q <= job_leg_sell;
      has_levels_q <= job_has_levels;
      spread_q <= job_spread;
      side_q <= job_side;
      divisor_q <= job_tick_divisor;
      reciprocal_q <= job_reciprocal;
    end

    assign bank_contracts[bank] = contracts_q;
    assign bank_contracts_x3[bank] = contracts_x3_q;
    assign bank_weight[bank] = weight_q;
    assign bank_leg_valid[bank] = leg_valid_q;
    assign bank_leg_sell[bank] = leg_sell_q;
    assign bank_has_levels[bank] = has_levels_q;
    assign bank_spread[bank] = spread_q;
    assign bank_side[bank] = side_q;
    assign bank_divisor[bank] = divisor_q;
    assign bank_reciprocal[bank] = reciprocal_q;
  end

  // A level that arrives with its job's pulse takes the job from the ports.
  logic level_bank;
  logic [63:0] arrival_contracts;
  logic [71:0] arrival_contracts_x3;

  assign level_bank = job_valid ? fill_bank : job_bank_q;
  assign arrival_contracts = job_valid ? job_leg_contracts : bank_contracts[job_bank_q];
  assign arrival_contracts_x3 = job_valid ? job_contracts_x3 : bank_contracts_x3[job_bank_q];

  // leg pipelines
  logic [3:0]   write_valid;
  logic [3:0]   write_bank;
  logic [7:0]   write_level;
  logic [103:0] write_count;
  logic [191:0] write_term;

  for (genvar leg = 0; leg < 4; leg++) begin : g_leg
    logic first;
    logic counted;
    logic [23:0] quantity;
    logic [25:0] cumulative;
    logic [25:0] total_q;
    logic leading_q;

    // Running contract total. It stops at the leg's first empty level, so later levels add no
    // lot and the walk ends there.
    assign first = level_index[2*leg +: 2] == 2'd0;
    assign counted = first || leading_q;
    assign quantity = level_qty[24*leg +: 24];
    assign cumulative = (first ? 26'd0 : total_q) + (counted ? 26'(quantity) : 26'd0);

    always_ff @(posedge clk) begin
      if (level_valid[leg]) begin
        total_q <= cumulative;
        leading_q <= counted && quantity != 24'd0;
      end
    end

    // level tags of the stages behind arrival
    logic [DIVIDER_STAGES-1:1] tag_valid_q;
    logic        tag_bank_q [1:DIVIDER_STAGES-1];
    logic [1:0]  tag_level_q [1:DIVIDER_STAGES-1];
    logic [31:0] tag_price_q [1:DIVIDER_STAGES-1];

    always_ff @(posedge clk) begin
      if (rst) begin
        tag_valid_q <= '0;
      end else begin
        tag_valid_q <= {tag_valid_q[DIVIDER_STAGES-2:1], level_valid[leg]};
      end
    end

    always_ff @(posedge clk) begin
      tag_bank_q[1] <= level_bank;
      tag_level_q[1] <= level_index[2*leg +: 2];
      tag_price_q[1] <= level_price[32*leg +: 32];
      for (int stage = 2; stage < DIVIDER_STAGES; stage++) begin
        tag_bank_q[stage] <= tag_bank_q[stage-1];
        tag_level_q[stage] <= tag_level_q[stage-1];
        tag_price_q[stage] <= tag_price_q[stage-1];
      end
    end

    // divisor of each stage, from the bank of the level in it
    logic [16*DIVIDER_STAGES-1:0] stage_contracts;
    logic [18*DIVIDER_STAGES-1:0] stage_contracts_x3;

    assign stage_contracts[15:0] = arrival_contracts[16*leg +: 16];
    assign stage_contracts_x3[17:0] = arrival_contracts_x3[18*leg +: 18];

    for (genvar stage = 1; stage < DIVIDER_STAGES; stage++) begin : g_divisor
      assign stage_contracts[16*stage +: 16] = bank_contracts[tag_bank_q[stage]][16*leg +: 16];
      assign stage_contracts_x3[18*stage +: 18] = bank_contracts_x3[tag_bank_q[stage]][18*leg +: 18];
    end

    lot_divider #(
      .STAGES (DIVIDER_STAGES),
      .CUTS   (DIVIDER_CUTS)
    ) u_divider (
      .clk        (clk),
      .dividend   (cumulative),
      .divisor    (stage_contracts),
      .divisor_x3 (stage_contracts_x3),
      .quotient   (write_count[26*leg +: 26])
    );

    // Weighted price. The weight is taken from its bank a stage early, which keeps the wide
    // bank select off the multiplier's path.
    logic [15:0] level_weight_q;

    always_ff @(posedge clk) begin
      level_weight_q <= bank_weight[tag_bank_q[DIVIDER_STAGES-2]][16*leg +: 16];
    end

    assign write_term[48*leg +: 48] = 48'($signed(tag_price_q[DIVIDER_STAGES-1])
                                        * $signed({1'b0, level_weight_q}));

    assign write_valid[leg] = tag_valid_q[DIVIDER_STAGES-1];
    assign write_bank[leg] = tag_bank_q[DIVIDER_STAGES-1];
    assign write_level[2*leg +: 2] = tag_level_q[DIVIDER_STAGES-1];
  end

  logic read_bank_q;
  logic [415:0] read_count;
  logic [767:0] read_term;

  level_file u_level_file (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_level   (write_level),
    .write_count   (write_count),
    .write_term    (write_term),
    .read_bank     (read_bank_q),
    .read_count    (read_count),
    .read_term     (read_term)
  );

  // Job end: the last level 3 of its valid legs, or 3 cycles after the pulse of a job without
  // levels, as if its levels had come back to back. Results then keep their fixed latency as
  // long as every pulse comes at least 4 cycles after the one before.
  logic [3:0] waiting_q;
  logic [3:0] ending;
  logic [2:0] empty_q;
  logic job_done;

  for (genvar leg = 0; leg < 4; leg++) begin : g_ending
    assign ending[leg] = level_valid[leg] && level_index[2*leg +: 2] == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_q <= '0;
      empty_q <= '0;
    end else begin
      if (job_valid) begin
        waiting_q <= job_has_levels ? job_leg_valid : 4'h0;
      end else begin
        waiting_q <= waiting_q & ~ending;
      end
      empty_q <= {empty_q[1:0], job_valid && !job_has_levels};
    end
  end

  assign job_done = (waiting_q != 4'h0 && (waiting_q & ~ending) == 4'h0) || empty_q[2];

  // The walk starts once the job's last level is in the level file.
  logic [DIVIDER_STAGES-1:0] start_q;
  logic [DIVIDER_STAGES-1:0] start_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= '0;
    end else begin
      start_q <= {start_q[DIVIDER_STAGES-2:0], job_done};
    end
  end

  always_ff @(posedge clk) begin
    start_bank_q <= {start_bank_q[DIVIDER_STAGES-2:0], job_bank_q};
  end

  // Job of the walk. The legs are taken a cycle before step 0 because the previous walk reads
  // them up to then, and the rounding inputs at step 0 because the previous rounding reads them
  // up to then. Both are taken before the next job but one can refill the bank.
  logic starting;
  logic starting_bank;
  logic walk_start;
  logic walk_bank;
  logic [3:0] walk_leg_valid_q;
  logic [3:0] walk_leg_sell_q;
  logic walk_has_levels_q;
  logic [50:0] round_reciprocal_q;
  logic [15:0] round_divisor_q;
  logic round_side_q;
  logic [5:0] round_spread_q;

  assign starting = start_q[DIVIDER_STAGES-2];
  assign starting_bank = start_bank_q[DIVIDER_STAGES-2];
  assign walk_start = start_q[DIVIDER_STAGES-1];
  assign walk_bank = start_bank_q[DIVIDER_STAGES-1];

  always_ff @(posedge clk) begin
    if (starting) begin
      read_bank_q <= starting_bank;
      walk_leg_valid_q <= bank_leg_valid[starting_bank];
      walk_leg_sell_q <= bank_leg_sell[starting_bank];
      walk_has_levels_q <= bank_has_levels[starting_bank];
    end
    if (walk_start) begin
      round_reciprocal_q <= bank_reciprocal[walk_bank];
      round_divisor_q <= bank_divisor[walk_bank];
      round_side_q <= bank_side[walk_bank];
      round_spread_q <= bank_spread[walk_bank];
    end
  end

  // walk
  logic        step_valid;
  logic [1:0]  step_level;
  logic        step_exists;
  logic [23:0] step_lots;
  logic [49:0] step_sum;

  lot_allocator u_allocator (
    .clk           (clk),
    .rst           (rst),
    .start         (walk_start),
    .leg_valid     (walk_leg_valid_q),
    .leg_sell      (walk_leg_sell_q),
    .has_levels    (walk_has_levels_q),
    .level_count   (read_count),
    .level_term    (read_term),
    .step_valid    (step_valid),
    .step_level    (step_level),
    .step_exists   (step_exists),
    .step_lots     (step_lots),
    .step_sum      (step_sum)
  );

  // rounding
  price_rounder u_rounder (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (step_valid),
    .in_level         (step_level),
    .in_exists        (step_exists),
    .in_lots          (step_lots),
    .in_sum           (step_sum),
    .reciprocal       (round_reciprocal_q),
    .divisor          (round_divisor_q),
    .side             (round_side_q),
    .spread           (round_spread_q),
    .result_valid     (result_valid),
    .result_spread    (result_spread),
    .result_side      (result_side),
    .result_level     (result_level),
    .result_exists    (result_exists),
    .result_saturated (result_saturated),
    .result_price     (result_price),
    .result_lots      (result_qty)
  );

endmodule
