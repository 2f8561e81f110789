module ladder_banks (
  input logic clk,
  input logic rst
);

  logic [63:0] bank_data [8];

  sram_256x64 u_bank_g0_bid (
    .clk        (clk),
    .read_en    (1'b0),
    .write_en   (rst),
    .address    ('0),
    .write_data ('0),
    .read_data  (bank_data[0])
  );

  sram_256x64 u_bank_g0_ask (
    .clk        (clk),
    .read_en    (1'b0),
    .write_en   (rst),
    .address    ('0),
    .write_data ('0),
    .read_data  (bank_data[1])
  );

  sram_256x64 u_bank_g1_bid (
    .clk        (clk),
    .read_en    (1'b0),
    .write_en   (rst),
    .address    ('0),
    .write_data ('0),
    .read_data  (bank_data[2])
  );

  sram_256x64 u_bank_g1_ask (
    .clk        (clk),
    .read_en    (1'b0),
    .write_en   (rst),
    .address    ('0),
    .write_data ('0),
    .read_data  (bank_data[3])
  );

  sram_256x64 u_bank_g2_bid (
    .clk        (clk),
    .read_en    (1'b0),
    .write_en   (rst),
    .address    ('0),
    .write_data ('0),
    .read_data  (bank_data[4])
  );

  sram_256x64 u_bank_g2_ask (
    .clk        (clk),
    .read_en    (1'b0),
    .write_en   (rst),
    .address    ('0),
    .write_data ('0),
    .read_data  (bank_data[5])
  );

  sram_256x64 u_bank_g3_bid (
    .clk        (clk),
    .read_en    (1'b0),
    .write_en   (rst),
    .address    ('0),
    .write_data ('0),
    .read_data  (bank_data[6])
  );

  sram_256x64 u_bank_g3_ask (
    .clk        (clk),
    .read_en    (1'b0),
    .write_en   (rst),
    .address    ('0),
    .write_data ('0),
    .read_data  (bank_data[7])
  );

endmodule
