// Unit testbench of the pricing lane against results of the reference model
module tb_pricing_lane;

  localparam int STIMULUS_WIDTH = 448;
  localparam int MAX_CYCLES = 1 << 20;
  localparam int MAX_RESULTS = 1 << 19;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // inputs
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

  // outputs
  logic         result_valid;
  logic [5:0]   result_spread;
  logic         result_side;
  logic [1:0]   result_level;
  logic         result_exists;
  logic         result_saturated;
  logic [31:0]  result_price;
  logic [23:0]  result_qty;

  pricing_lane dut (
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

  logic [STIMULUS_WIDTH-1:0] stimulus [MAX_CYCLES];
  logic [127:0] expected [MAX_RESULTS];

  function automatic void apply(input logic [STIMULUS_WIDTH-1:0] word);
    {level_qty, level_price, level_index, level_valid,
     job_reciprocal, job_tick_divisor, job_leg_contracts, job_leg_weight,
     job_leg_sell, job_leg_valid, job_priceable, job_side, job_spread, job_valid} = word;
  endfunction

  int cycle_count;
  int result_count;
  int passed;
  int failed;
  int next_result;
  string folder;

  initial begin
    int counts_file;
    int scanned;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    counts_file = $fopen({folder, "/counts.txt"}, "r");
    if (counts_file == 0) begin
      $fatal(1, "cannot open %s/counts.txt", folder);
    end
    scanned = $fscanf(counts_file, "%d %d", cycle_count, result_count);
    $fclose(counts_file);
    if (scanned != 2 || cycle_count < 1 || cycle_count > MAX_CYCLES || result_count < 1
        || result_count > MAX_RESULTS) begin
      $fatal(1, "bad counts in %s/counts.txt", folder);
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, cycle_count - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, result_count - 1);

    passed = 0;
    failed = 0;
    next_result = 0;

    // reset with noise on the inputs
    apply(stimulus[cycle_count - 1]);
    job_valid = 1'b0;
    level_valid = 4'h0;
    repeat (6) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      apply(stimulus[cycle]);
      #1;
      if ($isunknown(result_valid)) begin
        $display("FAIL cycle %0d: result_valid unknown", cycle);
        failed++;
      end else if (result_valid) begin
        check(cycle);
      end
      @(negedge clk);
    end

    if (next_result != result_count) begin
      $display("FAIL %0d results missing", result_count - next_result);
      failed += result_count - next_result;
    end
    $display("pricing lane: %0d results checked", next_result);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pricing lane test failed");
    end
    $finish;
  end

  task automatic check(input int cycle);
    logic [127:0] want;
    logic [31:0] want_cycle;
    logic [5:0] want_spread;
    logic want_side;
    logic [1:0] want_level;
    logic want_exists;
    logic want_saturated;
    logic [31:0] want_price;
    logic [23:0] want_qty;

    if (next_result >= result_count) begin
      $display("FAIL cycle %0d: result beyond the %0d expected", cycle, result_count);
      failed++;
      return;
    end
    want = expected[next_result];
    {want_qty, want_price, want_saturated, want_exists, want_level, want_side, want_spread,
     want_cycle} = want[98:0];

    // Case inequality, so an unknown output counts as a mismatch in a four-state simulator.
    if (32'(cycle) !== want_cycle || result_spread !== want_spread || result_side !== want_side
        || result_level !== want_level || result_exists !== want_exists
        || result_saturated !== want_saturated || result_price !== want_price
        || result_qty !== want_qty) begin
      $display("FAIL result %0d at cycle %0d: got spread %0d side %0d level %0d exists %0d sat %0d price %0d qty %0d",
               next_result, cycle, result_spread, result_side, result_level, result_exists,
               result_saturated, $signed(result_price), result_qty);
      $display("     expected at cycle %0d:  spread %0d side %0d level %0d exists %0d sat %0d price %0d qty %0d",
               want_cycle, want_spread, want_side, want_level, want_exists, want_saturated,
               $signed(want_price), want_qty);
      failed++;
    end else begin
      passed++;
    end
    next_result++;
  endtask

endmodule
