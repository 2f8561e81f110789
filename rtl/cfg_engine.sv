// Configuration engine.
// After reset it writes zero to every address of all twelve tables, one
// address per cycle for 256 cycles, and holds the core busy meanwhile. It then
// takes one configuration beat at a time from the ingress: writes of the
// trigger table and staging words, reads of every table and the status
// registers, answered with a read-back response, and definition commits. A
// commit forms the reciprocal of the tick divisor with a restoring divider,
// one quotient bit per cycle, then writes the whole definition in one cycle
// and sets the spread pending.
module cfg_engine
  import seamount_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // clear
  output logic         clearing,
  output logic         clear_write,
  output logic [7:0]   clear_address,

  // beats from the ingress
  input  logic         start,
  input  logic [127:0] beat,
  output logic         idle,

  // ladder
  input  logic         hold_writes,
  output logic         ladder_read,
  output logic [2:0]   ladder_bank,
  output logic [7:0]   ladder_address,
  input  logic [63:0]  ladder_data,

  // trigger table
  output logic         trigger_read,
  output logic         trigger_write,
  output logic [6:0]   trigger_address,
  output logic [63:0]  trigger_data,
  input  logic [63:0]  trigger_read_data,

  // definition table
  output logic         definition_busy,
  output logic         definition_read,
  output logic         definition_write,
  output logic [5:0]   definition_spread,
  output logic [255:0] definition_data,
  input  logic [255:0] definition_read_data,
  output logic         commit_valid,
  output logic [5:0]   commit_spread,

  // book
  output logic         book_read,
  output logic         book_side,
  output logic [7:0]   book_address,
  input  logic [63:0]  book_read_data,

  // read-back response
  output logic         response_valid,
  output logic [127:0] response_beat,
  input  logic         response_accept,

  // events for the status registers
  input  logic         dropped_beat,
  input  logic         packet_sent,
  input  logic         snapshot_served,
  input  logic         snapshot_cancelled
);

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    DECODE,
    LADDER_READ,
    LADDER_WAIT,
    LADDER_DATA,
    TRIGGER_ACCESS,
    TRIGGER_DATA,
    DEFINITION_READ,
    DEFINITION_DATA,
    BOOK_READ,
    BOOK_DATA,
    DIVIDE,
    COMMIT,
    RESPOND
  } state_t;

  state_t state;

  // held beat
  logic [3:0]  op_type;
  logic [3:0]  op_target;
  logic [11:0] op_address;
  logic [7:0]  op_tag;
  logic [63:0] op_data;
  logic [5:0]  op_spread;

  always_ff @(posedge clk) begin
    if (start) begin
      op_type <= beat[127:124];
      op_target <= beat[123:120];
      op_address <= beat[119:108];
      op_tag <= beat[107:100];
      op_data <= beat[63:0];
      op_spread <= beat[123:118];
    end
  end

  // address checks
  logic address_ok;
  logic writable;

  always_comb begin
    case (op_target)
      TARGET_LADDER: address_ok = op_address[11] == 1'b0;
      TARGET_TRIGGER: address_ok = op_address[11:7] == 5'd0;
      TARGET_STAGING: address_ok = op_address < 12'd3;
      TARGET_DEFINITION: address_ok = op_address[11:8] == 4'd0;
      TARGET_BOOK: address_ok = op_address[11:9] == 3'd0;
      TARGET_STATUS: address_ok = op_address[11:1] == 11'd0;
      default: address_ok = 1'b0;
    endcase
  end

  assign writable = (op_target == TARGET_TRIGGER) | (op_target == TARGET_STAGING);

  // staging words
  logic [63:0] staging [3];
  logic        staging_write;
  logic        staging_clk;

  assign staging_write = (state == DECODE) & (op_type == BEAT_CFG_WRITE) & address_ok & (op_target == TARGET_STAGING);

  clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (staging_write),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    for (int w = 0; w < 3; w++) begin
      if (rst) begin
        staging[w] <= 64'd0;
      end else if (op_address[1:0] == 2'(w)) begin
        staging[w] <= op_data;
      end
    end
  end

  // priceable bit
  logic        priceable;
  logic [15:0] divisor;

  assign divisor = staging[2][23:8];

  always_comb begin
    priceable = (staging[2][7:0] != 8'd0) & (divisor != 16'd0);
    priceable = priceable & (staging[0][LEG_VALID] | staging[0][32 + LEG_VALID] | staging[1][LEG_VALID] | staging[1][32 + LEG_VALID]);
    for (int j = 0; j < 4; j++) begin
      if (staging[j/2][32*(j%2) + LEG_VALID] & (staging[j/2][32*(j%2) + LEG_RATIO_LSB +: 8] == 8'd0)) begin
        priceable = 1'b0;
      end
    end
  end

  // First valid leg of each instrument group, {found, leg} for group g in
  // bits [3g+2:3g]. It goes into word 3 so that the fetch can address the
  // first round straight from the definition table's output.
  logic [11:0] group_first;

  always_comb begin
    group_first = 12'd0;
    for (int g = 0; g < 4; g++) begin
      for (int j = 3; j >= 0; j--) begin
        if (priceable & staging[j/2][32*(j%2) + LEG_VALID]
            & (staging[j/2][32*(j%2) + LEG_INSTRUMENT_LSB + 4 +: 2] == 2'(g))) begin
          group_first[3*g +: 3] = {1'b1, 2'(j)};
        end
      end
    end
  end

  // reciprocal floor(2^50 / D), one quotient bit per cycle from bit 50 down
  logic [5:0]  divide_step;
  logic [16:0] remainder;
  logic [50:0] quotient;
  logic [16:0] trial;

  assign trial = {remainder[15:0], divide_step == 6'd50} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if ((state == DECODE) & (op_type == BEAT_COMMIT)) begin
      divide_step <= 6'd50;
      remainder <= 17'd0;
      quotient <= 51'd0;
    end else if (state == DIVIDE) begin
      divide_step <= divide_step - 6'd1;
      if (~trial[16]) begin
        remainder <= trial;
        quotient <= {quotient[49:0], 1'b1};
      end else begin
        remainder <= {remainder[15:0], divide_step == 6'd50};
        quotient <= {quotient[49:0], 1'b0};
      end
    end
  end

  // read data
  logic [63:0] read_result;
  logic        read_error;
  logic [63:0] status [2];
  logic [63:0] definition_word;

  // the group routing in word 3 reads back as zero
  always_comb begin
    definition_word = definition_read_data[64*op_address[1:0] +: 64];
    if (op_address[1:0] == 2'd3) begin
      definition_word[62:51] = 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        read_error <= ~address_ok;
        if (~address_ok) begin
          read_result <= 64'd0;
        end else if (op_target == TARGET_STAGING) begin
          read_result <= op_address[1] ? staging[2] : (op_address[0] ? staging[1] : staging[0]);
        end else begin
          read_result <= status[op_address[0]];
        end
      end
      LADDER_DATA: read_result <= ladder_data;
      TRIGGER_DATA: read_result <= trigger_read_data;
      DEFINITION_DATA: read_result <= definition_word;
      BOOK_DATA: read_result <= book_read_data;
      default: ;
    endcase
  end

  // sequence
  logic [7:0] clear_count;
  logic       is_read;

  assign is_read = op_type == BEAT_CFG_READ;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR;
      clear_count <= 8'd0;
      clearing <= 1'b1;
    end else begin
      case (state)
        CLEAR: begin
          clear_count <= clear_count + 8'd1;
          if (clear_count == 8'd255) begin
            state <= IDLE;
            clearing <= 1'b0;
          end
        end
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (op_type == BEAT_COMMIT) begin
            state <= DIVIDE;
          end else if (~is_read & address_ok & (op_target == TARGET_TRIGGER)) begin
            state <= TRIGGER_ACCESS;
          end else if (~is_read) begin
            state <= IDLE;
          end else if (~address_ok) begin
            state <= RESPOND;
          end else begin
            case (op_target)
              TARGET_LADDER: state <= LADDER_READ;
              TARGET_TRIGGER: state <= TRIGGER_ACCESS;
              TARGET_DEFINITION: state <= DEFINITION_READ;
              TARGET_BOOK: state <= BOOK_READ;
              default: state <= RESPOND;
            endcase
          end
        end
        LADDER_READ: begin
          if (~hold_writes) begin
            state <= LADDER_WAIT;
          end
        end
        LADDER_WAIT: state <= LADDER_DATA;
        LADDER_DATA: state <= RESPOND;
        TRIGGER_ACCESS: begin
          if (is_read) begin
            state <= TRIGGER_DATA;
          end else begin
            state <= IDLE;
          end
        end
        TRIGGER_DATA: state <= RESPOND;
        DEFINITION_READ: state <= DEFINITION_DATA;
        DEFINITION_DATA: state <= RESPOND;
        BOOK_READ: state <= BOOK_DATA;
        BOOK_DATA: state <= RESPOND;
        DIVIDE: begin
          if ((divide_step == 6'd0) | (divisor == 16'd0)) begin
            state <= COMMIT;
          end
        end
        COMMIT: state <= IDLE;
        RESPOND: begin
          if (response_accept) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign idle = state == IDLE;
  assign clear_write = (state == CLEAR) & ~rst;
  assign clear_address = clear_count;

  // table accesses
  assign ladder_read = (state == LADDER_READ) & ~hold_writes;
  assign ladder_bank = {op_address[10:9], op_address[4]};
  assign ladder_address = {op_address[8:5], op_address[3:0]};

  assign trigger_read = (state == TRIGGER_ACCESS) & is_read;
  assign trigger_write = (state == TRIGGER_ACCESS) & ~is_read;
  assign trigger_address = op_address[6:0];
  assign trigger_data = op_data;

  // The scheduler sees these states and holds its dispatch, so the
  // definition table port is free for them.
  assign definition_busy = (state == DEFINITION_READ) | (state == COMMIT);
  assign definition_read = state == DEFINITION_READ;
  assign definition_write = state == COMMIT;
  assign definition_spread = (state == COMMIT) ? op_spread : op_address[7:2];
  assign definition_data = {priceable, group_first, (divisor == 16'd0) ? 51'd0 : quotient, staging[2], staging[1], staging[0]};
  assign commit_valid = state == COMMIT;
  assign commit_spread = op_spread;

  assign book_read = state == BOOK_READ;
  assign book_side = op_address[8];
  assign book_address = op_address[7:0];

  // response
  assign response_valid = state == RESPOND;
  assign response_beat = {BEAT_READBACK, op_target, op_address, op_tag, 35'd0, read_error, read_result};

  // status counters, saturating
  logic [15:0] commits;
  logic [15:0] unpriceable_commits;
  logic [15:0] dropped_beats;
  logic [15:0] bad_accesses;
  logic [31:0] packets;
  logic [15:0] snapshots_served;
  logic [15:0] snapshots_cancelled;
  logic        bad_access;

  assign bad_access = (state == DECODE) & (op_type != BEAT_COMMIT) & (~address_ok | ~is_read & ~writable);

  always_ff @(posedge clk) begin
    if (rst) begin
      commits <= 16'd0;
      unpriceable_commits <= 16'd0;
      dropped_beats <= 16'd0;
      bad_accesses <= 16'd0;
      packets <= 32'd0;
      snapshots_served <= 16'd0;
      snapshots_cancelled <= 16'd0;
    end else begin
      if ((state == COMMIT) & ~&commits) begin
        commits <= commits + 16'd1;
      end
      if ((state == COMMIT) & ~priceable & ~&unpriceable_commits) begin
        unpriceable_commits <= unpriceable_commits + 16'd1;
      end
      if (dropped_beat & ~&dropped_beats) begin
        dropped_beats <= dropped_beats + 16'd1;
      end
      if (bad_access & ~&bad_accesses) begin
        bad_accesses <= bad_accesses + 16'd1;
      end
      if (packet_sent & ~&packets) begin
        packets <= packets + 32'd1;
      end
      if (snapshot_served & ~&snapshots_served) begin
        snapshots_served <= snapshots_served + 16'd1;
      end
      if (snapshot_cancelled & ~&snapshots_cancelled) begin
        snapshots_cancelled <= snapshots_cancelled + 16'd1;
      end
    end
  end

  assign status[0] = {bad_accesses, dropped_beats, unpriceable_commits, commits};
  assign status[1] = {snapshots_cancelled, snapshots_served, packets};

endmodule
