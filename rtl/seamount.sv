// Seamount-IPE top
module seamount
  import seamount_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [127:0] upd_data,

  output logic         quote_valid,
  input  logic         quote_ready,
  output logic [127:0] quote_data,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [5:0]   host_req_spread,
  output logic         host_resp_valid,
  input  logic         host_resp_ready,
  output logic [127:0] host_resp_data,
  output logic         host_resp_last,
  output logic [1:0]   host_resp_status,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic rst;
  logic host_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst)
  );

  reset_sync u_host_reset (
    .clk       (host_clk),
    .rst_n_pin (host_rst_n),
    .rst       (host_rst)
  );

  // clear
  logic       clearing;
  logic       clear_write;
  logic [7:0] clear_address;

  // ingress to ladder, scheduler and configuration
  logic         ladder_write;
  logic [2:0]   ladder_write_bank;
  logic [7:0]   ladder_write_address;
  logic [63:0]  ladder_write_data;
  logic         hold_writes;
  logic         trigger_valid;
  logic [63:0]  trigger_spreads;
  logic         cfg_idle;
  logic         cfg_start;
  logic [127:0] cfg_beat;
  logic         dropped_beat;
  logic         readback_sent;
  logic         readback_waiting;

  // configuration accesses
  logic         cfg_ladder_read;
  logic [2:0]   cfg_ladder_bank;
  logic [7:0]   cfg_ladder_address;
  logic [63:0]  cfg_ladder_data;
  logic         cfg_trigger_read;
  logic         cfg_trigger_write;
  logic [6:0]   cfg_trigger_address;
  logic [63:0]  cfg_trigger_data;
  logic [63:0]  trigger_read_data;
  logic         definition_busy;
  logic         cfg_definition_read;
  logic         cfg_definition_write;
  logic [5:0]   cfg_definition_spread;
  logic [255:0] cfg_definition_data;
  logic         commit_valid;
  logic [5:0]   commit_spread;
  logic         cfg_book_read;
  logic         cfg_book_side;
  logic [7:0]   cfg_book_address;
  logic [63:0]  cfg_book_data;
  logic         response_valid;
  logic [127:0] response_beat;
  logic         response_accept;

  // dispatch and fetch
  logic         dispatch;
  logic [5:0]   dispatch_spread;
  logic         engine_ready;
  logic         credit_ok;
  logic [255:0] definition_read_data;
  logic         definition_valid;
  logic [255:0] definition;
  logic [5:0]   held_spread;
  logic         fetch_valid;
  logic [7:0]   fetch_banks;
  logic [63:0]  fetch_address;
  logic         fetch_grant;
  logic [511:0] bank_data;

  logic [PRICING_LANES*4-1:0]  slot_valid;
  logic [PRICING_LANES*12-1:0] slot_bank;
  logic [1:0]                  slot_level;

  // lane jobs and levels
  logic [PRICING_LANES-1:0]     job_valid;
  logic [5:0]                   job_spread;
  logic [PRICING_LANES-1:0]     job_side;
  logic                         job_priceable;
  logic [3:0]                   job_leg_valid;
  logic [3:0]                   job_leg_sell;
  logic [63:0]                  job_leg_weight;
  logic [63:0]                  job_leg_contracts;
  logic [15:0]                  job_tick_divisor;
  logic [50:0]                  job_reciprocal;
  logic [PRICING_LANES*4-1:0]   level_valid;
  logic [PRICING_LANES*8-1:0]   level_index;
  logic [PRICING_LANES*128-1:0] level_price;
  logic [PRICING_LANES*96-1:0]  level_qty;

  // lane results
  logic [PRICING_LANES-1:0]    result_valid;
  logic [PRICING_LANES*6-1:0]  result_spread;
  logic [PRICING_LANES-1:0]    result_side;
  logic [PRICING_LANES*2-1:0]  result_level;
  logic [PRICING_LANES-1:0]    result_exists;
  logic [PRICING_LANES-1:0]    result_saturated;
  logic [PRICING_LANES*32-1:0] result_price;
  logic [PRICING_LANES*24-1:0] result_qty;

  // book
  logic         book_valid;
  logic [123:0] book_beat;
  logic         book_taken;
  logic         packet_sent;

  // snapshot crossing
  logic         snapshot_request;
  logic [5:0]   snapshot_spread;
  logic         snapshot_accept;
  logic         snapshot_busy;
  logic         snapshot_data_valid;
  logic [1:0]   snapshot_data_level;
  logic [63:0]  snapshot_bid;
  logic [63:0]  snapshot_ask;
  logic [511:0] snapshot;
  logic         snapshot_served;
  logic         snapshot_cancelled;
  logic         host_request;
  logic         host_down;
  logic [5:0]   host_spread;
  logic         acknowledge;

  upd_ingress u_ingress (
    .clk                 (clk),
    .rst                 (rst),
    .clearing            (clearing),
    .upd_valid           (upd_valid),
    .upd_ready           (upd_ready),
    .upd_data            (upd_data),
    .hold_writes         (hold_writes),
    .ladder_write        (ladder_write),
    .ladder_bank         (ladder_write_bank),
    .ladder_address      (ladder_write_address),
    .ladder_data         (ladder_write_data),
    .trigger_valid       (trigger_valid),
    .trigger_spreads     (trigger_spreads),
    .cfg_trigger_read    (cfg_trigger_read),
    .cfg_trigger_write   (cfg_trigger_write),
    .cfg_trigger_address (cfg_trigger_address),
    .cfg_trigger_data    (cfg_trigger_data),
    .trigger_read_data   (trigger_read_data),
    .clear_write         (clear_write),
    .clear_address       (clear_address),
    .cfg_idle            (cfg_idle),
    .cfg_start           (cfg_start),
    .cfg_beat            (cfg_beat),
    .readback_sent       (readback_sent),
    .readback_waiting    (readback_waiting),
    .dropped_beat        (dropped_beat)
  );

  ladder_banks u_ladder (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .clear_write     (clear_write),
    .clear_address   (clear_address),
    .cfg_read        (cfg_ladder_read),
    .cfg_bank        (cfg_ladder_bank),
    .cfg_address     (cfg_ladder_address),
    .cfg_read_data   (cfg_ladder_data),
    .ingress_write   (ladder_write),
    .ingress_bank    (ladder_write_bank),
    .ingress_address (ladder_write_address),
    .write_data      (ladder_write_data),
    .hold_writes     (hold_writes),
    .fetch_valid     (fetch_valid),
    .fetch_banks     (fetch_banks),
    .fetch_address   (fetch_address),
    .fetch_grant     (fetch_grant),
    .bank_data       (bank_data)
  );

  spread_scheduler u_scheduler (
    .clk              (clk),
    .rst              (rst),
    .trigger_valid    (trigger_valid),
    .trigger_spreads  (trigger_spreads),
    .commit_valid     (commit_valid),
    .commit_spread    (commit_spread),
    .engine_ready     (engine_ready),
    .credit_ok        (credit_ok),
    .definition_busy  (definition_busy),
    .readback_waiting (readback_waiting),
    .dispatch         (dispatch),
    .dispatch_spread  (dispatch_spread)
  );

  def_table u_def (
    .clk               (clk),
    .rst               (rst),
    .dispatch          (dispatch),
    .dispatch_spread   (dispatch_spread),
    .cfg_read          (cfg_definition_read),
    .cfg_write         (cfg_definition_write),
    .cfg_spread        (cfg_definition_spread),
    .cfg_write_data    (cfg_definition_data),
    .clear_write       (clear_write),
    .clear_address     (clear_address),
    .read_data         (definition_read_data),
    .definition_valid  (definition_valid),
    .definition        (definition),
    .held_spread       (held_spread)
  );

  leg_fetch u_fetch (
    .clk               (clk),
    .rst               (rst),
    .definition_valid  (definition_valid),
    .read_data         (definition_read_data),
    .definition        (definition),
    .held_spread       (held_spread),
    .engine_ready      (engine_ready),
    .fetch_valid       (fetch_valid),
    .fetch_banks       (fetch_banks),
    .fetch_address     (fetch_address),
    .fetch_grant       (fetch_grant),
    .slot_valid        (slot_valid),
    .slot_bank         (slot_bank),
    .slot_level        (slot_level),
    .job_valid         (job_valid),
    .job_spread        (job_spread),
    .job_side          (job_side),
    .job_priceable     (job_priceable),
    .job_leg_valid     (job_leg_valid),
    .job_leg_sell      (job_leg_sell),
    .job_leg_weight    (job_leg_weight),
    .job_leg_contracts (job_leg_contracts),
    .job_tick_divisor  (job_tick_divisor),
    .job_reciprocal    (job_reciprocal)
  );

  leg_crossbar u_xbar (
    .clk         (clk),
    .rst         (rst),
    .bank_data   (bank_data),
    .slot_valid  (slot_valid),
    .slot_bank   (slot_bank),
    .slot_level  (slot_level),
    .level_valid (level_valid),
    .level_index (level_index),
    .level_price (level_price),
    .level_qty   (level_qty)
  );

  // pricing lanes: lane 0 prices the bid side, or both sides with one lane
  pricing_lane u_lane0 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .job_valid         (job_valid[0]),
    .job_spread        (job_spread),
    .job_side          (job_side[0]),
    .job_priceable     (job_priceable),
    .job_leg_valid     (job_leg_valid),
    .job_leg_sell      (job_leg_sell),
    .job_leg_weight    (job_leg_weight),
    .job_leg_contracts (job_leg_contracts),
    .job_tick_divisor  (job_tick_divisor),
    .job_reciprocal    (job_reciprocal),
    .level_valid       (level_valid[3:0]),
    .level_index       (level_index[7:0]),
    .level_price       (level_price[127:0]),
    .level_qty         (level_qty[95:0]),
    .result_valid      (result_valid[0]),
    .result_spread     (result_spread[5:0]),
    .result_side       (result_side[0]),
    .result_level      (result_level[1:0]),
    .result_exists     (result_exists[0]),
    .result_saturated  (result_saturated[0]),
    .result_price      (result_price[31:0]),
    .result_qty        (result_qty[23:0])
  );

  if (PRICING_LANES == 2) begin : g_lane1
    pricing_lane u_lane1 (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .job_valid         (job_valid[PRICING_LANES-1]),
      .job_spread        (job_spread),
      .job_side          (job_side[PRICING_LANES-1]),
      .job_priceable     (job_priceable),
      .job_leg_valid     (job_leg_valid),
      .job_leg_sell      (job_leg_sell),
      .job_leg_weight    (job_leg_weight),
      .job_leg_contracts (job_leg_contracts),
      .job_tick_divisor  (job_tick_divisor),
      .job_reciprocal    (job_reciprocal),
      .level_valid       (level_valid[PRICING_LANES*4-1 -: 4]),
      .level_index       (level_index[PRICING_LANES*8-1 -: 8]),
      .level_price       (level_price[PRICING_LANES*128-1 -: 128]),
      .level_qty         (level_qty[PRICING_LANES*96-1 -: 96]),
      .result_valid      (result_valid[PRICING_LANES-1]),
      .result_spread     (result_spread[PRICING_LANES*6-1 -: 6]),
      .result_side       (result_side[PRICING_LANES-1]),
      .result_level      (result_level[PRICING_LANES*2-1 -: 2]),
      .result_exists     (result_exists[PRICING_LANES-1]),
      .result_saturated  (result_saturated[PRICING_LANES-1]),
      .result_price      (result_price[PRICING_LANES*32-1 -: 32]),
      .result_qty        (result_qty[PRICING_LANES*24-1 -: 24])
    );
  end

  book_writer u_book (
    .clk                 (clk),
    .rst                 (rst),
    .clear_write         (clear_write),
    .clear_address       (clear_address),
    .cfg_read            (cfg_book_read),
    .cfg_side            (cfg_book_side),
    .cfg_address         (cfg_book_address),
    .cfg_read_data       (cfg_book_data),
    .write_valid         (book_valid),
    .write_beat          (book_beat),
    .write_taken         (book_taken),
    .snapshot_request    (snapshot_request),
    .snapshot_spread     (snapshot_spread),
    .snapshot_accept     (snapshot_accept),
    .snapshot_busy       (snapshot_busy),
    .snapshot_data_valid (snapshot_data_valid),
    .snapshot_data_level (snapshot_data_level),
    .snapshot_bid        (snapshot_bid),
    .snapshot_ask        (snapshot_ask)
  );

  quote_out u_quote (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .result_valid     (result_valid),
    .result_spread    (result_spread),
    .result_side      (result_side),
    .result_level     (result_level),
    .result_exists    (result_exists),
    .result_saturated (result_saturated),
    .result_price     (result_price),
    .result_qty       (result_qty),
    .dispatch         (dispatch),
    .credit_ok        (credit_ok),
    .readback_waiting (readback_waiting),
    .response_valid   (response_valid),
    .response_beat    (response_beat),
    .response_accept  (response_accept),
    .readback_sent    (readback_sent),
    .book_valid       (book_valid),
    .book_beat        (book_beat),
    .book_taken       (book_taken),
    .quote_valid      (quote_valid),
    .quote_ready      (quote_ready),
    .quote_data       (quote_data),
    .packet_sent      (packet_sent)
  );

  snapshot_engine u_snapshot (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .clearing            (clearing),
    .host_request        (host_request),
    .host_down           (host_down),
    .host_spread         (host_spread),
    .acknowledge         (acknowledge),
    .snapshot_request    (snapshot_request),
    .snapshot_spread     (snapshot_spread),
    .snapshot_accept     (snapshot_accept),
    .snapshot_busy       (snapshot_busy),
    .snapshot_data_valid (snapshot_data_valid),
    .snapshot_data_level (snapshot_data_level),
    .snapshot_bid        (snapshot_bid),
    .snapshot_ask        (snapshot_ask),
    .snapshot            (snapshot),
    .served              (snapshot_served),
    .cancelled           (snapshot_cancelled)
  );

  host_port u_host (
    .host_clk         (host_clk),
    .host_rst         (host_rst),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_spread  (host_req_spread),
    .host_resp_valid  (host_resp_valid),
    .host_resp_ready  (host_resp_ready),
    .host_resp_data   (host_resp_data),
    .host_resp_last   (host_resp_last),
    .host_resp_status (host_resp_status),
    .request          (host_request),
    .host_down        (host_down),
    .spread           (host_spread),
    .acknowledge      (acknowledge),
    .core_down        (clearing),
    .snapshot         (snapshot)
  );

  cfg_engine u_cfg (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .clearing             (clearing),
    .clear_write          (clear_write),
    .clear_address        (clear_address),
    .start                (cfg_start),
    .beat                 (cfg_beat),
    .idle                 (cfg_idle),
    .hold_writes          (hold_writes),
    .ladder_read          (cfg_ladder_read),
    .ladder_bank          (cfg_ladder_bank),
    .ladder_address       (cfg_ladder_address),
    .ladder_data          (cfg_ladder_data),
    .trigger_read         (cfg_trigger_read),
    .trigger_write        (cfg_trigger_write),
    .trigger_address      (cfg_trigger_address),
    .trigger_data         (cfg_trigger_data),
    .trigger_read_data    (trigger_read_data),
    .definition_busy      (definition_busy),
    .definition_read      (cfg_definition_read),
    .definition_write     (cfg_definition_write),
    .definition_spread    (cfg_definition_spread),
    .definition_data      (cfg_definition_data),
    .definition_read_data (definition_read_data),
    .commit_valid         (commit_valid),
    .commit_spread        (commit_spread),
    .book_read            (cfg_book_read),
    .book_side            (cfg_book_side),
    .book_address         (cfg_book_address),
    .book_read_data       (cfg_book_data),
    .response_valid       (response_valid),
    .response_beat        (response_beat),
    .response_accept      (response_accept),
    .dropped_beat         (dropped_beat),
    .packet_sent          (packet_sent),
    .snapshot_served      (snapshot_served),
    .snapshot_cancelled   (snapshot_cancelled)
  );

  // The scan chains are stitched in the layout.
  assign scan_out = 8'd0;

endmodule
