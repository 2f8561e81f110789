// Host side of the snapshot handshake.
// A request is taken only while the core's acknowledge and its reset or clear
// state are both seen low. The spread is held in a register that is never
// reset and the request level is raised with it. On the acknowledge the four
// beats are read from the core's snapshot register, which stays still until
// the request falls. If the core is seen in reset or clearing before the
// acknowledge, one aborted beat ends the request instead.
module host_port (
  input  logic         host_clk,
  input  logic         host_rst,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [5:0]   host_req_spread,
  output logic         host_resp_valid,
  input  logic         host_resp_ready,
  output logic [127:0] host_resp_data,
  output logic         host_resp_last,
  output logic [1:0]   host_resp_status,

  // to and from the core clock domain
  output logic         request,
  output logic         host_down,
  output logic [5:0]   spread,
  input  logic         acknowledge,
  input  logic         core_down,
  input  logic [511:0] snapshot
);

  logic acknowledge_seen;
  logic core_down_seen;
  logic core_down_before;

  bit_sync #(.STAGES(2)) u_acknowledge_sync (
    .clk (host_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  bit_sync #(.STAGES(2)) u_core_down_sync (
    .clk (host_clk),
    .d   (core_down),
    .q   (core_down_seen)
  );

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      host_down <= 1'b1;
      core_down_before <= 1'b0;
    end else begin
      host_down <= 1'b0;
      core_down_before <= core_down_seen;
    end
  end

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t     state;
  logic [1:0] beat;
  logic [1:0] next_beat;
  logic       take;
  logic       beat_taken;
  logic       response_valid;

  assign host_req_ready = (state == IDLE) & ~host_rst & ~acknowledge_seen & ~core_down_seen;
  assign take = host_req_valid & host_req_ready;
  assign host_resp_valid = response_valid & ~host_rst;
  assign beat_taken = host_resp_valid & host_resp_ready;
  assign next_beat = beat + 2'd1;

  always_ff @(posedge host_clk) begin
    if (take) begin
      spread <= host_req_spread;
    end
  end

  // The abort waits for a second sample of the core's reset state, so an
  // acknowledge raised just before that reset is always seen first.
  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      state <= IDLE;
      request <= 1'b0;
      beat <= 2'd0;
      response_valid <= 1'b0;
      host_resp_last <= 1'b0;
      host_resp_status <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_seen) begin
            state <= RESPOND;
            beat <= 2'd0;
            response_valid <= 1'b1;
            host_resp_last <= 1'b0;
            host_resp_status <= 2'd0;
          end else if (core_down_seen & core_down_before) begin
            state <= RESPOND;
            beat <= 2'd3;
            response_valid <= 1'b1;
            host_resp_last <= 1'b1;
            host_resp_status <= 2'd1;
          end
        end
        RESPOND: begin
          if (beat_taken) begin
            beat <= beat + 2'd1;
            host_resp_last <= beat == 2'd2;
            if (host_resp_last) begin
              state <= IDLE;
              request <= 1'b0;
              response_valid <= 1'b0;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge host_clk) begin
    if ((state == WAIT) & acknowledge_seen) begin
      host_resp_data <= snapshot[127:0];
    end else if ((state == WAIT) & core_down_seen & core_down_before) begin
      host_resp_data <= 128'd0;
    end else if ((state == RESPOND) & beat_taken & ~host_resp_last) begin
      host_resp_data <= snapshot[128*next_beat +: 128];
    end
  end

endmodule
