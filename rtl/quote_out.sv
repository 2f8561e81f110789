// Quote output.
// Lane results wait in one small queue per side until level k of both sides is
// there, and each pair becomes a quote beat in the output FIFO. The FIFO has
// two readers: the quote port, which a new beat bypasses to when the FIFO is
// empty, and the book writer. An entry is free once both have taken it, and a
// dispatch reserves four entries so that the lanes never wait. While a
// read-back is waiting, no new packet starts until its response has been
// loaded, and the response goes out at the next packet boundary.
module quote_out
  import seamount_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // lane results
  input  logic [PRICING_LANES-1:0]     result_valid,
  input  logic [PRICING_LANES*6-1:0]   result_spread,
  input  logic [PRICING_LANES-1:0]     result_side,
  input  logic [PRICING_LANES*2-1:0]   result_level,
  input  logic [PRICING_LANES-1:0]     result_exists,
  input  logic [PRICING_LANES-1:0]     result_saturated,
  input  logic [PRICING_LANES*32-1:0]  result_price,
  input  logic [PRICING_LANES*24-1:0]  result_qty,

  // credit
  input  logic                         dispatch,
  output logic                         credit_ok,

  // read-back responses
  input  logic                         readback_waiting,
  input  logic                         response_valid,
  input  logic [127:0]                 response_beat,
  output logic                         response_accept,
  output logic                         readback_sent,

  // book writes
  output logic                         book_valid,
  output logic [123:0]                 book_beat,
  input  logic                         book_taken,

  output logic                         quote_valid,
  input  logic                         quote_ready,
  output logic [127:0]                 quote_data,
  output logic                         packet_sent
);

  localparam int PTR_W = $clog2(QUOTE_FIFO_DEPTH);

  // FIFO pointers are {lap, index}, the index wrapping at the depth
  function automatic logic [PTR_W:0] next_ptr(input logic [PTR_W:0] ptr);
    if (ptr[PTR_W-1:0] == PTR_W'(QUOTE_FIFO_DEPTH - 1)) begin
      return {~ptr[PTR_W], PTR_W'(0)};
    end
    return ptr + (PTR_W+1)'(1);
  endfunction

  function automatic logic [PTR_W:0] distance(input logic [PTR_W:0] write, input logic [PTR_W:0] read);
    if (write[PTR_W] == read[PTR_W]) begin
      return {1'b0, write[PTR_W-1:0]} - {1'b0, read[PTR_W-1:0]};
    end
    return (PTR_W+1)'(QUOTE_FIFO_DEPTH) + {1'b0, write[PTR_W-1:0]} - {1'b0, read[PTR_W-1:0]};
  endfunction

  // results as {spread, level, exists, saturated, price, quantity}
  localparam int RESULT_W = 66;

  logic [RESULT_W-1:0] lane_result [PRICING_LANES];
  logic                side_valid [2];
  logic [RESULT_W-1:0] side_result [2];

  always_comb begin
    for (int lane = 0; lane < PRICING_LANES; lane++) begin
      lane_result[lane] = {result_spread[6*lane +: 6], result_level[2*lane +: 2],
                           result_exists[lane], result_saturated[lane],
                           result_price[32*lane +: 32], result_qty[24*lane +: 24]};
    end
    if (PRICING_LANES == 2) begin
      side_valid[0] = result_valid[0];
      side_valid[1] = result_valid[PRICING_LANES-1];
      side_result[0] = lane_result[0];
      side_result[1] = lane_result[PRICING_LANES-1];
    end else begin
      side_valid[0] = result_valid[0] & ~result_side[0];
      side_valid[1] = result_valid[0] & result_side[0];
      side_result[0] = lane_result[0];
      side_result[1] = lane_result[0];
    end
  end

  // side queues with bypass
  logic [RESULT_W-1:0] head [2];
  logic                have [2];
  logic                pair;

  assign pair = have[0] & have[1];

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [RESULT_W-1:0] queue [4];
    logic [1:0]          queue_read;
    logic [1:0]          queue_write;
    logic [2:0]          queue_count;
    logic                push;
    logic                pop;

    assign have[s] = (queue_count != 3'd0) | side_valid[s];
    assign head[s] = (queue_count != 3'd0) ? queue[queue_read] : side_result[s];
    assign push = side_valid[s] & ~(pair & (queue_count == 3'd0));
    assign pop = pair & (queue_count != 3'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_read <= 2'd0;
        queue_write <= 2'd0;
        queue_count <= 3'd0;
      end else begin
        queue_read <= queue_read + 2'(pop);
        queue_write <= queue_write + 2'(push);
        queue_count <= queue_count + 3'(push) - 3'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        queue[queue_write] <= side_result[s];
      end
    end
  end

  // A level that does not exist goes out as all zeros.
  logic [RESULT_W-1:0] bid;
  logic [RESULT_W-1:0] ask;
  logic [123:0]        beat;

  assign bid = head[0];
  assign ask = head[1];
  assign beat = {bid[65:60], bid[59:58],
                 bid[57], ask[57],
                 bid[57] & bid[56], ask[57] & ask[56],
                 bid[57] ? bid[55:0] : 56'd0,
                 ask[57] ? ask[55:0] : 56'd0};

  // FIFO storage
  logic [PTR_W:0] write_ptr;
  logic [PTR_W:0] quote_ptr;
  logic [PTR_W:0] book_ptr;
  logic [123:0]   storage [QUOTE_FIFO_DEPTH];

  for (genvar i = 0; i < QUOTE_FIFO_DEPTH; i++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (pair & (write_ptr[PTR_W-1:0] == PTR_W'(i))),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [123:0] entry;

    always_ff @(posedge gated_clk) begin
      entry <= beat;
    end

    assign storage[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else begin
      if (pair) begin
        write_ptr <= next_ptr(write_ptr);
      end
    end
  end

  // book reader
  assign book_valid = book_ptr != write_ptr;
  // An index past the last entry cannot occur and reads as zero.
  logic [123:0] quote_stored;

  always_comb begin
    book_beat = '0;
    quote_stored = '0;
    for (int i = 0; i < QUOTE_FIFO_DEPTH; i++) begin
      if (book_ptr[PTR_W-1:0] == PTR_W'(i)) begin
        book_beat = storage[i];
      end
      if (quote_ptr[PTR_W-1:0] == PTR_W'(i)) begin
        quote_stored = storage[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      book_ptr <= '0;
    end else begin
      if (book_taken) begin
        book_ptr <= next_ptr(book_ptr);
      end
    end
  end

  // response register
  logic         response_pending;
  logic [127:0] response_held;
  logic         load_response;

  assign response_accept = response_valid & ~response_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_pending <= 1'b0;
    end else if (response_accept) begin
      response_pending <= 1'b1;
    end else if (load_response) begin
      response_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_accept) begin
      response_held <= response_beat;
    end
  end

  // Quote port, popped on the port handshake itself. quote_ready only
  // enables the load, and the choice of the next beat is made without it,
  // because the port leaves little of the cycle.
  logic         quote_waiting;
  logic [123:0] quote_next;
  logic         in_packet;
  logic         output_free;
  logic         response_next;
  logic         quote_allowed;
  logic         load_quote;
  logic         output_response;
  logic         output_valid;

  assign quote_waiting = quote_ptr != write_ptr;
  assign quote_next = quote_waiting ? quote_stored : beat;
  assign output_free = ~output_valid | quote_ready;
  assign response_next = response_pending & ~in_packet;
  assign quote_allowed = ~response_next & (quote_waiting | pair)
                       & ~(~in_packet & readback_waiting & ~output_response);
  assign load_response = output_free & response_next;
  assign load_quote = output_free & quote_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      quote_ptr <= '0;
      in_packet <= 1'b0;
      output_response <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= load_response | load_quote;
        output_response <= load_response;
      end
      if (load_quote) begin
        quote_ptr <= next_ptr(quote_ptr);
        in_packet <= quote_next[117:116] != 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free & (response_next | quote_allowed)) begin
      quote_data <= response_next ? response_held : {BEAT_QUOTE, quote_next};
    end
  end

  // The port is closed from the first cycle of reset.
  assign quote_valid = output_valid & ~rst;
  assign readback_sent = quote_valid & quote_ready & output_response;
  assign packet_sent = quote_valid & quote_ready & ~output_response & (quote_data[117:116] == 2'd3);

  // credit, counting entries held by either reader and entries reserved for
  // spreads in flight
  logic [PTR_W:0]   quote_used;
  logic [PTR_W:0]   book_used;
  logic [PTR_W:0]   used;
  logic [PTR_W+1:0] reserved;
  logic [PTR_W+2:0] free;

  assign quote_used = distance(write_ptr, quote_ptr);
  assign book_used = distance(write_ptr, book_ptr);
  assign used = (quote_used > book_used) ? quote_used : book_used;
  assign free = (PTR_W+3)'(QUOTE_FIFO_DEPTH) - (PTR_W+3)'(used) - (PTR_W+3)'(reserved);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      credit_ok <= 1'b0;
    end else begin
      reserved <= reserved + (dispatch ? (PTR_W+2)'(4) : '0) - (PTR_W+2)'(pair);
      // Dispatches are at least two cycles apart, so a check against the
      // counts of this cycle is exact for the next dispatch.
      credit_ok <= ~free[PTR_W+2] & (free >= (PTR_W+3)'(4));
    end
  end

endmodule
