module def_table (
  input logic clk,
  input logic rst
);

  logic [255:0] definition;

  sram_64x256 u_definitions (
    .clk        (clk),
    .read_en    (1'b0),
    .write_en   (rst),
    .address    ('0),
    .write_data ('0),
    .read_data  (definition)
  );

endmodule
