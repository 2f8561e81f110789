// Update stream ingress.
// Beats enter a two-entry queue behind a registered upd_ready and are handled
// in stream order from its head. A book update writes its ladder bank and, for
// levels 0 to 3, reads the trigger entry whose data reaches the scheduler in
// the next cycle. Configuration beats go to cfg_engine one at a time, and every
// beat waits until cfg_engine is idle so that beats take effect in order.
module upd_ingress
  import seamount_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         clearing,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [127:0] upd_data,

  // ladder write
  input  logic         hold_writes,
  output logic         ladder_write,
  output logic [2:0]   ladder_bank,
  output logic [7:0]   ladder_address,
  output logic [63:0]  ladder_data,

  // trigger entries to the scheduler
  output logic         trigger_valid,
  output logic [63:0]  trigger_spreads,

  // trigger table access of cfg_engine and the clear
  input  logic         cfg_trigger_read,
  input  logic         cfg_trigger_write,
  input  logic [6:0]   cfg_trigger_address,
  input  logic [63:0]  cfg_trigger_data,
  output logic [63:0]  trigger_read_data,
  input  logic         clear_write,
  input  logic [7:0]   clear_address,

  // configuration beats
  input  logic         cfg_idle,
  output logic         cfg_start,
  output logic [127:0] cfg_beat,
  input  logic         readback_sent,
  output logic         readback_waiting,
  output logic         dropped_beat
);

  // beat queue
  logic         head_valid;
  logic [127:0] head_beat;
  logic         tail_valid;
  logic [127:0] tail_beat;
  logic         push;
  logic         pop;
  logic         tail_valid_next;

  assign push = upd_valid & upd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~pop) | tail_valid | push;
      tail_valid <= tail_valid_next;
    end
  end

  // upd_ready is low whenever the tail is full, so push never meets a full tail
  assign tail_valid_next = head_valid & ~pop & (tail_valid | push);

  always_ff @(posedge clk) begin
    if (pop | ~head_valid) begin
      head_beat <= tail_valid ? tail_beat : upd_data;
    end
    if (push & ~tail_valid) begin
      tail_beat <= upd_data;
    end
  end

  // A read-back holds the stream until its response has left, so the beat
  // behind it is refused at the port. It also holds the dispatch, so that at
  // most one quote packet goes out ahead of the response even when the read
  // waits behind a commit.
  logic read_block;
  logic read_accepted;
  logic ready;

  assign read_accepted = push & (upd_data[127:124] == BEAT_CFG_READ);
  assign readback_waiting = read_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_block <= 1'b0;
    end else if (read_accepted) begin
      read_block <= 1'b1;
    end else if (readback_sent) begin
      read_block <= 1'b0;
    end
  end

  // The port is closed from the first cycle of reset.
  assign upd_ready = ready & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~clearing & ~tail_valid_next & ~read_accepted & (~read_block | readback_sent);
    end
  end

  // head decode
  logic [3:0] head_type;
  logic       head_update;
  logic       head_config;
  logic       head_unknown;
  logic [5:0] head_instrument;
  logic       head_side;
  logic [3:0] head_level;

  assign head_type = head_beat[127:124];
  assign head_instrument = head_beat[123:118];
  assign head_side = head_beat[117];
  assign head_level = head_beat[116:113];
  assign head_update = head_type == BEAT_BOOK_UPDATE;
  assign head_config = (head_type == BEAT_CFG_WRITE) | (head_type == BEAT_CFG_READ) | (head_type == BEAT_COMMIT);
  assign head_unknown = ~head_update & ~head_config;

  logic go;

  assign go = head_valid & cfg_idle & ~(head_update & hold_writes);
  assign pop = go;

  // book update
  logic trigger_lookup;

  assign ladder_write = go & head_update;
  assign ladder_bank = {head_instrument[5:4], head_side};
  assign ladder_address = {head_instrument[3:0], head_level};
  assign ladder_data = {8'd0, head_beat[55:32], head_beat[31:0]};
  assign trigger_lookup = ladder_write & (head_level[3:2] == 2'd0);

  // configuration hand-off
  assign cfg_start = go & head_config;
  assign cfg_beat = head_beat;
  assign dropped_beat = go & head_unknown;

  // trigger table
  logic       trigger_read;
  logic       trigger_write;
  logic [6:0] trigger_address;

  assign trigger_read = trigger_lookup | cfg_trigger_read;
  assign trigger_write = clear_write | cfg_trigger_write;

  always_comb begin
    if (clear_write) begin
      trigger_address = clear_address[6:0];
    end else if (cfg_trigger_read | cfg_trigger_write) begin
      trigger_address = cfg_trigger_address;
    end else begin
      trigger_address = {head_instrument, head_side};
    end
  end

  sram_128x64 u_trigger (
    .clk        (clk),
    .read_en    (trigger_read & ~trigger_write),
    .write_en   (trigger_write),
    .address    (trigger_address),
    .write_data (clear_write ? 64'd0 : cfg_trigger_data),
    .read_data  (trigger_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_valid <= 1'b0;
    end else begin
      trigger_valid <= trigger_lookup;
    end
  end

  assign trigger_spreads = trigger_read_data;

endmodule
