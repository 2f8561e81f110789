// Signed sum of the weighted prices of up to four legs, each added or taken away
module term_sum (
  input  logic [191:0] term,
  input  logic [3:0]   term_enable,
  input  logic [3:0]   term_negate,
  output logic [49:0]  sum
);

  logic signed [49:0] signed_term [4];

  for (genvar leg = 0; leg < 4; leg++) begin : g_leg
    logic signed [49:0] extended;

    assign extended = 50'($signed(term[48*leg +: 48]));

    always_comb begin
      if (!term_enable[leg]) begin
        signed_term[leg] = '0;
      end else if (term_negate[leg]) begin
        signed_term[leg] = -extended;
      end else begin
        signed_term[leg] = extended;
      end
    end
  end

  assign sum = signed_term[0] + signed_term[1] + signed_term[2] + signed_term[3];

endmodule
