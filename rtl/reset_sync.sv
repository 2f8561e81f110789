// Three-flop reset synchronizer, active-low pin to active-high synchronous reset
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic [2:0] chain;

  always_ff @(posedge clk) begin
    chain <= {chain[1:0], rst_n_pin};
  end

  assign rst = ~chain[2];

endmodule
