// Book writer.
// Two banks hold the implied book, bid and ask, at {spread, level}. Quote beats
// from the output FIFO write level k of both sides in one cycle. The clear
// comes first, then configuration reads, then snapshots, then writes. A
// snapshot starts only after a level 3 write, so it never falls between the
// writes of one spread, and it then reads levels 0 to 3 of both banks while
// the writes wait.
module book_writer (
  input  logic         clk,
  input  logic         rst,

  input  logic         clear_write,
  input  logic [7:0]   clear_address,

  // configuration read, data in the next cycle
  input  logic         cfg_read,
  input  logic         cfg_side,
  input  logic [7:0]   cfg_address,
  output logic [63:0]  cfg_read_data,

  // writes from the output FIFO
  input  logic         write_valid,
  input  logic [123:0] write_beat,
  output logic         write_taken,

  // snapshot reads
  input  logic         snapshot_request,
  input  logic [5:0]   snapshot_spread,
  output logic         snapshot_accept,
  output logic         snapshot_busy,
  output logic         snapshot_data_valid,
  output logic [1:0]   snapshot_data_level,
  output logic [63:0]  snapshot_bid,
  output logic [63:0]  snapshot_ask
);

  // snapshot sequence
  logic       snapshot_active;
  logic [1:0] snapshot_level;
  logic [5:0] snapshot_held_spread;
  logic       mid_spread;
  logic       snapshot_start;
  logic       snapshot_read;

  assign snapshot_start = snapshot_request & ~snapshot_active & ~snapshot_data_valid & ~mid_spread & ~clear_write & ~cfg_read;
  assign snapshot_read = (snapshot_start | snapshot_active) & ~clear_write & ~cfg_read;
  assign snapshot_accept = snapshot_start;
  assign snapshot_busy = snapshot_active | snapshot_data_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_active <= 1'b0;
      snapshot_level <= 2'd0;
      snapshot_data_valid <= 1'b0;
    end else begin
      snapshot_data_valid <= snapshot_read;
      if (snapshot_read) begin
        snapshot_level <= snapshot_level + 2'd1;
        snapshot_active <= snapshot_level != 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      snapshot_held_spread <= snapshot_spread;
    end
    if (snapshot_read) begin
      snapshot_data_level <= snapshot_level;
    end
  end

  // writes
  logic [5:0]  write_spread;
  logic [1:0]  write_level;
  logic [63:0] write_bid;
  logic [63:0] write_ask;

  assign write_spread = write_beat[123:118];
  assign write_level = write_beat[117:116];
  assign write_bid = {6'd0, write_beat[113], write_beat[115], write_beat[79:56], write_beat[111:80]};
  assign write_ask = {6'd0, write_beat[112], write_beat[114], write_beat[23:0], write_beat[55:24]};
  assign write_taken = write_valid & ~clear_write & ~cfg_read & ~snapshot_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_spread <= 1'b0;
    end else if (write_taken) begin
      mid_spread <= write_level != 2'd3;
    end
  end

  // bank ports
  logic [7:0] address [2];
  logic       read_en [2];
  logic       write_en;

  assign write_en = clear_write | write_taken;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      read_en[side] = ~write_en & (cfg_read & (cfg_side == side[0]) | snapshot_read);
      if (clear_write) begin
        address[side] = clear_address;
      end else if (cfg_read) begin
        address[side] = cfg_address;
      end else if (snapshot_read) begin
        address[side] = {snapshot_start ? snapshot_spread : snapshot_held_spread, snapshot_level};
      end else begin
        address[side] = {write_spread, write_level};
      end
    end
  end

  sram_256x64 u_bank_bid (
    .clk        (clk),
    .read_en    (read_en[0]),
    .write_en   (write_en),
    .address    (address[0]),
    .write_data (clear_write ? 64'd0 : write_bid),
    .read_data  (snapshot_bid)
  );

  sram_256x64 u_bank_ask (
    .clk        (clk),
    .read_en    (read_en[1]),
    .write_en   (write_en),
    .address    (address[1]),
    .write_data (clear_write ? 64'd0 : write_ask),
    .read_data  (snapshot_ask)
  );

  logic cfg_side_held;

  always_ff @(posedge clk) begin
    cfg_side_held <= cfg_side;
  end

  assign cfg_read_data = cfg_side_held ? snapshot_ask : snapshot_bid;

endmodule
