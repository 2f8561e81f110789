// Allocator of a pricing lane: the four walk steps of one job, one step per cycle.
// We keep the lots taken so far instead of a remaining count per leg. The level file holds
// cumulative lot counts, which stop growing at a leg's first empty level, so a leg's current
// level is its first level whose count exceeds taken. Each step takes the smallest such count
// over the valid legs as the new taken, which subtracts the minimum from every leg, moves
// exhausted legs on, skips levels that add no lot and ends the walk at an empty level.
module lot_allocator (
  input  logic         clk,
  input  logic         rst,
  // step 0 of a job in this cycle
  input  logic         start,
  // job, held from start to the last step
  input  logic [3:0]   leg_valid,
  input  logic [3:0]   leg_sell,
  input  logic         has_levels,
  // level file bank of the job
  input  logic [415:0] level_count,
  input  logic [767:0] level_term,
  // one implied level per step, registered but for the lots
  output logic         step_valid,
  output logic [1:0]   step_level,
  output logic         step_exists,
  output logic [23:0]  step_lots,
  output logic [49:0]  step_sum
);

  // step sequence
  logic [2:0] step_q;
  logic stepping;
  logic last_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[1:0], start};
    end
  end

  assign stepping = start || step_q[0] || step_q[1] || step_q[2];
  assign last_step = step_q[2];

  // lots taken so far, zero between jobs
  logic [25:0] taken_q;
  logic walking_q;
  logic walking;

  assign walking = start ? has_levels : walking_q;

  // current level of each leg
  logic [3:0] leg_has_level;
  logic [25:0] leg_count [4];
  logic [47:0] leg_term [4];

  for (genvar leg = 0; leg < 4; leg++) begin : g_leg
    logic [3:0] ahead;
    logic [3:0] current;

    for (genvar level = 0; level < 4; level++) begin : g_level
      assign ahead[level] = level_count[26*(4*leg+level) +: 26] > taken_q;
    end

    // Counts never fall with the level, so ahead is one run of ones up to level 3.
    assign current[0] = ahead[0];
    assign current[1] = ahead[1] && !ahead[0];
    assign current[2] = ahead[2] && !ahead[1];
    assign current[3] = ahead[3] && !ahead[2];

    assign leg_has_level[leg] = |ahead;

    always_comb begin
      leg_count[leg] = '0;
      leg_term[leg] = '0;
      for (int level = 0; level < 4; level++) begin
        if (current[level]) begin
          leg_count[leg] |= level_count[26*(4*leg+level) +: 26];
          leg_term[leg] |= level_term[48*(4*leg+level) +: 48];
        end
      end
    end
  end

  // smallest current count over the valid legs
  logic [25:0] candidate [4];
  logic [25:0] lower_01;
  logic [25:0] lower_23;
  logic [25:0] next_taken;

  for (genvar leg = 0; leg < 4; leg++) begin : g_candidate
    assign candidate[leg] = leg_valid[leg] ? leg_count[leg] : '1;
  end

  assign lower_01 = candidate[1] < candidate[0] ? candidate[1] : candidate[0];
  assign lower_23 = candidate[3] < candidate[2] ? candidate[3] : candidate[2];
  assign next_taken = lower_23 < lower_01 ? lower_23 : lower_01;

  logic exists;

  assign exists = walking && ((leg_has_level | ~leg_valid) == 4'hF);

  always_ff @(posedge clk) begin
    if (stepping && !last_step) begin
      taken_q <= next_taken;
    end else begin
      taken_q <= '0;
    end
    walking_q <= exists;
  end

  // weighted sum at the current levels
  logic [49:0] sum;

  term_sum u_sum (
    .term        ({leg_term[3], leg_term[2], leg_term[1], leg_term[0]}),
    .term_enable (leg_valid),
    .term_negate (leg_sell),
    .sum         (sum)
  );

  // step register
  logic [25:0] step_taken_q;
  logic [25:0] step_before_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= stepping;
    end
  end

  always_ff @(posedge clk) begin
    step_level <= {step_q[1] || step_q[2], step_q[0] || step_q[2]};
    step_exists <= exists;
    step_taken_q <= next_taken;
    step_before_q <= taken_q;
    step_sum <= sum;
  end

  // The lots of a step are formed behind its register, which keeps the subtraction off the
  // step's own loop. A step emits fewer than 2^24 lots.
  assign step_lots = 24'(step_taken_q - step_before_q);

endmodule
