module book_writer (
  input logic clk,
  input logic rst
);

  logic [63:0] bid_data;
  logic [63:0] ask_data;

  sram_256x64 u_bank_bid (
    .clk        (clk),
    .read_en    (1'b0),
    .write_en   (rst),
    .address    ('0),
    .write_data ('0),
    .read_data  (bid_data)
  );

  sram_256x64 u_bank_ask (
    .clk        (clk),
    .read_en    (1'b0),
    .write_en   (rst),
    .address    ('0),
    .write_data ('0),
    .read_data  (ask_data)
  );

endmodule
