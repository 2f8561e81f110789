module upd_ingress (
  input logic clk,
  input logic rst
);

  logic [63:0] trigger_data;

  sram_128x64 u_trigger (
    .clk        (clk),
    .read_en    (1'b0),
    .write_en   (rst),
    .address    ('0),
    .write_data ('0),
    .read_data  (trigger_data)
  );

endmodule
