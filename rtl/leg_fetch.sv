// Leg fetch.
// Each dispatched spread becomes one job per side, and the fetch reads levels
// 0 to 3 of every valid leg, one level per cycle, from the bank that each lane
// needs. Legs that share an instrument group go in separate rounds of four
// cycles, ranked by leg number. A cycle is issued only when all of its banks
// are granted, so both lanes always see the same level timing. The routing of
// a definition is decoded when it arrives from the table, and the bank
// requests of each later cycle are formed in the cycle before and registered,
// which keeps the logic in front of the banks short. A job that finds the
// fetch idle issues its first read straight from the table output, using the
// first leg of each group that the commit stored in word 3. The job pulse and
// the crossbar selects travel with the reads and reach the lanes with the
// level data, three cycles after the read.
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

  // Routing of a definition: priceable, leg valid, leg sell, leg group,
  // instrument[3:0] of each leg, rank of each leg in its group, last round.
  localparam int ROUTE_W = 43;

  function automatic logic [ROUTE_W-1:0] route_of(input logic [255:0] words);
    logic        priceable;
    logic [3:0]  valid;
    logic [3:0]  sell;
    logic [7:0]  group;
    logic [15:0] low;
    logic [7:0]  rank;
    logic [1:0]  last;
    priceable = words[255];
    last = 2'd0;
    for (int j = 0; j < 4; j++) begin
      valid[j] = words[32*j + LEG_VALID];
      sell[j] = words[32*j + LEG_SELL];
      group[2*j +: 2] = words[32*j + LEG_INSTRUMENT_LSB + 4 +: 2];
      low[4*j +: 4] = words[32*j + LEG_INSTRUMENT_LSB +: 4];
    end
    for (int j = 0; j < 4; j++) begin
      rank[2*j +: 2] = 2'd0;
      for (int i = 0; i < 4; i++) begin
        if ((i < j) & valid[i] & (group[2*i +: 2] == group[2*j +: 2])) begin
          rank[2*j +: 2] = rank[2*j +: 2] + 2'd1;
        end
      end
      if (priceable & valid[j] & (rank[2*j +: 2] > last)) begin
        last = rank[2*j +: 2];
      end
    end
    return {priceable, valid, sell, group, low, rank, last};
  endfunction

  // bank of a leg for the lane that prices side
  function automatic logic [2:0] bank_of(input logic [ROUTE_W-1:0] route, input int j, input logic for_side);
    return {route[26 + 2*j +: 2], route[34 + j] ^ for_side};
  endfunction

  // legs read in a round
  function automatic logic [3:0] reads_of(input logic [ROUTE_W-1:0] route, input logic [1:0] at_round, input logic at_active);
    logic [3:0] reads;
    for (int j = 0; j < 4; j++) begin
      reads[j] = at_active & route[42] & route[38 + j] & (route[2 + 2*j +: 2] == at_round);
    end
    return reads;
  endfunction

  // Bank requests of a state: valid, banks, address of each bank. Each bank
  // compares the legs' bank numbers with its own, so every select has a
  // constant index. A write at a run-time index becomes a part-select with a
  // negative base in the netlist that Yosys writes, and the simulation model
  // that Verilator builds from it drops the in-range bits of that select.
  function automatic logic [72:0] request_of(input logic [ROUTE_W-1:0] route, input logic [1:0] at_round,
                                            input logic [1:0] at_level, input logic at_side, input logic at_active);
    logic [3:0]  reads;
    logic [7:0]  banks;
    logic [63:0] addresses;
    reads = reads_of(route, at_round, at_active);
    banks = 8'd0;
    addresses = 64'd0;
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 4; j++) begin
        for (int lane = 0; lane < PRICING_LANES; lane++) begin
          if (reads[j] & (bank_of(route, j, PRICING_LANES == 2 ? lane[0] : at_side) == 3'(b))) begin
            banks[b] = 1'b1;
            addresses[8*b +: 8] = addresses[8*b +: 8] | {route[10 + 4*j +: 4], 2'd0, at_level};
          end
        end
      end
    end
    return {|reads, banks, addresses};
  endfunction

  // First read of a job, from the table output. Word 3 holds {found, leg}
  // for each group, so a bank only selects the instrument of one leg.
  localparam int GROUP_FIRST_LSB = 192 + 51;

  function automatic logic [72:0] first_request_of(input logic [255:0] words);
    logic [3:0]  found;
    logic [1:0]  leg;
    logic [3:0]  low;
    logic        sell;
    logic [7:0]  banks;
    logic [63:0] addresses;
    banks = 8'd0;
    addresses = 64'd0;
    for (int g = 0; g < 4; g++) begin
      found[g] = words[GROUP_FIRST_LSB + 3*g + 2];
      leg = words[GROUP_FIRST_LSB + 3*g +: 2];
      low = 4'd0;
      sell = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (leg == 2'(j)) begin
          low = words[32*j + LEG_INSTRUMENT_LSB +: 4];
          sell = words[32*j + LEG_SELL];
        end
      end
      for (int s = 0; s < 2; s++) begin
        banks[2*g + s] = found[g] & ((PRICING_LANES == 2) | (sell == s[0]));
        addresses[8*(2*g + s) +: 8] = {low, 4'd0};
      end
    end
    return {|found, banks, addresses};
  endfunction

  // job state
  logic               busy;
  logic               waiting;
  logic [1:0]         round;
  logic [1:0]         level;
  logic               side;
  logic               first;
  logic [ROUTE_W-1:0] route_waiting;
  logic [ROUTE_W-1:0] route_held;

  logic               starting;
  logic               direct;
  logic               active;
  logic [ROUTE_W-1:0] route;
  logic [ROUTE_W-1:0] route_waiting_next;
  logic [3:0]         reads_now;
  logic               last_round;
  logic               held_valid;
  logic [7:0]         held_banks;
  logic [63:0]        held_address;
  logic [72:0]        request;

  // A definition never arrives while another one waits, so one that finds
  // the fetch idle starts at once.
  assign starting = ~busy & (waiting | definition_valid);
  assign direct = ~busy & definition_valid;
  assign active = busy | starting;
  assign route_waiting_next = definition_valid ? route_of(read_data) : route_waiting;
  assign route = busy ? route_held : route_waiting_next;
  assign reads_now = reads_of(route, round, active);

  // Only a busy job can be at level 3, where the round matters, so the held
  // routing decides it.
  assign last_round = round == route_held[1:0];

  assign request = direct ? first_request_of(read_data) : {held_valid, held_banks, held_address};
  assign fetch_valid = request[72];
  assign fetch_banks = request[71:64];
  assign fetch_address = request[63:0];

  // A job without levels still takes its four cycles, so the lane, which
  // ends such a job three cycles after its pulse, keeps the usual spacing.
  logic advance;
  logic job_done;
  logic pulse;

  assign advance = active & (fetch_valid ? fetch_grant : 1'b1);
  assign pulse = advance & first;
  assign job_done = advance & (level == 2'd3) & last_round & (PRICING_LANES == 2 | side);

  // Next state. Everything that follows a granted read is formed without the
  // grant, which only picks between the advanced and the held request at the
  // end, because the grant arrives late from the bank arbitration. Within a
  // round the next read goes to the same banks one level down, so only the
  // change of round, side or job forms a request from the routing.
  logic               busy_next;
  logic               waiting_next;
  logic [1:0]         round_next;
  logic [1:0]         level_next;
  logic               side_next;
  logic               first_next;
  logic [ROUTE_W-1:0] route_held_next;
  logic               done_if_advanced;
  logic [1:0]         round_advanced;
  logic               side_advanced;
  logic [72:0]        request_down;
  logic [72:0]        request_advanced;
  logic [72:0]        request_next;

  assign done_if_advanced = (level == 2'd3) & last_round & (PRICING_LANES == 2 | side);
  assign round_advanced = (level != 2'd3) ? round : (last_round ? 2'd0 : round + 2'd1);
  assign side_advanced = ((level == 2'd3) & last_round) ? ~side & (PRICING_LANES == 1) : side;
  assign route_held_next = starting ? route : route_held;
  assign waiting_next = (waiting | definition_valid) & ~starting;

  always_comb begin
    request_down = request;
    for (int b = 0; b < 8; b++) begin
      request_down[8*b +: 2] = level + 2'd1;
    end
  end

  assign request_advanced = (level != 2'd3) ? request_down
                          : request_of(done_if_advanced ? route_waiting_next : route_held,
                                       round_advanced, 2'd0, side_advanced,
                                       ~done_if_advanced | waiting_next);

  always_comb begin
    if (advance) begin
      request_next = request_advanced;
    end else if (active) begin
      request_next = request;
    end else begin
      request_next = 73'd0;
    end
  end

  assign busy_next = active & ~job_done;
  assign round_next = advance ? round_advanced : round;
  assign level_next = advance ? level + 2'd1 : level;
  assign side_next = advance ? side_advanced : side;
  assign first_next = advance ? (first & ~pulse) | ((level == 2'd3) & last_round) : first;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      round <= 2'd0;
      level <= 2'd0;
      side <= 1'b0;
      first <= 1'b1;
      held_valid <= 1'b0;
    end else begin
      busy <= busy_next;
      waiting <= waiting_next;
      round <= round_next;
      level <= level_next;
      side <= side_next;
      first <= first_next;
      held_valid <= request_next[72];
    end
  end

  always_ff @(posedge clk) begin
    route_waiting <= route_waiting_next;
    route_held <= route_held_next;
    held_banks <= request_next[71:64];
    held_address <= request_next[63:0];
  end

  // The next definition arrives in the cycle after its dispatch. It waits in
  // a register only while this job still has a read to issue.
  assign engine_ready = ~waiting & ~definition_valid
                      & (~busy | level[1] & last_round & (PRICING_LANES == 2 | side));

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
        issue_bank[12*lane + 3*j +: 3] = bank_of(route, j, PRICING_LANES == 2 ? lane[0] : side);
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
