// Lot-count divider: floor(dividend / divisor) for a 26-bit dividend and a 16-bit divisor.
// It has 13 restoring radix-4 rows, each comparing the shifted remainder with one, two and three
// times the divisor at once and keeping the largest multiple that fits. A register follows every
// row whose CUTS bit is set, and the caller registers the quotient after the last row. Each stage
// takes its own divisor slice, because one pipeline can hold levels of two jobs.
module lot_divider #(
  parameter int STAGES = 4,
  parameter logic [12:0] CUTS = 13'b0_0010_0100_1000
) (
  input  logic                   clk,
  input  logic [25:0]            dividend,
  input  logic [16*STAGES-1:0]   divisor,
  input  logic [18*STAGES-1:0]   divisor_x3,
  output logic [25:0]            quotient
);

  localparam int ROWS = 13;

  // first row of a stage, counted down from the top row
  function automatic int top_row(input int stage);
    int found;
    found = 0;
    for (int row = ROWS - 1; row > 0; row--) begin
      if (CUTS[row]) begin
        found++;
        if (found == stage) begin
          return row - 1;
        end
      end
    end
    return ROWS - 1;
  endfunction

  function automatic int bottom_row(input int stage);
    if (stage == STAGES - 1) begin
      return 0;
    end
    return top_row(stage + 1) + 1;
  endfunction

  // The remainder after a row is below the dividend bits read so far, so the top rows need
  // fewer bits. Masking them lets synthesis narrow those rows.
  function automatic logic [15:0] remainder_mask(input int row);
    int width;
    width = (26 - 2 * row) < 16 ? (26 - 2 * row) : 16;
    return 16'((32'd1 << width) - 1);
  endfunction

  // Each stage starts from the partial remainder and a word whose bits above the current row
  // are quotient digits and whose bits below it are dividend bits still to come.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int TOP = top_row(stage);
    localparam int BOTTOM = bottom_row(stage);

    logic [15:0] begin_remainder;
    logic [25:0] begin_word;
    logic [15:0] end_remainder;
    logic [25:0] end_word;
    logic [15:0] stage_divisor;
    logic [17:0] stage_divisor_x3;

    // stage register
    if (stage == 0) begin : g_input
      assign begin_remainder = '0;
      assign begin_word = dividend;
    end else begin : g_register
      always_ff @(posedge clk) begin
        begin_remainder <= g_stage[stage-1].end_remainder;
        begin_word <= g_stage[stage-1].end_word;
      end
    end

    assign stage_divisor = divisor[16*stage +: 16];
    assign stage_divisor_x3 = divisor_x3[18*stage +: 18];

    always_comb begin
      logic [15:0] remainder;
      logic [25:0] word;
      logic [17:0] shifted;
      logic [18:0] less_one;
      logic [18:0] less_two;
      logic [18:0] less_three;

      remainder = begin_remainder;
      word = begin_word;

      for (int row = TOP; row >= BOTTOM; row--) begin
        // trial subtractions
        shifted = {remainder, word[2*row+1 -: 2]};
        less_one = {1'b0, shifted} - {3'b000, stage_divisor};
        less_two = {1'b0, shifted} - {2'b00, stage_divisor, 1'b0};
        less_three = {1'b0, shifted} - {1'b0, stage_divisor_x3};

        // largest multiple that fits
        if (!less_three[18]) begin
          word[2*row+1 -: 2] = 2'd3;
          remainder = less_three[15:0];
        end else if (!less_two[18]) begin
          word[2*row+1 -: 2] = 2'd2;
          remainder = less_two[15:0];
        end else if (!less_one[18]) begin
          word[2*row+1 -: 2] = 2'd1;
          remainder = less_one[15:0];
        end else begin
          word[2*row+1 -: 2] = 2'd0;
          remainder = shifted[15:0];
        end
        remainder = remainder & remainder_mask(row);
      end

      end_remainder = remainder;
      end_word = word;
    end
  end

  assign quotient = g_stage[STAGES-1].end_word;

endmodule
