// Registered crossbar from the eight bank outputs to the leg slots of each lane
module leg_crossbar
  import seamount_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic [511:0]                 bank_data,
  input  logic [PRICING_LANES*4-1:0]   slot_valid,
  input  logic [PRICING_LANES*12-1:0]  slot_bank,
  input  logic [1:0]                   slot_level,

  output logic [PRICING_LANES*4-1:0]   level_valid,
  output logic [PRICING_LANES*8-1:0]   level_index,
  output logic [PRICING_LANES*128-1:0] level_price,
  output logic [PRICING_LANES*96-1:0]  level_qty
);

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= '0;
    end else begin
      level_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PRICING_LANES*4; slot++) begin
      level_index[2*slot +: 2] <= slot_level;
      level_price[32*slot +: 32] <= bank_data[64*slot_bank[3*slot +: 3] +: 32];
      level_qty[24*slot +: 24] <= bank_data[64*slot_bank[3*slot +: 3] + 32 +: 24];
    end
  end

endmodule
