// Leg fetch.
// Each dispatched spread becomes one job per side, and the fetch reads levels
// 0 to 3 of every valid leg, one level per cycle, from the bank that each lane
// needs. Legs that share an instrument group go in separate rounds of four
// cycles, ranked by leg number. A cycle is issued only when all of its banks
// are granted, so both lanes always see the same level timing. The job pulse
// and the crossbar selects travel with the reads and reach the lanes together
// with the level data, three cycles after the read is issued.
module leg_fetch
  import seamount_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // definitions from the table
  input  logic                         definition_valid,
  input  logic [255:0]                 read_data,
  input  logic [255:0]                 definition,
  input  logic [5:0]                   held_spread,
  output logic                         engine_ready,

  // bank requests
  output logic                         fetch_valid,
  output logic [7:0]                   fetch_banks,
  output logic [63:0]                  fetch_address,
  input  logic                         fetch_grant,

  // crossbar control, two cycles after the read
  output logic [PRICING_LANES*4-1:0]   slot_valid,
  output logic [PRICING_LANES*12-1:0]  slot_bank,
  output logic [1:0]                   slot_level,

  // lane jobs, three cycles after the read
  output logic [PRICING_LANES-1:0]     job_valid,
  output logic [5:0]                   job_spread,
  output logic [PRICING_LANES-1:0]     job_side,
  output logic                         job_priceable,
  output logic [3:0]                   job_leg_valid,
  output logic [3:0]                   job_leg_sell,
  output logic [63:0]                  job_leg_weight,
  output logic [63:0]                  job_leg_contracts,
  output logic [15:0]                  job_tick_divisor,
  output logic [50:0]                  job_reciprocal
);

  // routing fields of a definition: priceable, leg valid, leg sell, instruments
  localparam int ROUTE_W = 33;

  function automatic logic [ROUTE_W-1:0] route_of(input logic [255:0] words);
    return {words[255],
            words[96 + LEG_VALID], words[64 + LEG_VALID], words[32 + LEG_VALID], words[LEG_VALID],
            words[96 + LEG_SELL], words[64 + LEG_SELL], words[32 + LEG_SELL], words[LEG_SELL],
            words[96 + LEG_INSTRUMENT_LSB +: 6], words[64 + LEG_INSTRUMENT_LSB +: 6],
            words[32 + LEG_INSTRUMENT_LSB +: 6], words[LEG_INSTRUMENT_LSB +: 6]};
  endfunction

  // job state
  logic               busy;
  logic               waiting;
  logic [1:0]         round;
  logic [1:0]         level;
  logic               side;
  logic               first;
  logic [ROUTE_W-1:0] route_held;

  logic               starting;
  logic               active;
  logic [ROUTE_W-1:0] route;
  logic               priceable;
  logic [3:0]         leg_valid;
  logic [3:0]         leg_sell;
  logic [23:0]        instrument;

  assign starting = ~busy & (definition_valid | waiting);
  assign active = busy | starting;
  assign route = ~busy ? route_of(definition_valid ? read_data : definition) : route_held;
  assign {priceable, leg_valid, leg_sell, instrument} = route;

  // rank of each leg within its group
  logic [1:0] rank [4];
  logic [3:0] reads_now;
  logic       last_round;

  always_comb begin
    last_round = 1'b1;
    for (int j = 0; j < 4; j++) begin
      rank[j] = 2'd0;
      for (int i = 0; i < 4; i++) begin
        if ((i < j) & leg_valid[i] & (instrument[6*i + 4 +: 2] == instrument[6*j + 4 +: 2])) begin
          rank[j] = rank[j] + 2'd1;
        end
      end
      reads_now[j] = active & priceable & leg_valid[j] & (rank[j] == round);
      if (priceable & leg_valid[j] & (rank[j] > round)) begin
        last_round = 1'b0;
      end
    end
  end

  // banks of each lane and leg, {group, side}
  logic [2:0] bank [PRICING_LANES][4];

  always_comb begin
    for (int lane = 0; lane < PRICING_LANES; lane++) begin
      for (int j = 0; j < 4; j++) begin
        bank[lane][j] = {instrument[6*j + 4 +: 2], leg_sell[j] ^ (PRICING_LANES == 2 ? lane[0] : side)};
      end
    end
  end

  always_comb begin
    fetch_banks = 8'd0;
    fetch_address = 64'd0;
    for (int lane = 0; lane < PRICING_LANES; lane++) begin
      for (int j = 0; j < 4; j++) begin
        if (reads_now[j]) begin
          fetch_banks[bank[lane][j]] = 1'b1;
          fetch_address[8*bank[lane][j] +: 8] = fetch_address[8*bank[lane][j] +: 8] | {instrument[6*j +: 4], 2'd0, level};
        end
      end
    end
  end

  assign fetch_valid = |reads_now;

  // A job without levels still takes its four cycles, so the lane, which
  // ends such a job three cycles after its pulse, keeps the usual spacing.
  logic advance;
  logic job_done;
  logic pulse;

  assign advance = active & (fetch_valid ? fetch_grant : 1'b1);
  assign pulse = advance & first;
  assign job_done = advance & (level == 2'd3) & last_round & (PRICING_LANES == 2 | side);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      round <= 2'd0;
      level <= 2'd0;
      side <= 1'b0;
      first <= 1'b1;
    end else begin
      busy <= active & ~job_done;
      waiting <= (waiting | definition_valid) & ~starting;
      if (pulse) begin
        first <= 1'b0;
      end
      if (advance) begin
        level <= level + 2'd1;
        if (level == 2'd3) begin
          if (~last_round) begin
            round <= round + 2'd1;
          end else begin
            round <= 2'd0;
            side <= ~side & (PRICING_LANES == 1);
            first <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      route_held <= route;
    end
  end

  // The next dispatch may go in the last read cycle of this job, because its
  // definition arrives a cycle later and waits if that read is refused.
  assign engine_ready = ~waiting & ~definition_valid
                      & (~busy | (level == 2'd3) & last_round & (PRICING_LANES == 2 | side));

  // read pipeline
  logic [PRICING_LANES*4-1:0]  stage_valid [2];
  logic [PRICING_LANES*12-1:0] stage_bank [2];
  logic [1:0]                  stage_level [2];
  logic                        stage_first [3];
  logic                        stage_side [3];
  logic [PRICING_LANES*4-1:0]  issue_valid;
  logic [PRICING_LANES*12-1:0] issue_bank;

  always_comb begin
    for (int lane = 0; lane < PRICING_LANES; lane++) begin
      for (int j = 0; j < 4; j++) begin
        issue_valid[4*lane + j] = advance & reads_now[j];
        issue_bank[12*lane + 3*j +: 3] = bank[lane][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[0] <= '0;
      stage_valid[1] <= '0;
      stage_first[0] <= 1'b0;
      stage_first[1] <= 1'b0;
      stage_first[2] <= 1'b0;
    end else begin
      stage_valid[0] <= issue_valid;
      stage_valid[1] <= stage_valid[0];
      stage_first[0] <= pulse;
      stage_first[1] <= stage_first[0];
      stage_first[2] <= stage_first[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_bank[0] <= issue_bank;
    stage_bank[1] <= stage_bank[0];
    stage_level[0] <= level;
    stage_level[1] <= stage_level[0];
    stage_side[0] <= side;
    stage_side[1] <= stage_side[0];
    stage_side[2] <= stage_side[1];
  end

  assign slot_valid = stage_valid[1];
  assign slot_bank = stage_bank[1];
  assign slot_level = stage_level[1];

  // Job fields are taken from the held definition in the cycle after the
  // pulse, before the next definition can replace it, and stay still until
  // the pulse reaches the lane.
  always_ff @(posedge clk) begin
    if (stage_first[0]) begin
      job_spread <= held_spread;
      job_priceable <= definition[255];
      job_tick_divisor <= definition[128 + 8 +: 16];
      job_reciprocal <= definition[192 +: 51];
      for (int j = 0; j < 4; j++) begin
        job_leg_valid[j] <= definition[32*j + LEG_VALID];
        job_leg_sell[j] <= definition[32*j + LEG_SELL];
        job_leg_weight[16*j +: 16] <= definition[32*j + LEG_WEIGHT_LSB +: 16];
        job_leg_contracts[16*j +: 16] <= definition[32*j + LEG_RATIO_LSB +: 8] * definition[128 +: 8];
      end
    end
  end

  for (genvar lane = 0; lane < PRICING_LANES; lane++) begin : g_job
    assign job_valid[lane] = stage_first[2];
    assign job_side[lane] = PRICING_LANES == 2 ? lane[0] : stage_side[2];
  end

endmodule
