// Beat formats and pricing model of the testbench, written from the port specification
package seamount_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic        exists;
    logic        saturated;
    logic [31:0] price;
    logic [23:0] quantity;
  } level_t;

  typedef level_t [3:0] side_levels_t;

  localparam logic [3:0] TARGET_LADDER = 4'd0;
  localparam logic [3:0] TARGET_TRIGGER = 4'd1;
  localparam logic [3:0] TARGET_STAGING = 4'd2;
  localparam logic [3:0] TARGET_DEFINITION = 4'd3;
  localparam logic [3:0] TARGET_BOOK = 4'd4;
  localparam logic [3:0] TARGET_STATUS = 4'd5;

  // update stream beats

  function automatic logic [127:0] book_update(int instrument, int side, int level, longint quantity, longint price);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = 4'd1;
    beat[123:118] = 6'(instrument);
    beat[117] = 1'(side);
    beat[116:113] = 4'(level);
    beat[55:32] = 24'(quantity);
    beat[31:0] = 32'(price);
    return beat;
  endfunction

  function automatic logic [127:0] config_write(int target, int address, logic [63:0] data);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = 4'd2;
    beat[123:120] = 4'(target);
    beat[119:108] = 12'(address);
    beat[63:0] = data;
    return beat;
  endfunction

  function automatic logic [127:0] config_read(int target, int address, int tag);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = 4'd3;
    beat[123:120] = 4'(target);
    beat[119:108] = 12'(address);
    beat[107:100] = 8'(tag);
    return beat;
  endfunction

  function automatic logic [127:0] commit_beat(int spread);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = 4'd4;
    beat[123:118] = 6'(spread);
    return beat;
  endfunction

  // definition fields

  function automatic logic [31:0] leg_field(int instrument, bit sell, int ratio, int weight);
    return {16'(weight), 8'(ratio), sell, 6'(instrument), 1'b1};
  endfunction

  function automatic logic [63:0] divisor_word(int multiple, int divisor);
    return {40'd0, 16'(divisor), 8'(multiple)};
  endfunction

  function automatic bit is_priceable(logic [191:0] words);
    bit any_valid;
    logic [31:0] leg;
    any_valid = 0;
    for (int j = 0; j < 4; j++) begin
      leg = words[32*j +: 32];
      if (leg[0]) begin
        any_valid = 1;
        if (leg[15:8] == 0)
          return 0;
      end
    end
    return any_valid && words[135:128] != 0 && words[151:136] != 0;
  endfunction

  // word 3 as the commit forms it: reciprocal floor(2^50 / D) and the priceable bit
  function automatic logic [63:0] commit_word3(logic [191:0] words);
    logic [63:0] reciprocal;
    longint divisor;
    divisor = longint'(words[151:136]);
    reciprocal = (divisor == 0) ? 64'd0 : 64'((64'd1 << 50) / 64'(divisor));
    return {is_priceable(words), 12'd0, reciprocal[50:0]};
  endfunction

  // pricing

  // floor for the bid, ceil for the ask, then saturation to signed 32 bits
  function automatic level_t round_level(longint sum, longint divisor, bit ask, longint quantity);
    level_t level;
    longint quotient;
    longint remainder;
    quotient = sum / divisor;
    remainder = sum % divisor;
    if (remainder != 0 && !ask && sum < 0)
      quotient = quotient - 1;
    if (remainder != 0 && ask && sum > 0)
      quotient = quotient + 1;
    level.exists = 1;
    level.quantity = 24'(quantity);
    level.saturated = 0;
    if (quotient > 64'sd2147483647) begin
      level.price = 32'h7fff_ffff;
      level.saturated = 1;
    end else if (quotient < -64'sd2147483648) begin
      level.price = 32'h8000_0000;
      level.saturated = 1;
    end else begin
      level.price = 32'(quotient);
    end
    return level;
  endfunction

  // One side of a spread from the committed words and the first four ladder
  // levels of each leg. ladders holds 64-bit entries at ((leg*2 + side)*4 + level).
  function automatic side_levels_t price_side(logic [255:0] definition, logic [2047:0] ladders, bit ask);
    side_levels_t result;
    logic [31:0] leg;
    logic [63:0] entry;
    bit valid [4];
    longint sign [4];
    longint weight [4];
    longint folded [4][4];
    longint price [4][4];
    bit usable [4][4];
    int current [4];
    longint remaining [4];
    longint contracts;
    longint cumulative;
    longint lots;
    longint lots_before;
    longint smallest;
    longint sum;
    longint divisor;
    int multiple;
    int ladder_side;
    int next;
    bit ended;
    bit done;

    result = '0;
    if (!is_priceable(definition[191:0]))
      return result;
    multiple = int'(definition[135:128]);
    divisor = longint'(definition[151:136]);

    // fold each leg
    for (int j = 0; j < 4; j++) begin
      leg = definition[32*j +: 32];
      valid[j] = leg[0];
      sign[j] = leg[7] ? -1 : 1;
      weight[j] = longint'(leg[31:16]);
      contracts = longint'(leg[15:8]) * multiple;
      ladder_side = int'(ask ^ leg[7]);
      cumulative = 0;
      lots_before = 0;
      ended = 0;
      for (int l = 0; l < 4; l++) begin
        entry = ladders[((j*2 + ladder_side)*4 + l)*64 +: 64];
        price[j][l] = longint'($signed(entry[31:0]));
        if (entry[55:32] == 0)
          ended = 1;
        if (ended || !valid[j]) begin
          folded[j][l] = 0;
          usable[j][l] = 0;
        end else begin
          cumulative = cumulative + longint'(entry[55:32]);
          lots = cumulative / contracts;
          folded[j][l] = lots - lots_before;
          lots_before = lots;
          usable[j][l] = folded[j][l] != 0;
        end
      end
    end

    // first usable level of each leg
    for (int j = 0; j < 4; j++) begin
      current[j] = -1;
      remaining[j] = 0;
      if (valid[j]) begin
        for (int l = 3; l >= 0; l--)
          if (usable[j][l])
            current[j] = l;
        if (current[j] < 0)
          return result;
        remaining[j] = folded[j][current[j]];
      end
    end

    // walk
    for (int k = 0; k < 4; k++) begin
      smallest = -1;
      sum = 0;
      for (int j = 0; j < 4; j++)
        if (valid[j]) begin
          if (smallest < 0 || remaining[j] < smallest)
            smallest = remaining[j];
          sum = sum + sign[j] * weight[j] * price[j][current[j]];
        end
      result[k] = round_level(sum, divisor, ask, smallest);
      done = 0;
      for (int j = 0; j < 4; j++)
        if (valid[j]) begin
          remaining[j] = remaining[j] - smallest;
          if (remaining[j] == 0) begin
            next = -1;
            for (int l = 3; l > current[j]; l--)
              if (usable[j][l])
                next = l;
            if (next < 0)
              done = 1;
            else begin
              current[j] = next;
              remaining[j] = folded[j][next];
            end
          end
        end
      if (done)
        break;
    end
    return result;
  endfunction

  // dispatch order

  typedef int spread_list_t [$];

  // spreads of `pending` in the order the scheduler takes them, starting after `last`
  function automatic spread_list_t round_robin(logic [63:0] pending, int last);
    spread_list_t order;
    for (int step = 1; step <= 64; step++)
      if (pending[(last + step) % 64])
        order.push_back((last + step) % 64);
    return order;
  endfunction

  function automatic string spread_list_text(spread_list_t spreads);
    string text;
    text = "";
    foreach (spreads[i])
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", spreads[i])};
    return (text == "") ? "none" : text;
  endfunction

  // packets and book entries

  function automatic logic [511:0] packet_image(int spread, side_levels_t bid, side_levels_t ask);
    logic [511:0] image;
    for (int k = 0; k < 4; k++)
      image[128*k +: 128] = {4'h8, 6'(spread), 2'(k), bid[k].exists, ask[k].exists,
                             bid[k].saturated, ask[k].saturated, bid[k].price, bid[k].quantity,
                             ask[k].price, ask[k].quantity};
    return image;
  endfunction

  function automatic logic [511:0] empty_packet(int spread);
    return packet_image(spread, '0, '0);
  endfunction

  function automatic logic [63:0] bid_entry(logic [127:0] beat);
    return {6'd0, beat[113], beat[115], beat[79:56], beat[111:80]};
  endfunction

  function automatic logic [63:0] ask_entry(logic [127:0] beat);
    return {6'd0, beat[112], beat[114], beat[23:0], beat[55:24]};
  endfunction

  // snapshot layout: beat k holds the bid entry of level k over the ask entry
  function automatic logic [511:0] book_image(logic [511:0] packet);
    logic [511:0] image;
    for (int k = 0; k < 4; k++)
      image[128*k +: 128] = {bid_entry(packet[128*k +: 128]), ask_entry(packet[128*k +: 128])};
    return image;
  endfunction

  // bid price, bid quantity, ask price, ask quantity of one quote level
  function automatic string level_text(logic [127:0] beat);
    string text;
    text = "";
    if (beat[115])
      text = {text, $sformatf("bid %0d x %0d%s", $signed(beat[111:80]), beat[79:56], beat[113] ? " sat" : "")};
    else
      text = {text, "bid -"};
    if (beat[114])
      text = {text, $sformatf(", ask %0d x %0d%s", $signed(beat[55:24]), beat[23:0], beat[112] ? " sat" : "")};
    else
      text = {text, ", ask -"};
    return text;
  endfunction

  function automatic string packet_text(logic [511:0] image);
    string text;
    text = "";
    for (int k = 0; k < 4; k++)
      text = {text, $sformatf("\n      level %0d: %s   (%032h)", k, level_text(image[128*k +: 128]), image[128*k +: 128])};
    return text;
  endfunction

  function automatic string book_text(logic [511:0] image);
    string text;
    text = "";
    for (int k = 0; k < 4; k++)
      text = {text, $sformatf("\n      level %0d: bid %016h ask %016h", k, image[128*k+64 +: 64], image[128*k +: 64])};
    return text;
  endfunction

  // ------------------------------------------------------------------
  // bench limits

  // Each reset passes a three-stage synchronizer and a registered port, so a
  // port may still move on the first 4 edges after its reset pin falls.
  localparam int CORE_GRACE = 4;
  localparam int HOST_GRACE = 4;
  localparam int CLEAR_CYCLES = 256;
  // A packet is checked exactly when its spread's inputs have not changed for
  // this many cycles of quote_ready high, longer than any fetch and FIFO wait.
  localparam int EXACT_WINDOW = 256;
  localparam int MAX_ERRORS = 20;
  localparam int HOST_TIMEOUT = 4000;
  // cycles the bench allows a read to form its response before it counts the packets sent ahead of it
  localparam int READ_ALLOWANCE = 12;
  // cycles after a commit before the bench takes a quiet quote stream as idle
  localparam int COMMIT_ALLOWANCE = 200;
  localparam real HOST_PERIOD_NS = 2.5;

  typedef enum int {READ_EXACT, READ_BOOK, READ_STATUS1, READ_LOOSE} read_kind_t;

  typedef struct {
    logic [3:0]  target;
    logic [11:0] address;
    logic [7:0]  tag;
    read_kind_t  kind;
    logic        error;
    logic [63:0] data;
    longint      cycle;
    real         time_ns;
    int          packets_after;
    longint      packets_before;
    longint      commit_cycle;
  } read_t;

  typedef struct {
    real          time_ns;
    logic [511:0] image;
  } history_t;

  typedef struct {
    int           spread;
    bit           whole;
    int           side;
    int           level;
    real          requested;
    real          answered;
    logic [511:0] image;
    logic [63:0]  entry;
    string        origin;
  } book_check_t;

  typedef struct {
    int           spread;
    int           status;
    real          requested;
    real          answered;
    logic [511:0] image;
  } host_response_t;

  // The model of the tables in stream order, and the checks of both output
  // streams. The bench samples every port half a cycle before the edge that
  // acts on it and hands the values to core_sample and host_sample.
  class scoreboard;

    string  test_name = "";
    real    period_ns = 1.149;
    int     errors = 0;
    bit     stop = 0;
    bit     trace = 0;
    int     max_errors = MAX_ERRORS;

    // model of the tables
    logic [63:0]  m_ladder [64][2][16];
    logic [63:0]  m_trigger [128];
    logic [63:0]  m_staging [3];
    bit           m_staging_known [3];
    logic [63:0]  m_def [64][4];
    logic [63:0]  m_leg_spreads [64];
    int           m_commits;
    int           m_unpriceable;
    int           m_dropped;
    int           m_bad;
    bit           m_triggered [64];
    logic [511:0] m_final [64];
    longint       m_touch [64];

    // read-backs
    read_t        reads_waiting [$];
    logic [127:0] response_log [$];
    logic [127:0] expected_response_log [$];
    bit           expected_response_known [$];
    bit           status1_exact = 0;
    int           expected_cancels = 0;

    // book history
    history_t     history [64][$];
    book_check_t  book_checks [$];
    real          reset_times [$];
    longint       book_checks_done = 0;

    // core side
    longint       cycle = 0;
    longint       progress = 0;
    longint       last_activity = 0;
    longint       last_upd_cycle = 0;
    longint       last_commit_cycle = -1000;
    real          clock_check_start = 0.0;
    bit           core_started = 0;
    bit           host_started = 0;
    longint       ladder_writes = 0;
    bit           upd_taken = 0;
    int           core_reset_edges = 0;
    bit           core_clearing = 0;
    int           clear_edges = 0;
    longint       clear_done_cycle = 0;
    longint       first_beat_after_clear = -1;
    real          core_fall_time = 0.0;
    real          core_rise_time = -1.0;
    real          core_fall_times [$];
    bit           last_quote_valid = 0;
    bit           last_quote_ready = 0;
    logic [127:0] last_quote_data = '0;
    bit           in_packet = 0;
    int           packet_spread = 0;
    int           packet_beats = 0;
    longint       packet_first_cycle = 0;
    logic [511:0] packet_buffer = '0;
    longint       packets_total = 0;
    longint       packets_since_reset = 0;
    longint       exact_checks = 0;
    longint       directed_checks = 0;
    longint       responses_total = 0;
    int           packet_count [64];
    bit           have_packet [64];
    logic [511:0] last_packet [64];
    longint       last_packet_end [64];
    longint       last_packet_start [64];
    longint       last_packet_cycle = 0;
    bit           packet_log_on = 0;
    longint       log_first_cycle [$];
    // spread of the last packet, the last one dispatched; 63 after a reset, so the search starts at 0
    int           last_sent_spread = 63;
    bit           order_log_on = 0;
    spread_list_t order_log;
    bit           expect_on [64];
    logic [511:0] expect_images [64][$];

    // host side
    longint       host_cycle = 0;
    int           host_reset_edges = 0;
    int           host_reset_count = 0;
    bit           host_outstanding = 0;
    bit           host_req_taken = 0;
    int           request_spread = 0;
    real          request_time = 0.0;
    longint       request_host_cycle = 0;
    longint       last_request_host_cycle = 0;
    longint       last_response_host_cycle = 0;
    int           response_beats = 0;
    int           response_status = 0;
    logic [511:0] response_image = '0;
    bit           host_timeout_reported = 0;
    longint       host_requests_total = 0;
    longint       host_complete_total = 0;
    int           snapshots_since_reset = 0;
    host_response_t host_responses [$];
    bit           last_resp_valid = 0;
    bit           last_resp_ready = 0;
    logic [130:0] last_resp_word = '0;

    function new(string name, real period);
      test_name = name;
      period_ns = period;
      for (int s = 0; s < 64; s++) begin
        packet_count[s] = 0;
        have_packet[s] = 0;
        last_packet[s] = empty_packet(s);
        last_packet_end[s] = 0;
        last_packet_start[s] = 0;
        expect_on[s] = 0;
      end
      model_reset();
    endfunction

    // reporting

    function real now_ns();
      return $realtime / 1ns;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR at %0.3f ns (%s): %s", now_ns(), test_name, message);
      if (errors >= max_errors)
        stop = 1;
    endfunction

    function void note(string message);
      $display("[%0.1f ns] %s", now_ns(), message);
    endfunction

    function void finish_run();
      $display("%s: %0d errors, %0d quote packets, %0d exact packet checks, %0d directed packet checks, %0d read-backs, %0d snapshots, %0d book checks",
               test_name, errors, packets_total, exact_checks, directed_checks, responses_total, host_complete_total, book_checks_done);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    // model of the tables

    function int bump(int value);
      return (value == 65535) ? value : value + 1;
    endfunction

    function logic [255:0] committed(int spread);
      return {m_def[spread][3], m_def[spread][2], m_def[spread][1], m_def[spread][0]};
    endfunction

    function logic [511:0] price_definition(int spread, logic [255:0] definition);
      logic [2047:0] ladders;
      int instrument;
      ladders = '0;
      for (int j = 0; j < 4; j++) begin
        instrument = int'(definition[32*j+1 +: 6]);
        for (int side = 0; side < 2; side++)
          for (int level = 0; level < 4; level++)
            ladders[((j*2 + side)*4 + level)*64 +: 64] = m_ladder[instrument][side][level];
      end
      return packet_image(spread, price_side(definition, ladders, 1'b0), price_side(definition, ladders, 1'b1));
    endfunction

    function logic [511:0] model_packet(int spread);
      return price_definition(spread, committed(spread));
    endfunction

    // pricing of the staged words as if they were committed to `spread` now
    function logic [511:0] model_packet_staged(int spread);
      logic [191:0] words;
      words = {m_staging[2], m_staging[1], m_staging[0]};
      return price_definition(spread, {commit_word3(words), words});
    endfunction

    function logic [63:0] consistent_trigger(int instrument);
      return m_leg_spreads[instrument];
    endfunction

    function void model_reset();
      for (int i = 0; i < 64; i++) begin
        for (int side = 0; side < 2; side++)
          for (int level = 0; level < 16; level++)
            m_ladder[i][side][level] = '0;
        for (int w = 0; w < 4; w++)
          m_def[i][w] = '0;
        m_leg_spreads[i] = '0;
        m_triggered[i] = 0;
        m_final[i] = '0;
        m_touch[i] = progress;
      end
      for (int i = 0; i < 128; i++)
        m_trigger[i] = '0;
      for (int w = 0; w < 3; w++) begin
        m_staging[w] = '0;
        m_staging_known[w] = 0;
      end
      m_commits = 0;
      m_unpriceable = 0;
      m_dropped = 0;
      m_bad = 0;
    endfunction

    // the final quote of a spread is its pricing when it was last set pending
    function void model_trigger(int spread);
      m_triggered[spread] = 1;
      m_final[spread] = model_packet(spread);
    endfunction

    function void apply_update(logic [127:0] beat);
      int instrument;
      int side;
      int level;
      logic [63:0] spreads;
      instrument = int'(beat[123:118]);
      side = int'(beat[117]);
      level = int'(beat[116:113]);
      m_ladder[instrument][side][level] = {8'd0, beat[55:32], beat[31:0]};
      ladder_writes++;
      if (level < 4) begin
        for (int s = 0; s < 64; s++)
          if (m_leg_spreads[instrument][s])
            m_touch[s] = progress;
        spreads = m_trigger[{instrument[5:0], side[0]}];
        for (int s = 0; s < 64; s++)
          if (spreads[s])
            model_trigger(s);
      end
    endfunction

    function void apply_write(logic [127:0] beat);
      int target;
      int address;
      target = int'(beat[123:120]);
      address = int'(beat[119:108]);
      if (target == 1 && address < 128)
        m_trigger[address] = beat[63:0];
      else if (target == 2 && address < 3) begin
        m_staging[address] = beat[63:0];
        m_staging_known[address] = 1;
      end else
        m_bad = bump(m_bad);
    endfunction

    function void apply_commit(int spread);
      logic [191:0] words;
      logic [31:0] leg;
      words = {m_staging[2], m_staging[1], m_staging[0]};
      m_def[spread][0] = m_staging[0];
      m_def[spread][1] = m_staging[1];
      m_def[spread][2] = m_staging[2];
      m_def[spread][3] = commit_word3(words);
      m_commits = bump(m_commits);
      if (!is_priceable(words))
        m_unpriceable = bump(m_unpriceable);
      for (int i = 0; i < 64; i++)
        m_leg_spreads[i][spread] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        leg = words[32*j +: 32];
        if (leg[0])
          m_leg_spreads[leg[6:1]][spread] = 1'b1;
      end
      m_touch[spread] = progress;
      model_trigger(spread);
    endfunction

    function logic [127:0] response_beat(read_t entry);
      return {4'h9, entry.target, entry.address, entry.tag, 35'd0, entry.error, entry.data};
    endfunction

    function void apply_read(logic [127:0] beat);
      read_t entry;
      int address;
      entry.target = beat[123:120];
      entry.address = beat[119:108];
      entry.tag = beat[107:100];
      entry.kind = READ_EXACT;
      entry.error = 0;
      entry.data = '0;
      entry.cycle = cycle;
      entry.time_ns = now_ns();
      entry.packets_after = 0;
      entry.packets_before = packets_since_reset;
      entry.commit_cycle = last_commit_cycle;
      address = int'(entry.address);
      case (entry.target)
        4'd0:
          if (address < 2048)
            entry.data = m_ladder[address[10:5]][address[4]][address[3:0]];
          else
            entry.error = 1;
        4'd1:
          if (address < 128)
            entry.data = m_trigger[address];
          else
            entry.error = 1;
        4'd2:
          if (address < 3) begin
            entry.data = m_staging[address];
            if (!m_staging_known[address])
              entry.kind = READ_LOOSE;
          end else
            entry.error = 1;
        4'd3:
          if (address < 256)
            entry.data = m_def[address[7:2]][address[1:0]];
          else
            entry.error = 1;
        4'd4:
          if (address < 512)
            entry.kind = READ_BOOK;
          else
            entry.error = 1;
        4'd5:
          if (address == 0)
            entry.data = {16'(m_bad), 16'(m_dropped), 16'(m_unpriceable), 16'(m_commits)};
          else if (address == 1) begin
            if (status1_exact)
              entry.data = {16'(expected_cancels), 16'(snapshots_since_reset), 32'(packets_since_reset)};
            else
              entry.kind = READ_STATUS1;
          end else
            entry.error = 1;
        default:
          entry.error = 1;
      endcase
      if (entry.error)
        m_bad = bump(m_bad);
      reads_waiting.push_back(entry);
      expected_response_log.push_back(response_beat(entry));
      expected_response_known.push_back(entry.kind == READ_EXACT);
    endfunction

    function void apply_beat(logic [127:0] beat);
      case (beat[127:124])
        4'd1: apply_update(beat);
        4'd2: apply_write(beat);
        4'd3: apply_read(beat);
        4'd4: begin
          last_commit_cycle = cycle;
          apply_commit(int'(beat[123:118]));
        end
        default: m_dropped = bump(m_dropped);
      endcase
    endfunction

    // book history

    function logic [63:0] book_entry_of(logic [511:0] image, int side, int level);
      return side ? image[128*level +: 64] : image[128*level + 64 +: 64];
    endfunction

    // A snapshot or book read must hold one pricing of its spread: the last one
    // whose packet left well before the request, or any later one. A core reset
    // before the request leaves only the cleared book and later pricings.
    function void check_book_records();
      book_check_t record;
      real low;
      int earlier;
      bit found;
      logic [511:0] candidate;
      for (int i = 0; i < book_checks.size(); i++) begin
        record = book_checks[i];
        low = record.requested - EXACT_WINDOW * period_ns;
        for (int r = 0; r < reset_times.size(); r++)
          if (reset_times[r] > low && reset_times[r] <= record.requested)
            low = reset_times[r];
        earlier = -1;
        for (int h = 0; h < history[record.spread].size(); h++)
          if (history[record.spread][h].time_ns <= low)
            earlier = h;
        found = 0;
        for (int h = 0; h < history[record.spread].size(); h++)
          if (h == earlier || history[record.spread][h].time_ns > low) begin
            candidate = history[record.spread][h].image;
            if (record.whole ? (candidate == record.image)
                             : (book_entry_of(candidate, record.side, record.level) == record.entry))
              found = 1;
          end
        book_checks_done++;
        if (!found) begin
          if (record.whole)
            fail($sformatf("%s of spread %0d (requested at %0.1f ns) is no pricing of that spread:%s\n    last packet:%s",
                           record.origin, record.spread, record.requested, book_text(record.image),
                           packet_text(last_packet[record.spread])));
          else
            fail($sformatf("%s of spread %0d side %0d level %0d (requested at %0.1f ns) gave %016h, no pricing of that spread has it; last packet:%s",
                           record.origin, record.spread, record.side, record.level, record.requested, record.entry,
                           packet_text(last_packet[record.spread])));
        end
      end
      book_checks.delete();
    endfunction

    // core side

    function void core_reset_edge(bit level);
      if (level)
        core_rise_time = now_ns();
      else begin
        core_fall_time = now_ns();
        core_fall_times.push_back(core_fall_time);
      end
    endfunction

    function void core_reset_takes_effect();
      real now;
      now = now_ns();
      core_started = 1;
      model_reset();
      reads_waiting.delete();
      in_packet = 0;
      packets_since_reset = 0;
      snapshots_since_reset = 0;
      last_sent_spread = 63;
      for (int s = 0; s < 64; s++) begin
        have_packet[s] = 0;
        last_packet[s] = empty_packet(s);
        history[s].push_back('{now, '0});
      end
      reset_times.push_back(now);
    endfunction

    function void check_quote_beat(logic [127:0] beat);
      logic [127:0] previous;
      if (!beat[115] && (beat[113] || beat[111:56] != 0))
        fail($sformatf("absent bid level carries data: %032h", beat));
      if (!beat[114] && (beat[112] || beat[55:0] != 0))
        fail($sformatf("absent ask level carries data: %032h", beat));
      if (beat[115] && beat[79:56] == 0)
        fail($sformatf("bid level with quantity 0: %032h", beat));
      if (beat[114] && beat[23:0] == 0)
        fail($sformatf("ask level with quantity 0: %032h", beat));
      if (packet_beats > 0) begin
        previous = packet_buffer[128*(packet_beats-1) +: 128];
        if (beat[115] && !previous[115])
          fail($sformatf("bid level %0d present after an absent level in spread %0d", packet_beats, packet_spread));
        if (beat[114] && !previous[114])
          fail($sformatf("ask level %0d present after an absent level in spread %0d", packet_beats, packet_spread));
      end
    endfunction

    function void packet_done();
      int s;
      logic [511:0] image;
      logic [511:0] expected;
      bit matched;
      s = packet_spread;
      image = packet_buffer;
      packets_total++;
      packets_since_reset++;
      packet_count[s]++;
      have_packet[s] = 1;
      last_packet[s] = image;
      last_packet_end[s] = cycle;
      last_packet_start[s] = packet_first_cycle;
      last_packet_cycle = cycle;
      history[s].push_back('{now_ns(), book_image(image)});
      if (packet_log_on)
        log_first_cycle.push_back(packet_first_cycle);
      last_sent_spread = s;
      if (order_log_on)
        order_log.push_back(s);
      for (int i = 0; i < reads_waiting.size(); i++)
        if (packet_first_cycle >= reads_waiting[i].cycle + READ_ALLOWANCE)
          reads_waiting[i].packets_after++;
      if (progress - m_touch[s] > EXACT_WINDOW) begin
        expected = model_packet(s);
        exact_checks++;
        if (image != expected)
          fail($sformatf("quote packet of spread %0d differs from the model (no input of the spread changed for %0d cycles)\n    received:%s\n    expected:%s",
                         s, EXACT_WINDOW, packet_text(image), packet_text(expected)));
      end
      if (expect_on[s]) begin
        matched = 0;
        for (int i = 0; i < expect_images[s].size(); i++)
          if (expect_images[s][i] == image)
            matched = 1;
        directed_checks++;
        if (!matched) begin
          if (expect_images[s].size() == 0)
            fail($sformatf("unexpected quote packet of spread %0d:%s", s, packet_text(image)));
          else
            fail($sformatf("quote packet of spread %0d matches none of its %0d allowed pricings\n    received:%s\n    expected:%s",
                           s, expect_images[s].size(), packet_text(image), packet_text(expect_images[s][expect_images[s].size()-1])));
        end
      end
    endfunction

    function void response_done(logic [127:0] beat);
      read_t entry;
      if (reads_waiting.size() == 0) begin
        if (core_reset_edges == 0)
          fail($sformatf("read-back response with no read outstanding: %032h", beat));
        return;
      end
      entry = reads_waiting.pop_front();
      responses_total++;
      response_log.push_back(beat);
      if (beat[123:120] != entry.target || beat[119:108] != entry.address || beat[107:100] != entry.tag) begin
        fail($sformatf("read-back response %032h does not answer the oldest read (target %0d address %0h tag %0h)",
                       beat, entry.target, entry.address, entry.tag));
        return;
      end
      if (beat[99:65] != 0)
        fail($sformatf("read-back response with bits 99:65 set: %032h", beat));
      if (beat[64] && beat[63:0] != 0)
        fail($sformatf("read-back error response with data: %032h", beat));
      if (entry.packets_after > 1)
        fail($sformatf("read-back response (target %0d address %0h, read in cycle %0d, %0d cycles after the last commit) came %0d cycles after the read, behind %0d quote packets that began %0d or more cycles after it",
                       entry.target, entry.address, entry.cycle, entry.cycle - entry.commit_cycle, cycle - entry.cycle,
                       entry.packets_after, READ_ALLOWANCE));
      case (entry.kind)
        READ_EXACT:
          if (beat[64] != entry.error || beat[63:0] != entry.data)
            fail($sformatf("read-back of target %0d address %0h: got error %0b data %016h, expected error %0b data %016h",
                           entry.target, entry.address, beat[64], beat[63:0], entry.error, entry.data));
        READ_LOOSE:
          if (beat[64])
            fail($sformatf("read-back of target %0d address %0h flagged as an error", entry.target, entry.address));
        READ_BOOK:
          if (beat[64])
            fail($sformatf("book read-back of address %0h flagged as an error", entry.address));
          else
            book_checks.push_back('{int'(entry.address[7:2]), 0, int'(entry.address[8]), int'(entry.address[1:0]),
                                    entry.time_ns, now_ns(), '0, beat[63:0], "book read-back"});
        READ_STATUS1:
          if (beat[64])
            fail("status address 1 read-back flagged as an error");
          else if (longint'(beat[31:0]) < entry.packets_before)
            fail($sformatf("status counts %0d quote packets, %0d had been received before the read", beat[31:0], entry.packets_before));
      endcase
    endfunction

    function void take_quote_beat(logic [127:0] beat);
      int level;
      int spread;
      if (beat[127:124] == 4'h8) begin
        level = int'(beat[117:116]);
        spread = int'(beat[123:118]);
        if (!in_packet) begin
          if (level != 0) begin
            fail($sformatf("quote packet of spread %0d starts with level %0d", spread, level));
            return;
          end
          in_packet = 1;
          packet_spread = spread;
          packet_beats = 0;
          packet_first_cycle = cycle;
        end else if (spread != packet_spread || level != packet_beats) begin
          fail($sformatf("beat %0d of the quote packet of spread %0d carries spread %0d level %0d", packet_beats, packet_spread, spread, level));
          in_packet = 0;
          return;
        end
        check_quote_beat(beat);
        packet_buffer[128*packet_beats +: 128] = beat;
        packet_beats++;
        if (packet_beats == 4) begin
          in_packet = 0;
          packet_done();
        end
      end else if (beat[127:124] == 4'h9) begin
        if (in_packet)
          fail($sformatf("read-back response inside the quote packet of spread %0d", packet_spread));
        response_done(beat);
      end else
        fail($sformatf("quote stream beat of type %0d: %032h", beat[127:124], beat));
    endfunction

    // one clk cycle, sampled half a cycle before the rising edge
    function void core_sample(bit rst_n, bit upd_valid, logic upd_ready_port, logic [127:0] upd_data,
                              logic quote_valid_port, bit quote_ready, logic [127:0] quote_data);
      bit upd_ready;
      bit quote_valid;
      upd_ready = (upd_ready_port === 1'b1);
      quote_valid = (quote_valid_port === 1'b1);
      cycle++;
      if (quote_ready)
        progress++;
      if (cycle == 10)
        clock_check_start = now_ns();
      if (cycle == 110 && (now_ns() - clock_check_start < 99.0 * period_ns || now_ns() - clock_check_start > 101.0 * period_ns))
        fail($sformatf("100 clk cycles took %0.3f ns, not %0.3f: the simulator's time precision is coarser than 1 ps",
                       now_ns() - clock_check_start, 100.0 * period_ns));

      // reset and clear
      if (!rst_n) begin
        core_reset_edges++;
        core_clearing = 0;
        if (core_reset_edges == CORE_GRACE + 1)
          core_reset_takes_effect();
        if (core_reset_edges > CORE_GRACE) begin
          if (upd_ready)
            fail("upd_ready high while rst_n is asserted");
          if (quote_valid)
            fail("quote_valid high while rst_n is asserted");
        end
      end else if (core_reset_edges != 0) begin
        core_reset_edges = 0;
        core_clearing = 1;
        clear_edges = 0;
      end
      if (rst_n && core_clearing) begin
        clear_edges++;
        if (quote_valid)
          fail("quote_valid high during the table clear");
        if (upd_ready) begin
          if (clear_edges <= CLEAR_CYCLES)
            fail($sformatf("upd_ready rose %0d cycles after rst_n ended, before the table clear could finish", clear_edges));
          core_clearing = 0;
          clear_done_cycle = cycle;
          first_beat_after_clear = -1;
        end else if (clear_edges == CLEAR_CYCLES + 64) begin
          fail("upd_ready still low 320 cycles after rst_n ended");
          core_clearing = 0;
        end
      end

      // outputs are judged once the first reset has acted
      if (!core_started) begin
        upd_taken = 0;
        return;
      end
      if ((core_reset_edges == 0 || core_reset_edges > CORE_GRACE) && $isunknown({upd_ready_port, quote_valid_port}))
        fail($sformatf("unknown control output: upd_ready %b, quote_valid %b", upd_ready_port, quote_valid_port));
      if (quote_valid && quote_ready && $isunknown(quote_data))
        fail($sformatf("quote beat with unknown bits: %032h", quote_data));

      // stream rules
      if (core_reset_edges == 0 && !core_clearing) begin
        if (last_quote_valid && !last_quote_ready && !(quote_valid && quote_data == last_quote_data))
          fail($sformatf("quote beat %032h withdrawn or changed before it was taken", last_quote_data));
        if (in_packet && quote_ready && !quote_valid)
          fail($sformatf("gap after beat %0d of the quote packet of spread %0d while quote_ready is high", packet_beats - 1, packet_spread));
      end

      // transfers at the coming edge
      upd_taken = upd_valid && upd_ready;
      if (trace && upd_taken)
        $display("cycle %0d: update beat %032h", cycle, upd_data);
      if (trace && quote_valid)
        $display("cycle %0d: quote beat  %032h%s", cycle, quote_data, quote_ready ? "" : " held, quote_ready low");
      if (upd_taken) begin
        last_activity = cycle;
        last_upd_cycle = cycle;
        if (first_beat_after_clear < 0)
          first_beat_after_clear = cycle;
        apply_beat(upd_data);
      end
      if (quote_valid)
        last_activity = cycle;
      if (quote_valid && quote_ready)
        take_quote_beat(quote_data);
      if (!rst_n || core_clearing)
        last_activity = cycle;
      if (core_reset_edges == CORE_GRACE + 1)
        in_packet = 0;

      last_quote_valid = quote_valid;
      last_quote_ready = quote_ready;
      last_quote_data = quote_data;
    endfunction

    // host side

    function bit core_blocks_host(bit rst_n, real now);
      if (!rst_n)
        return (now - core_fall_time) >= 4.0 * period_ns + 4.0 * HOST_PERIOD_NS;
      return core_rise_time >= core_fall_time && now >= core_rise_time && now < core_rise_time + CLEAR_CYCLES * period_ns;
    endfunction

    function bit core_reset_since(bit rst_n, real time_ns);
      if (!rst_n || core_clearing)
        return 1;
      for (int i = 0; i < core_fall_times.size(); i++)
        if (core_fall_times[i] >= time_ns)
          return 1;
      return 0;
    endfunction

    function void host_reset_takes_effect();
      host_started = 1;
      host_reset_count++;
      host_outstanding = 0;
      response_beats = 0;
    endfunction

    function void finish_response(int status);
      host_response_t record;
      host_outstanding = 0;
      last_response_host_cycle = host_cycle;
      record.spread = request_spread;
      record.status = status;
      record.requested = request_time;
      record.answered = now_ns();
      record.image = response_image;
      host_responses.push_back(record);
      if (status == 0) begin
        host_complete_total++;
        if (reset_times.size() == 0 || request_time > reset_times[reset_times.size()-1])
          snapshots_since_reset++;
        book_checks.push_back('{request_spread, 1, 0, 0, request_time, now_ns(), response_image, '0, "snapshot"});
      end
    endfunction

    function void take_response_beat(bit rst_n, logic [127:0] data, bit last, logic [1:0] status);
      if (response_beats == 0)
        response_status = int'(status);
      else if (int'(status) != response_status)
        fail($sformatf("host_resp_status changed from %0d to %0d within a response", response_status, status));
      if (status == 2'd1) begin
        if (!last || data != 0 || response_beats != 0)
          fail("an aborted response must be one beat with data 0 and host_resp_last high");
        if (!core_reset_since(rst_n, request_time - 4.0 * period_ns - 4.0 * HOST_PERIOD_NS))
          fail($sformatf("snapshot of spread %0d aborted without a core reset", request_spread));
        response_image = '0;
        finish_response(1);
      end else if (status == 2'd0) begin
        response_image[128*response_beats +: 128] = data;
        response_beats++;
        if (last != (response_beats == 4))
          fail($sformatf("host_resp_last %0b on beat %0d of a complete snapshot", last, response_beats - 1));
        if (response_beats == 4 || last)
          finish_response(0);
      end else begin
        fail($sformatf("host_resp_status %0d", status));
        host_outstanding = 0;
      end
    endfunction

    // one host_clk cycle, sampled half a cycle before the rising edge
    function void host_sample(bit rst_n, bit host_rst_n, bit req_valid, logic req_ready_port, logic [5:0] req_spread,
                              logic resp_valid_port, bit resp_ready, logic [127:0] resp_data, logic resp_last_port,
                              logic [1:0] resp_status);
      real now;
      bit req_ready;
      bit resp_valid;
      bit resp_last;
      now = now_ns();
      req_ready = (req_ready_port === 1'b1);
      resp_valid = (resp_valid_port === 1'b1);
      resp_last = (resp_last_port === 1'b1);
      host_cycle++;

      if (!host_rst_n) begin
        host_reset_edges++;
        if (host_reset_edges == HOST_GRACE + 1)
          host_reset_takes_effect();
        if (host_reset_edges > HOST_GRACE) begin
          if (req_ready)
            fail("host_req_ready high while host_rst_n is asserted");
          if (resp_valid)
            fail("host_resp_valid high while host_rst_n is asserted");
        end
      end else
        host_reset_edges = 0;

      if (!host_started) begin
        host_req_taken = 0;
        return;
      end
      if ((host_reset_edges == 0 || host_reset_edges > HOST_GRACE) && $isunknown({req_ready_port, resp_valid_port}))
        fail($sformatf("unknown control output: host_req_ready %b, host_resp_valid %b", req_ready_port, resp_valid_port));
      if (resp_valid && resp_ready && $isunknown({resp_status, resp_last_port, resp_data}))
        fail($sformatf("snapshot response beat with unknown bits: status %b last %b data %032h", resp_status, resp_last_port, resp_data));

      if (req_ready && core_blocks_host(rst_n, now))
        fail("host_req_ready high while the core is in reset or clearing its tables");

      if (host_reset_edges == 0) begin
        if (last_resp_valid && !last_resp_ready && !(resp_valid && {resp_status, resp_last, resp_data} == last_resp_word))
          fail("snapshot response beat withdrawn or changed before it was taken");
        if (resp_valid && !host_outstanding)
          fail("host_resp_valid high with no request outstanding");
        if (req_ready && host_outstanding)
          fail("host_req_ready high while a request is outstanding");
      end

      host_req_taken = req_valid && req_ready;
      if (resp_valid && resp_ready && host_outstanding)
        take_response_beat(rst_n, resp_data, resp_last, resp_status);
      if (host_req_taken) begin
        host_outstanding = 1;
        host_requests_total++;
        request_spread = int'(req_spread);
        request_time = now;
        request_host_cycle = host_cycle;
        last_request_host_cycle = host_cycle;
        response_beats = 0;
        host_timeout_reported = 0;
      end
      if (host_outstanding && host_cycle - request_host_cycle > HOST_TIMEOUT && !host_timeout_reported) begin
        fail($sformatf("no response to the snapshot request for spread %0d after %0d host cycles", request_spread, HOST_TIMEOUT));
        host_timeout_reported = 1;
      end

      last_resp_valid = resp_valid;
      last_resp_ready = resp_ready;
      last_resp_word = {resp_status, resp_last, resp_data};
    endfunction

    // expectations

    function void expect_only(int spread, logic [511:0] image);
      expect_on[spread] = 1;
      expect_images[spread].delete();
      expect_images[spread].push_back(image);
    endfunction

    function void expect_also(int spread, logic [511:0] image);
      expect_on[spread] = 1;
      expect_images[spread].push_back(image);
    endfunction

    function void expect_nothing(int spread);
      expect_on[spread] = 1;
      expect_images[spread].delete();
    endfunction

    function void expect_clear();
      for (int s = 0; s < 64; s++) begin
        expect_on[s] = 0;
        expect_images[s].delete();
      end
    endfunction

    // final quotes against the model, once the engine is idle
    function void check_final(string where);
      for (int s = 0; s < 64; s++)
        if (m_triggered[s] && !have_packet[s])
          fail($sformatf("%s: spread %0d was set pending but sent no quote packet", where, s));
        else if (!m_triggered[s] && have_packet[s])
          fail($sformatf("%s: spread %0d sent a quote packet but was never set pending", where, s));
        else if (m_triggered[s] && last_packet[s] != m_final[s])
          fail($sformatf("%s: final quote of spread %0d differs from the model\n    received:%s\n    expected:%s",
                         where, s, packet_text(last_packet[s]), packet_text(m_final[s])));
    endfunction

    // the status read-back of the last bench read, with counts it must not exceed
    function void check_status1(logic [127:0] beat);
      if (beat[31:0] != 32'(packets_since_reset))
        fail($sformatf("status counts %0d quote packets, %0d were received", beat[31:0], packets_since_reset));
      if (beat[47:32] > 16'(host_requests_total))
        fail($sformatf("status counts %0d complete snapshots for %0d requests", beat[47:32], host_requests_total));
      if (beat[63:48] > 16'(host_reset_count))
        fail($sformatf("status counts %0d cancelled requests for %0d host resets", beat[63:48], host_reset_count));
    endfunction

  endclass

endpackage
