// Exact rounding of an implied sum to spread ticks, in two stages.
// The first stage estimates floor(sum / divisor) on the signed sum as sum times the reciprocal
// floor(2^50 / divisor) shifted down by 50. The low 25 bits of the reciprocal multiply the sum
// without its low 23 bits, which loses less than 0.25 beside the reciprocal's own error of less
// than 0.5, so the estimate lies within one of the floor. The second stage corrects it from its
// remainder, rounds up for the ask where the remainder is not zero, and saturates to 32 bits.
module price_rounder (
  input  logic        clk,
  input  logic        rst,
  // implied level from the allocator
  input  logic        in_valid,
  input  logic [1:0]  in_level,
  input  logic        in_exists,
  input  logic [23:0] in_lots,
  input  logic [49:0] in_sum,
  // job, valid in the cycle of the level
  input  logic [50:0] reciprocal,
  input  logic [15:0] divisor,
  input  logic        side,
  input  logic [5:0]  spread,
  // result
  output logic        result_valid,
  output logic [5:0]  result_spread,
  output logic        result_side,
  output logic [1:0]  result_level,
  output logic        result_exists,
  output logic        result_saturated,
  output logic [31:0] result_price,
  output logic [23:0] result_lots
);

  // estimate
  logic signed [49:0] sum;
  logic signed [26:0] sum_high;
  logic signed [76:0] upper_product;
  logic signed [52:0] lower_product;
  logic signed [100:0] scaled;

  assign sum = $signed(in_sum);
  assign sum_high = sum[49:23];
  assign upper_product = sum * $signed({1'b0, reciprocal[50:25]});
  assign lower_product = sum_high * $signed({1'b0, reciprocal[24:0]});
  assign scaled = (101'(upper_product) <<< 25) + (101'(lower_product) <<< 23);

  // first stage register
  logic        valid_q;
  logic [1:0]  level_q;
  logic        exists_q;
  logic [23:0] lots_q;
  logic [50:0] estimate_q;
  logic [17:0] sum_low_q;
  logic [15:0] divisor_q;
  logic        side_q;
  logic [5:0]  spread_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    level_q <= in_level;
    exists_q <= in_exists;
    lots_q <= in_lots;
    estimate_q <= scaled[100:50];
    sum_low_q <= in_sum[17:0];
    divisor_q <= divisor;
    side_q <= side;
    spread_q <= spread;
  end

  // Remainder of the estimate. It lies in [-divisor, 2 x divisor), so 18 bits hold it.
  logic [17:0] product_low;
  logic [17:0] remainder;
  logic [17:0] divisor_wide;
  logic too_low;
  logic too_high;
  logic exact;

  assign product_low = 18'(estimate_q[17:0] * divisor_q);
  assign remainder = sum_low_q - product_low;
  assign divisor_wide = {2'b00, divisor_q};
  assign too_high = !remainder[17] && remainder >= divisor_wide;
  assign too_low = remainder[17];
  assign exact = remainder == '0 || remainder == divisor_wide || remainder == -divisor_wide;

  // corrected and rounded quotient for each possible step
  logic signed [51:0] base;
  logic signed [51:0] choice [4];
  logic [3:0] above;
  logic [3:0] below;

  assign base = 52'($signed(estimate_q));

  for (genvar index = 0; index < 4; index++) begin : g_choice
    assign choice[index] = base + 52'(index - 1);
    assign above[index] = choice[index] > 52'sd2147483647;
    assign below[index] = choice[index] < -52'sd2147483648;
  end

  logic round_up;
  logic [1:0] pick;

  assign round_up = side_q && !exact;
  assign pick = 2'(1 + 32'(too_high) - 32'(too_low) + 32'(round_up));

  // result register
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    result_spread <= spread_q;
    result_side <= side_q;
    result_level <= level_q;
    result_exists <= exists_q;
    if (!exists_q) begin
      result_saturated <= 1'b0;
      result_price <= '0;
      result_lots <= '0;
    end else begin
      result_saturated <= above[pick] || below[pick];
      if (above[pick]) begin
        result_price <= 32'h7FFF_FFFF;
      end else if (below[pick]) begin
        result_price <= 32'h8000_0000;
      end else begin
        result_price <= choice[pick][31:0];
      end
      result_lots <= lots_q;
    end
  end

endmodule
