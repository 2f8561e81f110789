// Definition table, read once per dispatch into a register
module def_table (
  input  logic         clk,
  input  logic         rst,

  input  logic         dispatch,
  input  logic [5:0]   dispatch_spread,

  input  logic         cfg_read,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_spread,
  input  logic [255:0] cfg_write_data,
  input  logic         clear_write,
  input  logic [7:0]   clear_address,

  // raw read data, valid in the cycle after a read
  output logic [255:0] read_data,

  // the dispatched definition: raw in the cycle after dispatch, then held
  output logic         definition_valid,
  output logic [255:0] definition,
  output logic [5:0]   held_spread
);

  logic       write_en;
  logic [5:0] address;
  logic [5:0] read_spread;

  assign write_en = clear_write | cfg_write;

  always_comb begin
    if (clear_write) begin
      address = clear_address[5:0];
    end else if (cfg_read | cfg_write) begin
      address = cfg_spread;
    end else begin
      address = dispatch_spread;
    end
  end

  sram_64x256 u_definitions (
    .clk        (clk),
    .read_en    (~write_en & (cfg_read | dispatch)),
    .write_en   (write_en),
    .address    (address),
    .write_data (clear_write ? 256'd0 : cfg_write_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      definition_valid <= 1'b0;
    end else begin
      definition_valid <= dispatch & ~write_en & ~cfg_read;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      read_spread <= dispatch_spread;
    end
    if (definition_valid) begin
      definition <= read_data;
      held_spread <= read_spread;
    end
  end

endmodule
