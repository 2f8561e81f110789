// Index of the lowest set bit of a 64-bit vector, as eight groups of eight
module first_set (
  input  logic [63:0] bits,
  output logic        found,
  output logic [5:0]  index
);

  logic [7:0] group_any;
  logic [2:0] group_first [8];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_first[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[8*g + i]) begin
          group_first[g] = 3'(i);
        end
      end
    end
  end

  logic [2:0] first_group;

  always_comb begin
    first_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 3'(g);
      end
    end
  end

  assign found = |group_any;
  assign index = {first_group, group_first[first_group]};

endmodule
