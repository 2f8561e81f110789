// Shared sizes and codes of the implied pricer

// lane count of the build; the two-lane derivative sets it to 2
`ifndef SEAMOUNT_PRICING_LANES
`define SEAMOUNT_PRICING_LANES 1
`endif

package seamount_pkg;

  // pricing lanes: 2 price both sides at once, 1 prices bid then ask
  parameter int PRICING_LANES = `SEAMOUNT_PRICING_LANES;

  // update stream beat types
  localparam logic [3:0] BEAT_BOOK_UPDATE = 4'd1;
  localparam logic [3:0] BEAT_CFG_WRITE = 4'd2;
  localparam logic [3:0] BEAT_CFG_READ = 4'd3;
  localparam logic [3:0] BEAT_COMMIT = 4'd4;

  // quote stream beat types
  localparam logic [3:0] BEAT_QUOTE = 4'd8;
  localparam logic [3:0] BEAT_READBACK = 4'd9;

  // configuration targets
  localparam logic [3:0] TARGET_LADDER = 4'd0;
  localparam logic [3:0] TARGET_TRIGGER = 4'd1;
  localparam logic [3:0] TARGET_STAGING = 4'd2;
  localparam logic [3:0] TARGET_DEFINITION = 4'd3;
  localparam logic [3:0] TARGET_BOOK = 4'd4;
  localparam logic [3:0] TARGET_STATUS = 4'd5;

  // Output FIFO entries: a dispatch reserves 4 until its beats leave, about
  // 18 cycles later, so 20 keep one spread every 4 cycles and 4 more absorb
  // the book writes that a snapshot holds back.
  localparam int QUOTE_FIFO_DEPTH = 24;

  // leg fields of a definition word
  localparam int LEG_VALID = 0;
  localparam int LEG_INSTRUMENT_LSB = 1;
  localparam int LEG_SELL = 7;
  localparam int LEG_RATIO_LSB = 8;
  localparam int LEG_WEIGHT_LSB = 16;

endpackage
