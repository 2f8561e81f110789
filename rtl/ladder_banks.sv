// Ladder banks.
// Eight single-port banks hold the 16-level ladders, one bank per instrument
// group and side, addressed by {instrument[3:0], level}. Each bank serves the
// clear first, then a configuration read, then an ingress write, then the
// fetch. The fetch asks for all of its banks at once and is granted only when
// none of them is taken; after four refusals in a row the ingress and the
// configuration reads hold back for a cycle so that the fetch gets through.
module ladder_banks (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         clear_write,
  input  logic [7:0]   clear_address,

  // configuration read, data two cycles after the request
  input  logic         cfg_read,
  input  logic [2:0]   cfg_bank,
  input  logic [7:0]   cfg_address,
  output logic [63:0]  cfg_read_data,

  // ingress write
  input  logic         ingress_write,
  input  logic [2:0]   ingress_bank,
  input  logic [7:0]   ingress_address,
  input  logic [63:0]  write_data,
  output logic         hold_writes,

  // fetch
  input  logic         fetch_valid,
  input  logic [7:0]   fetch_banks,
  input  logic [63:0]  fetch_address,
  output logic         fetch_grant,

  // registered bank outputs
  output logic [511:0] bank_data
);

  logic [7:0]  cfg_hit;
  logic [7:0]  ingress_hit;
  logic [7:0]  busy;
  logic [7:0]  read_en;
  logic [7:0]  write_en;
  logic [7:0]  other_address [8];
  logic [7:0]  address [8];
  logic [63:0] read_data [8];

  // Arbitration. The fetch request can come straight from the definition
  // table's output, so it passes only the last select in front of the pins.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      cfg_hit[b] = cfg_read & (cfg_bank == 3'(b));
      ingress_hit[b] = ingress_write & (ingress_bank == 3'(b));
      busy[b] = clear_write | cfg_hit[b] | ingress_hit[b];
      write_en[b] = clear_write | ingress_hit[b];
      read_en[b] = ~write_en[b] & (cfg_hit[b] | fetch_valid & fetch_banks[b]);
      if (clear_write) begin
        other_address[b] = clear_address;
      end else if (cfg_hit[b]) begin
        other_address[b] = cfg_address;
      end else begin
        other_address[b] = ingress_address;
      end
      address[b] = busy[b] ? other_address[b] : fetch_address[8*b +: 8];
    end
  end

  assign fetch_grant = fetch_valid & ~|(fetch_banks & busy);

  // starved fetch
  logic [1:0] refusals;
  logic       refused;

  assign refused = fetch_valid & ~fetch_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      refusals <= 2'd0;
      hold_writes <= 1'b0;
    end else begin
      if (refused & (refusals != 2'd3)) begin
        refusals <= refusals + 2'd1;
      end else if (~refused) begin
        refusals <= 2'd0;
      end
      hold_writes <= refused & (refusals == 2'd3);
    end
  end

  // banks, index {group, side}
  sram_256x64 u_bank_g0_bid (
    .clk        (clk),
    .read_en    (read_en[0]),
    .write_en   (write_en[0]),
    .address    (address[0]),
    .write_data (clear_write ? 64'd0 : write_data),
    .read_data  (read_data[0])
  );

  sram_256x64 u_bank_g0_ask (
    .clk        (clk),
    .read_en    (read_en[1]),
    .write_en   (write_en[1]),
    .address    (address[1]),
    .write_data (clear_write ? 64'd0 : write_data),
    .read_data  (read_data[1])
  );

  sram_256x64 u_bank_g1_bid (
    .clk        (clk),
    .read_en    (read_en[2]),
    .write_en   (write_en[2]),
    .address    (address[2]),
    .write_data (clear_write ? 64'd0 : write_data),
    .read_data  (read_data[2])
  );

  sram_256x64 u_bank_g1_ask (
    .clk        (clk),
    .read_en    (read_en[3]),
    .write_en   (write_en[3]),
    .address    (address[3]),
    .write_data (clear_write ? 64'd0 : write_data),
    .read_data  (read_data[3])
  );

  sram_256x64 u_bank_g2_bid (
    .clk        (clk),
    .read_en    (read_en[4]),
    .write_en   (write_en[4]),
    .address    (address[4]),
    .write_data (clear_write ? 64'd0 : write_data),
    .read_data  (read_data[4])
  );

  sram_256x64 u_bank_g2_ask (
    .clk        (clk),
    .read_en    (read_en[5]),
    .write_en   (write_en[5]),
    .address    (address[5]),
    .write_data (clear_write ? 64'd0 : write_data),
    .read_data  (read_data[5])
  );

  sram_256x64 u_bank_g3_bid (
    .clk        (clk),
    .read_en    (read_en[6]),
    .write_en   (write_en[6]),
    .address    (address[6]),
    .write_data (clear_write ? 64'd0 : write_data),
    .read_data  (read_data[6])
  );

  sram_256x64 u_bank_g3_ask (
    .clk        (clk),
    .read_en    (read_en[7]),
    .write_en   (write_en[7]),
    .address    (address[7]),
    .write_data (clear_write ? 64'd0 : write_data),
    .read_data  (read_data[7])
  );

  // bank output registers
  logic [7:0] read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 8'd0;
    end else begin
      read_done <= read_en;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_output
    logic gated_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (read_done[b]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [63:0] held;

    always_ff @(posedge gated_clk) begin
      held <= read_data[b];
    end

    assign bank_data[64*b +: 64] = held;
  end

  // configuration read data
  logic [2:0] cfg_bank_delay [2];

  always_ff @(posedge clk) begin
    cfg_bank_delay[0] <= cfg_bank;
    cfg_bank_delay[1] <= cfg_bank_delay[0];
  end

  assign cfg_read_data = bank_data[64*cfg_bank_delay[1] +: 64];

endmodule
