// Stimulus and test runs of the testbench
package seamount_tb_tests;
  timeunit 1ns;
  timeprecision 1ps;
  import seamount_tb_pkg::*;

  localparam int LANES = seamount_pkg::PRICING_LANES;
  localparam int LATENCY_LIMIT = 24;
  localparam int UPD_TIMEOUT = 6000;
  localparam int BROADCAST = 0;
  localparam logic [63:0] SMALL_MARKET = 64'h0000_0002_0002_0220;

  // Drives the ports through `vif` at rising edges and leaves every check to
  // the scoreboard. Each +test=NAME run is one task below.
  class bench;

    virtual seamount_tb_if vif;
    scoreboard board;
    string test_name;
    real period_ns;

    function new(virtual seamount_tb_if ports, scoreboard scores, string name, int seed, real period);
      vif = ports;
      board = scores;
      test_name = name;
      period_ns = period;
      rng = rng ^ (64'(seed) * 64'h0000_0100_0000_01b3);
      host_rng = host_rng ^ 64'(seed);
      void'(next_random());
    endfunction

    function void fatal(string message);
      board.fail(message);
      board.finish_run();
    endfunction

    // random numbers (xorshift, so every simulator draws the same stimulus)

    logic [63:0] rng = 64'h9e37_79b9_7f4a_7c15;
    logic [63:0] host_rng = 64'h2545_f491_4f6c_dd1d;

    function logic [63:0] next_random();
      rng ^= rng << 13;
      rng ^= rng >> 7;
      rng ^= rng << 17;
      return rng;
    endfunction

    function int pick(int n);
      return int'(next_random() % 64'(n));
    endfunction

    function int between(int low, int high);
      return low + pick(high - low + 1);
    endfunction

    function bit chance(int percent);
      return pick(100) < percent;
    endfunction

    function bit host_coin(int percent);
      host_rng ^= host_rng << 13;
      host_rng ^= host_rng >> 7;
      host_rng ^= host_rng << 17;
      return (host_rng % 100) < 64'(percent);
    endfunction

    // ------------------------------------------------------------------
    // snapshot requests

    int quote_mode = 0;
    int host_ready_mode = 0;
    int host_jobs [$];

    // issues queued snapshot requests one at a time, holding valid through resets
    task host_agent();
      int waited;
      forever begin
        @(posedge vif.host_clk);
        if (host_jobs.size() != 0) begin
          vif.host_req_spread <= 6'(host_jobs[0]);
          vif.host_req_valid <= 1'b1;
          waited = 0;
          do begin
            @(posedge vif.host_clk);
            waited++;
            if (waited == 20000)
              fatal($sformatf("host_req_ready stayed low for 20000 host cycles (request for spread %0d)", host_jobs[0]));
          end while (!board.host_req_taken);
          void'(host_jobs.pop_front());
          vif.host_req_valid <= 1'b0;
          while (board.host_outstanding)
            @(posedge vif.host_clk);
        end
      end
    endtask

    // ------------------------------------------------------------------
    // stimulus tasks (called at a rising clk edge)

    task idle(int cycles);
      repeat (cycles) @(posedge vif.clk);
    endtask

    task send(logic [127:0] beat);
      int waited;
      vif.upd_data <= beat;
      vif.upd_valid <= 1'b1;
      waited = 0;
      do begin
        @(posedge vif.clk);
        waited++;
        if (waited == UPD_TIMEOUT)
          fatal($sformatf("upd_ready stayed low for %0d cycles with beat %032h waiting", UPD_TIMEOUT, beat));
      end while (!board.upd_taken);
      vif.upd_valid <= 1'b0;
    endtask

    task send_gap(logic [127:0] beat, int max_gap);
      if (max_gap > 0)
        idle(pick(max_gap + 1));
      send(beat);
    endtask

    int read_tag = 0;

    task read(int target, int address);
      read_tag = (read_tag + 1) % 256;
      send(config_read(target, address, read_tag));
    endtask

    task set_level(int instrument, int side, int level, longint quantity, longint price);
      send(book_update(instrument, side, level, quantity, price));
    endtask

    task set_trigger(int instrument, int side, logic [63:0] spreads);
      send(config_write(TARGET_TRIGGER, {instrument[5:0], side[0]}, spreads));
    endtask

    task stage(logic [127:0] legs, int multiple, int divisor);
      send(config_write(TARGET_STAGING, 0, legs[63:0]));
      send(config_write(TARGET_STAGING, 1, legs[127:64]));
      send(config_write(TARGET_STAGING, 2, divisor_word(multiple, divisor)));
    endtask

    task define(int spread, logic [127:0] legs, int multiple, int divisor);
      stage(legs, multiple, divisor);
      send(commit_beat(spread));
    endtask

    // sets the spread's bit in the trigger entries of both sides of its legs
    task add_triggers(int spread, logic [127:0] legs);
      logic [31:0] leg;
      logic [63:0] mask;
      for (int j = 0; j < 4; j++) begin
        leg = legs[32*j +: 32];
        if (leg[0])
          for (int side = 0; side < 2; side++) begin
            mask = board.m_trigger[{leg[6:1], side[0]}];
            if (!mask[spread]) begin
              mask[spread] = 1'b1;
              set_trigger(int'(leg[6:1]), side, mask);
            end
          end
      end
    endtask

    task wait_core_ready();
      int waited;
      waited = 0;
      do begin
        @(posedge vif.clk);
        waited++;
        if (waited == 3000)
          fatal("the core did not leave reset and clear within 3000 cycles");
      end while (!vif.rst_n || board.core_reset_edges != 0 || board.core_clearing);
    endtask

    task wait_host_done(int limit = 20000);
      int waited;
      waited = 0;
      while (host_jobs.size() != 0 || board.host_outstanding || vif.host_req_valid) begin
        @(posedge vif.clk);
        waited++;
        if (waited == limit)
          fatal($sformatf("snapshot requests still open after %0d cycles", limit));
      end
    endtask

    // no beat on either stream for `quiet` cycles, and none of the time a commit may take
    task wait_idle(int quiet = 200, int limit = 40000);
      longint start;
      start = board.cycle;
      wait_host_done(limit);
      while (board.cycle - board.last_activity < quiet || board.cycle - board.last_commit_cycle < COMMIT_ALLOWANCE) begin
        @(posedge vif.clk);
        if (board.cycle - start > limit)
          fatal($sformatf("the engine did not go idle within %0d cycles", limit));
      end
    endtask

    task wait_packets(int spread, int count, int limit = 4000);
      int waited;
      waited = 0;
      while (board.packet_count[spread] < count) begin
        @(posedge vif.clk);
        waited++;
        if (waited == limit)
          fatal($sformatf("no quote packet of spread %0d within %0d cycles", spread, limit));
      end
    endtask

    task wait_total(longint count, int limit = 20000);
      int waited;
      waited = 0;
      while (board.packets_total < count) begin
        @(posedge vif.clk);
        waited++;
        if (waited == limit)
          fatal($sformatf("only %0d of %0d quote packets within %0d cycles", board.packets_total, count, limit));
      end
    endtask

    task snapshot(int spread);
      host_jobs.push_back(spread);
      wait_host_done();
    endtask

    // resets at an arbitrary point of the clock cycle
    task core_reset_pulse(int cycles = 8);
      #((0.05 + 0.9 * real'(pick(1000)) / 1000.0) * period_ns * 1ns);
      vif.rst_n = 1'b0;
      #(cycles * period_ns * 1ns);
      vif.rst_n = 1'b1;
    endtask

    task host_reset_pulse(int cycles = 8);
      #((0.05 + 0.9 * real'(pick(1000)) / 1000.0) * HOST_PERIOD_NS * 1ns);
      vif.host_rst_n = 1'b0;
      #(cycles * HOST_PERIOD_NS * 1ns);
      vif.host_rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // checkpoints

    task settle(string where);
      quote_mode = 0;
      wait_idle();
      board.check_final(where);
      board.check_book_records();
    endtask

    // status address 1 as counted by the bench, once everything has been sent
    task read_status_exact(int cancels);
      board.expected_cancels = cancels;
      board.status1_exact = 1;
      read(TARGET_STATUS, 1);
      board.status1_exact = 0;
      read(TARGET_STATUS, 0);
    endtask

    // ------------------------------------------------------------------
    // a market of crack and inter-commodity spreads, legs in distinct groups

    logic [127:0] plan_legs [64];
    int           plan_multiple [64];
    int           plan_divisor [64];
    int           plan_base [64];
    int           plan_step [64];

    function void plan_market();
      int crude;
      int gasoline;
      int heat;
      int other;
      for (int i = 0; i < 64; i++) begin
        case (i / 16)
          0: begin plan_base[i] = 7000 + 40 * i; plan_step[i] = 1; end
          1: begin plan_base[i] = 24000 + 150 * (i - 16); plan_step[i] = 5; end
          2: begin plan_base[i] = 26000 + 120 * (i - 32); plan_step[i] = 5; end
          default: begin plan_base[i] = 9000 + 60 * (i - 48); plan_step[i] = 2; end
        endcase
      end
      // instrument 0 feeds no leg: its bid side triggers every spread
      for (int s = 0; s < 60; s++) begin
        crude = between(1, 11);
        gasoline = 16 + pick(12);
        heat = 32 + pick(12);
        other = 48 + pick(12);
        plan_multiple[s] = 1;
        case (s % 5)
          0, 1: begin
            plan_legs[s] = {32'd0, leg_field(heat, 0, 1, 42), leg_field(gasoline, 0, 2, 84), leg_field(crude, 1, 3, 300)};
            plan_divisor[s] = 300;
            plan_multiple[s] = 1 + (s % 2);
          end
          2: begin
            plan_legs[s] = {64'd0, leg_field(heat, 1, 1, 42), leg_field(gasoline, 0, 1, 42)};
            plan_divisor[s] = 42;
          end
          3: begin
            plan_legs[s] = {32'd0, leg_field(heat, 0, 2, 84), leg_field(gasoline, 0, 3, 126), leg_field(crude, 1, 5, 500)};
            plan_divisor[s] = 500;
          end
          default: begin
            plan_legs[s] = {leg_field(other, 1, 1, 50), leg_field(heat, 0, 1, 42), leg_field(gasoline, 0, 1, 42), leg_field(crude, 1, 2, 200)};
            plan_divisor[s] = 100;
          end
        endcase
      end
      // spreads 60 to 63 use instruments 12 to 15 of each group alone
      plan_legs[60] = {32'd0, leg_field(44, 0, 1, 42), leg_field(28, 0, 2, 84), leg_field(12, 1, 3, 300)};
      plan_multiple[60] = 1;
      plan_divisor[60] = 300;
      plan_legs[61] = {leg_field(61, 1, 1, 50), leg_field(45, 0, 1, 42), leg_field(29, 0, 1, 42), leg_field(13, 1, 2, 200)};
      plan_multiple[61] = 2;
      plan_divisor[61] = 100;
      plan_legs[62] = {64'd0, leg_field(30, 1, 1, 10), leg_field(14, 0, 2, 10)};
      plan_multiple[62] = 5;
      plan_divisor[62] = 1000;
      plan_legs[63] = {96'd0, leg_field(15, 0, 1, 1)};
      plan_multiple[63] = 1;
      plan_divisor[63] = 1;
    endfunction

    function bit plan_uses(int spread, int instrument);
      logic [31:0] leg;
      for (int j = 0; j < 4; j++) begin
        leg = plan_legs[spread][32*j +: 32];
        if (leg[0] && int'(leg[6:1]) == instrument)
          return 1;
      end
      return 0;
    endfunction

    // ladder of one instrument: bids below and asks above its base price
    task load_instrument(int instrument, int depth);
      for (int level = 0; level < depth; level++)
        for (int side = 0; side < 2; side++)
          if (instrument == 14)
            // levels 0 to 2 below one lot of spread 62
            set_level(instrument, side, level, (level < 3) ? 3 : 1000, 5000 + (side ? 1 : -1) * (level + 1));
          else if (instrument == 30)
            // one lot of spread 62 on each level
            set_level(instrument, side, level, 5, 3000 + (side ? 1 : -1) * level);
          else
            set_level(instrument, side, level, between(5, 45),
                      plan_base[instrument] + (side ? 1 : -1) * (1 + level * plan_step[instrument]));
    endtask

    // loads the ladders, trigger entries and definitions of the spreads in `spreads`
    task load_market(logic [63:0] spreads, int depth = 4);
      logic [63:0] mask;
      bit used;
      for (int i = 1; i < 64; i++) begin
        used = 0;
        for (int s = 0; s < 64; s++)
          if (spreads[s] && plan_uses(s, i))
            used = 1;
        if (used)
          load_instrument(i, depth);
      end
      for (int i = 1; i < 64; i++) begin
        mask = '0;
        for (int s = 0; s < 64; s++)
          if (spreads[s] && plan_uses(s, i))
            mask[s] = 1'b1;
        if (mask != 0) begin
          set_trigger(i, 0, mask | board.m_trigger[{i[5:0], 1'b0}]);
          set_trigger(i, 1, mask | board.m_trigger[{i[5:0], 1'b1}]);
        end
      end
      set_trigger(BROADCAST, 0, spreads);
      for (int s = 0; s < 64; s++)
        if (spreads[s])
          define(s, plan_legs[s], plan_multiple[s], plan_divisor[s]);
    endtask

    // every spread listed by instrument 0's bid entry is set pending, and no price changes
    task broadcast();
      send(book_update(BROADCAST, 0, 0, between(1, 100), between(1, 1000)));
    endtask

    // ------------------------------------------------------------------
    // rate measurement

    task backlog_burst(output longint span, output int intervals);
      longint start_total;
      int first;
      board.packet_log_on = 1;
      first = board.log_first_cycle.size();
      start_total = board.packets_total;
      broadcast();
      wait_total(start_total + 64);
      span = board.log_first_cycle[first + 63] - board.log_first_cycle[first];
      intervals = 63;
      board.packet_log_on = 0;
    endtask

    // ------------------------------------------------------------------
    // latency of single updates into an idle engine

    int max_latency = 0;

    task latency_probe(int spread, int instrument, int side, int level, longint quantity, longint price);
      int prior;
      int latency;
      wait_idle(40);
      prior = board.packet_count[spread];
      send(book_update(instrument, side, level, quantity, price));
      board.expect_only(spread, board.model_packet(spread));
      wait_packets(spread, prior + 1);
      latency = int'(board.last_packet_end[spread] - board.last_upd_cycle);
      if (latency > max_latency)
        max_latency = latency;
      if (latency > LATENCY_LIMIT)
        board.fail($sformatf("update of instrument %0d side %0d level %0d: last beat of spread %0d presented %0d cycles after the update, over the specification's %0d",
                       instrument, side, level, spread, latency, LATENCY_LIMIT));
      wait_idle(40);
      if (board.packet_count[spread] != prior + 1)
        board.fail($sformatf("one update of instrument %0d side %0d level %0d into an idle engine gave %0d quote packets of spread %0d, the last ending %0d cycles after the update",
                             instrument, side, level, board.packet_count[spread] - prior, spread, board.last_packet_end[spread] - board.last_upd_cycle));
      board.expect_clear();
    endtask

    task latency_probes();
      logic [31:0] leg;
      int instrument;
      for (int s = 60; s < 64; s++)
        for (int j = 0; j < 4; j++) begin
          leg = plan_legs[s][32*j +: 32];
          if (leg[0]) begin
            instrument = int'(leg[6:1]);
            for (int side = 0; side < 2; side++) begin
              if (instrument == 14) begin
                latency_probe(s, instrument, side, 0, 3, 5000 + (side ? 3 : -3));
                latency_probe(s, instrument, side, 3, 998, 5000 + (side ? 7 : -7));
              end else if (instrument == 30) begin
                latency_probe(s, instrument, side, 0, 5, 3000 + (side ? 2 : -2));
                latency_probe(s, instrument, side, 3, 5, 3000 + (side ? 5 : -5));
              end else begin
                latency_probe(s, instrument, side, 0, between(5, 45), plan_base[instrument] + (side ? 2 : -2));
                latency_probe(s, instrument, side, 3, between(5, 45), plan_base[instrument] + (side ? 9 : -9) * plan_step[instrument]);
              end
            end
          end
        end
    endtask

    // ------------------------------------------------------------------
    // +test=workload: sustained load, rates and latency

    task test_workload();
      longint span;
      int intervals;
      longint total_span;
      int total_intervals;
      real spread_cycles;
      real update_cycles;
      real snapshot_cycles;
      longint window_start;
      longint window_end;
      longint writes_start;
      longint requests_start;
      int first;
      int packets;
      int writes;
      int snapshots;
      int lane_factor;

      lane_factor = (LANES == 1) ? 2 : 1;
      plan_market();
      load_market('1, 6);
      settle("market loaded");

      // backlog without ladder writes
      total_span = 0;
      total_intervals = 0;
      for (int burst = 0; burst < 3; burst++) begin
        backlog_burst(span, intervals);
        total_span += span;
        total_intervals += intervals;
        wait_idle(60);
      end
      spread_cycles = real'(total_span) / real'(total_intervals);

      // sustained book updates on levels 0 to 3
      board.packet_log_on = 1;
      first = board.log_first_cycle.size();
      broadcast();
      for (int i = 0; i < 1400; i++) begin
        int instrument;
        if (i == 64) begin
          window_start = board.cycle;
          writes_start = board.ladder_writes;
        end
        instrument = between(1, 59);
        if ((instrument % 16) >= 12)
          instrument = instrument - 4;
        send(book_update(instrument, pick(2), pick(4), between(5, 45),
                         plan_base[instrument] + (pick(2) ? 1 : -1) * (1 + pick(4) * plan_step[instrument])));
      end
      window_end = board.cycle;
      writes = int'(board.ladder_writes - writes_start);
      packets = 0;
      for (int i = first; i < board.log_first_cycle.size(); i++)
        if (board.log_first_cycle[i] > window_start && board.log_first_cycle[i] <= window_end)
          packets++;
      board.packet_log_on = 0;
      update_cycles = real'(window_end - window_start) / real'(packets);
      if (window_end - window_start > lane_factor * 4 * packets + writes + 16)
        board.fail($sformatf("%0d cycles for %0d spreads with %0d ladder writes: more than %0d cycles a spread plus one a write",
                       window_end - window_start, packets, writes, 4 * lane_factor));
      settle("after sustained updates");

      // backlog with snapshots running
      total_span = 0;
      total_intervals = 0;
      snapshots = 0;
      for (int burst = 0; burst < 3; burst++) begin
        longint start_total;
        longint taken;
        board.packet_log_on = 1;
        first = board.log_first_cycle.size();
        start_total = board.packets_total;
        requests_start = board.host_requests_total;
        for (int i = 0; i < 16; i++)
          host_jobs.push_back(pick(64));
        broadcast();
        wait_total(start_total + 64);
        taken = board.host_requests_total - requests_start;
        span = board.log_first_cycle[first + 63] - board.log_first_cycle[first];
        snapshots += int'(taken);
        if (span > lane_factor * 4 * 63 + 4 * taken + 8)
          board.fail($sformatf("backlog of 64 spreads took %0d cycles with %0d snapshots: more than 4 cycles a snapshot", span, taken));
        total_span += span;
        total_intervals += 63;
        board.packet_log_on = 0;
        wait_idle(60);
      end
      snapshot_cycles = real'(total_span) / real'(total_intervals);
      settle("after snapshots");

      // single updates into an idle engine
      latency_probes();
      settle("after latency probes");
      read_status_exact(0);
      settle("end of workload");

      $display("FIGURE spread_cycles %0.3f", spread_cycles);
      $display("FIGURE pricing_lanes %0d", LANES);
      $display("FIGURE quote_latency_cycles %0d", max_latency);
      $display("FIGURE spread_cycles_updates %0.3f", update_cycles);
      $display("FIGURE spread_cycles_snapshots %0.3f", snapshot_cycles);
      $display("sustained updates: %0d spreads in %0d cycles with %0d ladder writes; snapshots: %0d requests",
               packets, window_end - window_start, writes, snapshots);
      if (spread_cycles > 4.0 * lane_factor)
        board.fail($sformatf("backlogged rate %0.3f cycles per spread, the specification allows %0d with %0d lanes",
                       spread_cycles, 4 * lane_factor, LANES));
      if (max_latency > LATENCY_LIMIT)
        board.fail($sformatf("quote latency %0d cycles over the specification's %0d", max_latency, LATENCY_LIMIT));
    endtask

    // ------------------------------------------------------------------
    // +test=cases: worked examples and review cases, then the generated case files

    function level_t hand_level(longint price, longint quantity, bit saturated = 0);
      level_t level;
      level.exists = 1;
      level.saturated = saturated;
      level.price = 32'(price);
      level.quantity = 24'(quantity);
      return level;
    endfunction

    // a spread defined alone on an idle engine gives exactly this packet
    task priced_alone(int spread, logic [511:0] hand, string name);
      int prior;
      wait_idle(40);
      prior = board.packet_count[spread];
      send(commit_beat(spread));
      board.expect_only(spread, board.model_packet(spread));
      if (hand != board.model_packet(spread))
        board.fail($sformatf("%s: the bench model gives%s\n    the worked result is%s", name, packet_text(board.model_packet(spread)), packet_text(hand)));
      board.expect_also(spread, hand);
      wait_packets(spread, prior + 1);
      wait_idle(40);
      if (board.packet_count[spread] != prior + 1)
        board.fail($sformatf("%s: %0d packets for one commit", name, board.packet_count[spread] - prior));
      if (board.last_packet[spread] != hand)
        board.fail($sformatf("%s: received%s\n    expected%s", name, packet_text(board.last_packet[spread]), packet_text(hand)));
      board.expect_clear();
    endtask

    // backlogs of 16 spreads with four legs in one group, then with two
    task shared_group_rates();
      int lane_factor;
      int first;
      int crowd;
      longint start_total;
      real rate;
      logic [63:0] spreads;
      logic [127:0] legs;
      int base;
      lane_factor = (LANES == 1) ? 2 : 1;
      for (int i = 44; i < 64; i++)
        if (i != 54 && (i < 52 || i >= 56))
          for (int l = 0; l < 4; l++) begin
            set_level(i, 0, l, between(2, 20), 500 + 7 * i - l);
            set_level(i, 1, l, between(2, 20), 510 + 7 * i + l);
          end
      for (int l = 0; l < 4; l++)
        for (int i = 13; i < 16; i++) begin
          set_level(i, 0, l, between(2, 20), 300 + i - l);
          set_level(i, 1, l, between(2, 20), 310 + i + l);
        end
      for (int s = 32; s < 48; s++) begin
        base = (s % 3 == 0) ? 48 : (s % 3 == 1) ? 56 : 60;
        legs = {leg_field(base + 3, 1, 1, 3), leg_field(base + 2, 0, 1, 5), leg_field(base + 1, s % 2, 1, 7), leg_field(base, 0, 1, 11)};
        define(s, legs, 1, 10);
      end
      for (int s = 48; s < 64; s++) begin
        legs = {32'd0, leg_field(13 + s % 3, 1, 1, 9), leg_field(44 + (s + 1) % 4, 1, 1, 4), leg_field(44 + s % 4, 0, 1, 6)};
        define(s, legs, 1, 10);
      end
      settle("shared-group spreads");
      for (int set = 0; set < 2; set++) begin
        crowd = (set == 0) ? 4 : 2;
        spreads = (set == 0) ? 64'h0000_ffff_0000_0000 : 64'hffff_0000_0000_0000;
        set_trigger(BROADCAST, 0, spreads);
        board.packet_log_on = 1;
        first = board.log_first_cycle.size();
        start_total = board.packets_total;
        broadcast();
        wait_total(start_total + 16);
        board.packet_log_on = 0;
        rate = real'(board.log_first_cycle[first + 15] - board.log_first_cycle[first]) / 15.0;
        board.note($sformatf("backlog of spreads with %0d legs in one group: %0.2f cycles a spread", crowd, rate));
        if (rate > 4.0 * crowd * lane_factor)
          board.fail($sformatf("spreads with %0d legs in one group take %0.2f cycles each, the specification gives %0d",
                               crowd, rate, 4 * crowd * lane_factor));
        wait_idle(60);
      end
      set_trigger(BROADCAST, 0, 64'd0);
      settle("shared-group rates");
    endtask

    task directed_pricing();
      side_levels_t bid;
      side_levels_t ask;
      logic [127:0] legs;
      int latency;
      int prior;

      // 3:2:1 crack of the specification, 26.40 $/bbl
      set_level(1, 1, 0, 3, 8000);
      set_level(1, 0, 0, 3, 8000);
      set_level(17, 0, 0, 2, 25000);
      set_level(17, 1, 0, 2, 25000);
      set_level(33, 0, 0, 1, 26000);
      set_level(33, 1, 0, 1, 26000);
      stage({32'd0, leg_field(33, 0, 1, 42), leg_field(17, 0, 2, 84), leg_field(1, 1, 3, 300)}, 1, 300);
      bid = '0;
      ask = '0;
      bid[0] = hand_level(2640, 1);
      ask[0] = hand_level(2640, 1);
      priced_alone(1, packet_image(1, bid, ask), "3:2:1 crack");

      // sub-lot crude levels are folded (DR-01)
      foreach (bid[l]) begin
        set_level(2, 1, l, (l == 0) ? 2 : (l == 1) ? 4 : 3, 8000 + l);
        set_level(18, 0, l, 10, 25000 - 10 * l);
        set_level(34, 0, l, 1, 26000 - 10 * l);
      end
      set_level(2, 0, 0, 3, 7999);
      set_level(18, 1, 0, 2, 25010);
      set_level(34, 1, 0, 1, 26010);
      stage({32'd0, leg_field(34, 0, 1, 42), leg_field(18, 0, 2, 84), leg_field(2, 1, 3, 300)}, 1, 300);
      bid = '0;
      ask = '0;
      bid[0] = hand_level(2639, 1);
      bid[1] = hand_level(2637, 1);
      bid[2] = hand_level(2635, 1);
      bid[3] = hand_level(2632, 1);
      ask[0] = hand_level(2646, 1);
      priced_alone(2, packet_image(2, bid, ask), "sub-lot fold");

      // adjacent levels with one rounded price are both reported (DR-04)
      set_level(3, 1, 0, 30, 8000);
      set_level(3, 0, 0, 30, 8000);
      set_level(19, 0, 0, 2, 25000);
      set_level(19, 0, 1, 2, 24999);
      set_level(19, 1, 0, 2, 25001);
      set_level(19, 1, 1, 2, 25002);
      set_level(35, 0, 0, 10, 30045);
      set_level(35, 1, 0, 10, 30045);
      stage({32'd0, leg_field(35, 0, 1, 42), leg_field(19, 0, 2, 84), leg_field(3, 1, 3, 300)}, 1, 300);
      bid = '0;
      ask = '0;
      bid[0] = hand_level(3206, 1);
      bid[1] = hand_level(3206, 1);
      ask[0] = hand_level(3207, 1);
      ask[1] = hand_level(3207, 1);
      priced_alone(3, packet_image(3, bid, ask), "equal rounded prices");

      // sums on a tick at the largest weights and divisor (DR-02)
      set_level(4, 0, 0, 1, 1000);
      set_level(4, 0, 1, 1, 100);
      set_level(20, 1, 0, 1, 400);
      set_level(20, 1, 1, 1, 700);
      set_level(4, 1, 0, 1, 1001);
      set_level(4, 1, 1, 1, 101);
      set_level(20, 0, 0, 1, 399);
      set_level(20, 0, 1, 1, 699);
      stage({64'd0, leg_field(20, 1, 1, 65535), leg_field(4, 0, 1, 65535)}, 1, 65535);
      bid = '0;
      ask = '0;
      bid[0] = hand_level(600, 1);
      bid[1] = hand_level(-600, 1);
      ask[0] = hand_level(602, 1);
      ask[1] = hand_level(-598, 1);
      priced_alone(4, packet_image(4, bid, ask), "sums on a tick");

      // one tick either side of a multiple of D, both signs
      foreach (bid[l]) begin
        set_level(5, 0, l, 1, (l == 0) ? 14 : (l == 1) ? 13 : (l == 2) ? -13 : -14);
        set_level(5, 1, l, 1, (l == 0) ? 15 : (l == 1) ? 14 : (l == 2) ? -15 : -13);
      end
      stage({96'd0, leg_field(5, 0, 1, 1)}, 1, 7);
      bid[0] = hand_level(2, 1);
      bid[1] = hand_level(1, 1);
      bid[2] = hand_level(-2, 1);
      bid[3] = hand_level(-2, 1);
      ask[0] = hand_level(3, 1);
      ask[1] = hand_level(2, 1);
      ask[2] = hand_level(-2, 1);
      ask[3] = hand_level(-1, 1);
      priced_alone(5, packet_image(5, bid, ask), "floor and ceiling");

      // saturation high on the bid and low on the ask
      for (int j = 0; j < 4; j++) begin
        set_level(6 + 16 * j, 0, 0, 1, 32'h7fff_ffff);
        set_level(6 + 16 * j, 0, 1, 1, 1);
        set_level(6 + 16 * j, 1, 0, 1, 32'h8000_0000);
        set_level(6 + 16 * j, 1, 1, 1, 1);
      end
      stage({leg_field(54, 0, 1, 65535), leg_field(38, 0, 1, 65535), leg_field(22, 0, 1, 65535), leg_field(6, 0, 1, 65535)}, 1, 1);
      bid = '0;
      ask = '0;
      bid[0] = hand_level(32'h7fff_ffff, 1, 1);
      bid[1] = hand_level(262140, 1);
      ask[0] = hand_level(32'h8000_0000, 1, 1);
      ask[1] = hand_level(262140, 1);
      priced_alone(6, packet_image(6, bid, ask), "saturation");

      // definitions that cannot be priced (DR-08)
      set_level(7, 0, 0, 10, 100);
      set_level(7, 1, 0, 10, 101);
      stage(128'd0, 1, 1);
      priced_alone(7, empty_packet(7), "no valid leg");
      stage({96'd0, leg_field(7, 0, 0, 1)}, 1, 1);
      priced_alone(8, empty_packet(8), "ratio 0");
      stage({96'd0, leg_field(7, 0, 1, 1)}, 0, 1);
      priced_alone(9, empty_packet(9), "lot multiple 0");
      stage({96'd0, leg_field(7, 0, 1, 1)}, 1, 0);
      priced_alone(10, empty_packet(10), "tick divisor 0");
      for (int s = 7; s <= 10; s++)
        for (int w = 0; w < 4; w++)
          read(TARGET_DEFINITION, 4 * s + w);
      read(TARGET_STATUS, 0);

      // a leg whose levels 0 to 2 fold to nothing starts at level 3
      for (int l = 0; l < 4; l++) begin
        set_level(11, 0, l, (l < 3) ? 3 : 1000, 5000 - l);
        set_level(11, 1, l, (l < 3) ? 3 : 1000, 5001 + l);
        set_level(27, 1, l, 5, 3000 + l);
        set_level(27, 0, l, 5, 2999 - l);
      end
      stage({64'd0, leg_field(27, 1, 1, 10), leg_field(11, 0, 2, 10)}, 5, 1000);
      for (int l = 0; l < 4; l++) begin
        bid[l] = hand_level(19, 1);
        ask[l] = hand_level(21, 1);
      end
      priced_alone(11, packet_image(11, bid, ask), "late start");

      // an empty level ends the leg and its leftover is discarded
      set_level(12, 0, 0, 4, 100);
      set_level(12, 0, 1, 0, 0);
      set_level(12, 0, 2, 5, 99);
      set_level(12, 1, 0, 4, 101);
      set_level(12, 1, 1, 0, 0);
      set_level(12, 1, 2, 5, 102);
      set_level(28, 0, 0, 10, 200);
      set_level(28, 1, 0, 10, 201);
      stage({64'd0, leg_field(28, 0, 1, 1), leg_field(12, 0, 3, 1)}, 1, 1);
      bid = '0;
      ask = '0;
      bid[0] = hand_level(300, 1);
      ask[0] = hand_level(302, 1);
      priced_alone(12, packet_image(12, bid, ask), "empty level");

      // four legs in one group (DR-15)
      for (int i = 40; i < 44; i++)
        for (int l = 0; l < 4; l++) begin
          set_level(i, 0, l, between(1, 9), 1000 + 13 * i - 3 * l);
          set_level(i, 1, l, between(1, 9), 1010 + 13 * i + 3 * l);
        end
      legs = {leg_field(43, 1, 1, 3), leg_field(42, 0, 1, 5), leg_field(41, 1, 2, 10), leg_field(40, 0, 1, 10)};
      stage(legs, 1, 7);
      priced_alone(13, board.model_packet_staged(13), "four legs in one group");
      add_triggers(13, legs);
      wait_idle(40);
      prior = board.packet_count[13];
      send(book_update(40, 0, 0, 4, 1700));
      board.expect_only(13, board.model_packet(13));
      wait_packets(13, prior + 1);
      latency = int'(board.last_packet_end[13] - board.last_upd_cycle);
      board.note($sformatf("four legs in one group: last beat %0d cycles after the update", latency));
      // three further fetch rounds of 4 cycles on each side a lane prices
      if (latency > LATENCY_LIMIT + 12 * ((LANES == 1) ? 2 : 1))
        board.fail($sformatf("four legs in one group took %0d cycles, more than 24 plus three fetch rounds of 4 a side", latency));
      wait_idle(40);
      board.expect_clear();

      // each further leg in the most crowded group adds a fetch round of 4 cycles (DR-15)
      shared_group_rates();

      // updates to levels 4 to 15 set nothing pending (DR-16)
      add_triggers(1, {32'd0, leg_field(33, 0, 1, 42), leg_field(17, 0, 2, 84), leg_field(1, 1, 3, 300)});
      wait_idle(40);
      read_status_exact(0);
      prior = int'(board.packets_total);
      for (int level = 4; level < 16; level++) begin
        set_level(1, level % 2, level, level, 7000 + level);
        set_level(17, level % 2, level, level, 24000 + level);
        set_level(33, 1 - level % 2, level, level, 26000 + level);
      end
      wait_idle(100);
      if (board.packets_total != prior)
        board.fail($sformatf("updates to levels 4 to 15 gave %0d quote packets", board.packets_total - prior));
      read_status_exact(0);
      for (int level = 0; level < 16; level++)
        read(TARGET_LADDER, {6'd1, 1'b0, level[3:0]});
      send(book_update(17, 0, 3, 2, 24990));
      wait_packets(1, board.packet_count[1] + 1);
      settle("directed pricing");
      for (int a = 0; a < 512; a += 5)
        read(TARGET_BOOK, a);
      settle("book read-backs");
    endtask

    // random definitions and ladders, every spread priced alone against the model
    task random_pricing(int rounds);
      logic [127:0] legs;
      int instrument;
      for (int round = 0; round < rounds; round++) begin
        for (int i = 0; i < 64; i++)
          for (int side = 0; side < 2; side++)
            for (int level = 0; level < 4; level++)
              set_level(i, side, level, chance(8) ? 0 : chance(50) ? between(1, 12) : between(1, 4000),
                        chance(3) ? longint'($signed(32'(next_random()))) : between(-3000, 30000));
        for (int s = 0; s < 64; s++) begin
          legs = '0;
          for (int j = 0; j < 4; j++)
            if (j == 0 || chance(60)) begin
              instrument = chance(25) ? pick(64) : 16 * j + pick(16);
              legs[32*j +: 32] = leg_field(instrument, chance(50), chance(3) ? 0 : between(1, 6),
                                           chance(10) ? 65535 : between(0, 600));
            end
          stage(legs, chance(3) ? 0 : between(1, 4), chance(3) ? 0 : chance(30) ? between(1, 9) : between(1, 65535));
          send(commit_beat(s));
        end
        settle($sformatf("random pricing round %0d", round));
      end
    endtask

    // Lot counts over the full widths: quantities up to 2^24 - 1 on every
    // level, so cumulative counts reach 2^26, and contracts per lot from 1 to
    // 255 x 255 on every leg slot. Instruments 0 to 7 of each group carry one
    // quantity per level, so legs with equal ratios on them walk level by
    // level and every level of every leg reaches the quote.
    function longint wide_quantity(int instrument, int level, longint shared [4]);
      if (instrument % 16 < 8)
        return shared[level];
      case (pick(20))
        0: return 0;
        1, 2, 3: return between(1, 600);
        4, 5, 6, 7, 8, 9: return 1 + longint'(next_random() % 64'd16777215);
        default: return 64'd16777215 - longint'(next_random() % 64'd65536);
      endcase
    endfunction

    function int wide_ratio(int choice);
      case (choice)
        0: return 1;
        1: return 2;
        2: return 3;
        3: return 255;
        default: return between(1, 255);
      endcase
    endfunction

    task wide_lot_counts(int rounds);
      longint shared [4];
      logic [127:0] legs;
      int ratio;
      int multiple;
      int slot;
      longint largest;
      logic [127:0] beat;
      longint quantity;
      longint price;
      int instrument;
      bit sell;
      for (int round = 0; round < rounds; round++) begin
        // one quantity per level for the instruments 0 to 7 of each group
        for (int l = 0; l < 4; l++)
          case (round % 3)
            0: shared[l] = 64'd16777215 - longint'(next_random() % 64'd4096);
            1: shared[l] = 64'd8388608 + longint'(next_random() % 64'd8388608);
            default: shared[l] = 1 + longint'(next_random() % 64'd16777215);
          endcase
        // draws in a fixed order, so every simulator prices the same ladders
        for (int i = 0; i < 64; i++)
          for (int side = 0; side < 2; side++)
            for (int l = 0; l < 4; l++) begin
              quantity = wide_quantity(i, l, shared);
              price = chance(3) ? longint'($signed(32'(next_random()))) : between(-30000, 30000);
              set_level(i, side, l, quantity, price);
            end

        for (int s = 0; s < 64; s++) begin
          legs = '0;
          if (s < 16) begin
            // one leg in each slot, with 1, 2 or 3, 255 x 255 and any contracts per lot
            slot = s % 4;
            case (s / 4)
              0: begin ratio = 1; multiple = 1; end
              1: begin ratio = 2 + round % 2; multiple = 1; end
              2: begin ratio = 255; multiple = 255; end
              default: begin ratio = between(1, 255); multiple = between(1, 255); end
            endcase
            instrument = 16 * slot + pick(8);
            sell = chance(50);
            legs[32*slot +: 32] = leg_field(instrument, sell, ratio, between(0, 65535));
          end else if (s < 32) begin
            // four legs with one ratio on the shared quantities
            ratio = wide_ratio(pick(6));
            multiple = (s % 4 == 0) ? 255 : (s % 4 == 1) ? between(1, 255) : 1;
            for (int j = 0; j < 4; j++) begin
              instrument = 16 * j + pick(8);
              sell = chance(50);
              legs[32*j +: 32] = leg_field(instrument, sell, ratio, between(0, 65535));
            end
          end else begin
            // four legs, any ratios and instruments
            multiple = chance(50) ? 1 : chance(20) ? 255 : between(1, 255);
            for (int j = 0; j < 4; j++) begin
              instrument = 16 * j + pick(16);
              sell = chance(50);
              ratio = wide_ratio(pick(6));
              legs[32*j +: 32] = leg_field(instrument, sell, ratio, chance(10) ? 65535 : between(0, 65535));
            end
          end
          stage(legs, multiple, chance(20) ? between(1, 9) : between(1, 65535));
          send(commit_beat(s));
        end
        settle($sformatf("wide lot counts, round %0d", round));
        largest = 0;
        for (int s = 0; s < 64; s++)
          for (int k = 0; k < 4; k++) begin
            beat = board.last_packet[s][128*k +: 128];
            if (longint'(beat[79:56]) > largest)
              largest = longint'(beat[79:56]);
            if (longint'(beat[23:0]) > largest)
              largest = longint'(beat[23:0]);
          end
        board.note($sformatf("wide lot counts, round %0d: largest quoted quantity %0d lots", round, largest));
      end
    endtask

    // one case file: apply the stream, then compare final quotes and read-backs
    logic [127:0] case_beats [0:65535];
    logic [127:0] case_quotes [0:255];
    logic [127:0] case_responses [0:65535];

    function bit file_exists(string name);
      int handle;
      handle = $fopen(name, "r");
      if (handle == 0)
        return 0;
      $fclose(handle);
      return 1;
    endfunction

    task run_case_file(string name, int max_gap);
      string base;
      int beats;
      int responses;
      int first_response;
      logic [511:0] expected;
      base = {"tests/cases/", name};
      if (!file_exists({base, ".upd.hex"}) || !file_exists({base, ".quote.hex"}) || !file_exists({base, ".resp.hex"})) begin
        board.fail($sformatf("case %s: its files are missing from tests/cases", name));
        return;
      end
      for (int i = 0; i < 65536; i++) begin
        case_beats[i] = '1;
        case_responses[i] = '1;
      end
      for (int i = 0; i < 256; i++)
        case_quotes[i] = '1;
      $readmemh({base, ".upd.hex"}, case_beats);
      $readmemh({base, ".quote.hex"}, case_quotes);
      $readmemh({base, ".resp.hex"}, case_responses);
      beats = -1;
      for (int i = 0; i < 65536 && beats < 0; i++)
        if (case_beats[i] == 0)
          beats = i;
      responses = -1;
      for (int i = 0; i < 65536 && responses < 0; i++)
        if (case_responses[i] == 0)
          responses = i;
      if (beats < 0 || responses < 0 || case_quotes[255] === '1 || case_beats[0] === '1) begin
        board.fail($sformatf("case %s: a file is unreadable or lacks its closing line of zeros", name));
        return;
      end

      fork core_reset_pulse(); join
      wait_core_ready();
      board.expect_clear();
      first_response = board.response_log.size();
      board.expected_response_log.delete();
      board.expected_response_known.delete();
      for (int i = 0; i < beats; i++)
        send_gap(case_beats[i], max_gap);
      settle({"case ", name});

      for (int s = 0; s < 64; s++) begin
        expected = {case_quotes[4*s + 3], case_quotes[4*s + 2], case_quotes[4*s + 1], case_quotes[4*s]};
        if (expected == 0) begin
          if (board.have_packet[s])
            board.fail($sformatf("case %s: spread %0d sent a quote packet, the case expects none:%s", name, s, packet_text(board.last_packet[s])));
          if (board.m_triggered[s])
            board.fail($sformatf("case %s: the bench model prices spread %0d, the case file expects no packet", name, s));
        end else begin
          if (!board.have_packet[s] || board.last_packet[s] != expected)
            board.fail($sformatf("case %s: final quote of spread %0d differs from the case file\n    received:%s\n    expected:%s",
                           name, s, board.have_packet[s] ? packet_text(board.last_packet[s]) : " none", packet_text(expected)));
          if (!board.m_triggered[s] || board.m_final[s] != expected)
            board.fail($sformatf("case %s: the bench model and the case file disagree on spread %0d\n    model:%s\n    file:%s",
                           name, s, board.m_triggered[s] ? packet_text(board.m_final[s]) : " none", packet_text(expected)));
        end
      end

      if (board.response_log.size() - first_response != responses)
        board.fail($sformatf("case %s: %0d read-back responses, the case file has %0d", name, board.response_log.size() - first_response, responses));
      for (int i = 0; i < responses && first_response + i < board.response_log.size(); i++) begin
        if (board.response_log[first_response + i] != case_responses[i])
          board.fail($sformatf("case %s: read-back response %0d is %032h, the case file has %032h", name, i, board.response_log[first_response + i], case_responses[i]));
        if (i < board.expected_response_log.size() && board.expected_response_known[i] && board.expected_response_log[i] != case_responses[i])
          board.fail($sformatf("case %s: the bench model expects read-back response %0d as %032h, the case file has %032h",
                         name, i, board.expected_response_log[i], case_responses[i]));
      end
      board.note($sformatf("case %s: %0d beats, %0d read-backs, %0d spreads quoted", name, beats, responses, board.packets_since_reset));
    endtask

    task test_cases();
      directed_pricing();
      fork core_reset_pulse(); join
      wait_core_ready();
      random_pricing(2);
      wide_lot_counts(4);
      run_case_file("directed", 0);
      run_case_file("random1", 2);
      quote_mode = 2;
      run_case_file("random2", 1);
    endtask

    // ------------------------------------------------------------------
    // +test=random: random traffic against the model

    task random_definition(int spread);
      logic [127:0] legs;
      int legs_wanted;
      int group;
      legs = '0;
      legs_wanted = between(1, 4);
      for (int j = 0; j < legs_wanted; j++) begin
        group = chance(20) ? pick(4) : j;
        legs[32*j +: 32] = leg_field(16 * group + pick(16), chance(50), chance(2) ? 0 : between(1, 5),
                                     chance(5) ? 65535 : between(1, 400));
      end
      add_triggers(spread, legs);
      stage(legs, chance(2) ? 0 : between(1, 3),
            chance(2) ? 0 : chance(20) ? between(1, 9) : chance(50) ? 100 * between(1, 5) : between(1, 65535));
      send(commit_beat(spread));
    endtask

    task random_traffic(int beats, int max_gap);
      int instrument;
      int roll;
      for (int i = 0; i < beats; i++) begin
        if (i % 300 == 0) begin
          quote_mode = pick(4);
          // a read-back stops the ingress until its response leaves, so a low quote_ready ends by time
          if (quote_mode == 3)
            fork
              begin
                idle(between(20, 300));
                quote_mode = 0;
              end
            join_none
        end
        if (chance(4))
          host_jobs.push_back(pick(64));
        roll = pick(100);
        instrument = pick(64);
        if (roll < 62)
          send_gap(book_update(instrument, pick(2), chance(85) ? pick(4) : between(4, 15),
                               chance(8) ? 0 : chance(50) ? between(1, 12) : between(1, 3000),
                               chance(2) ? longint'($signed(32'(next_random()))) : between(-2000, 30000)), max_gap);
        else if (roll < 68)
          random_definition(pick(64));
        else if (roll < 72)
          send_gap(config_write(TARGET_TRIGGER, {instrument[5:0], pick(2) == 1},
                                board.consistent_trigger(instrument) | (next_random() & next_random() & next_random())), max_gap);
        else if (roll < 86) begin
          case (pick(8))
            0: read(TARGET_LADDER, pick(2048));
            1: read(TARGET_TRIGGER, pick(128));
            2: read(TARGET_STAGING, pick(3));
            3: read(TARGET_DEFINITION, pick(256));
            4: read(TARGET_BOOK, pick(512));
            5: read(TARGET_STATUS, pick(2));
            6: read(pick(16), pick(4096));
            default: read(TARGET_LADDER, {instrument[5:0], pick(2) == 1, 4'(pick(4))});
          endcase
        end else if (roll < 90)
          send_gap({4'(pick(2) ? 0 : between(5, 15)), 124'(next_random())}, max_gap);
        else if (roll < 93)
          send_gap(config_write(pick(2) ? between(3, 15) : 0, pick(4096), next_random()), max_gap);
        else if (roll < 96)
          send_gap(config_write(TARGET_STAGING, between(3, 4095), next_random()), max_gap);
        else
          idle(between(1, 40));
      end
    endtask

    task test_random();
      host_ready_mode = 1;
      stage('0, 1, 1);
      for (int i = 0; i < 64; i++)
        for (int side = 0; side < 2; side++)
          for (int level = 0; level < 4; level++)
            set_level(i, side, level, between(1, 40), between(100, 20000));
      for (int s = 0; s < 64; s++)
        random_definition(s);
      random_traffic(2600, 1);
      settle("random traffic");
      for (int s = 0; s < 64; s += 3)
        host_jobs.push_back(s);
      for (int a = 0; a < 512; a += 7)
        read(TARGET_BOOK, a);
      settle("after read-backs");
      read_status_exact(0);
      settle("end of random traffic");
    endtask

    // ------------------------------------------------------------------
    // +test=conflicts: requests that meet on one resource

    // spread 1 is the only one with a leg on instrument 2 (group 0)
    logic [127:0] conflict_legs;
    logic [127:0] conflict_other;

    task conflicts_setup();
      conflict_legs = {32'd0, leg_field(33, 0, 1, 42), leg_field(17, 0, 2, 84), leg_field(2, 1, 3, 300)};
      conflict_other = {32'd0, leg_field(34, 0, 2, 42), leg_field(18, 0, 1, 84), leg_field(2, 1, 2, 300)};
      plan_market();
      for (int s = 0; s < 60; s++)
        for (int j = 0; j < 4; j++)
          if (plan_legs[s][32*j +: 32] != 0 && plan_legs[s][32*j+1 +: 6] == 2)
            plan_legs[s][32*j+1 +: 6] = 6'd3;
      plan_legs[1] = conflict_legs;
      plan_divisor[1] = 300;
      plan_multiple[1] = 1;
      load_market('1, 4);
      load_instrument(2, 8);
      load_instrument(18, 4);
      load_instrument(34, 4);
      settle("conflict market");
    endtask

    task test_conflicts();
      logic [511:0] first_pricing;
      logic [511:0] second_pricing;
      logic [511:0] old_definition;
      int prior;
      longint start_total;

      conflicts_setup();

      // ladder writes on the bank of a running fetch leave its levels intact (DR-17)
      for (int delay = 0; delay < 12; delay++)
        for (int burst = 1; burst <= 3; burst += 2) begin
          wait_idle(40);
          prior = board.packet_count[1];
          send(book_update(2, 1, 0, between(3, 12), 8000 + delay));
          first_pricing = board.model_packet(1);
          board.expect_only(1, first_pricing);
          idle(delay);
          for (int i = 0; i < burst; i++)
            send(book_update(2, 1, 4 + pick(12), between(1, 50), between(7000, 9000)));
          send(book_update(BROADCAST, 1, pick(4), between(1, 50), 8100));
          wait_idle(40);
          if (board.packet_count[1] != prior + 1)
            board.fail($sformatf("fetch against ladder writes, delay %0d: %0d packets of spread 1", delay, board.packet_count[1] - prior));
          board.expect_clear();
        end

      // a trigger that lands on the spread's dispatch prices it again
      for (int delay = 0; delay < 14; delay++) begin
        wait_idle(40);
        send(book_update(2, 1, 0, between(3, 12), 8000 + delay));
        first_pricing = board.model_packet(1);
        idle(delay);
        send(book_update(2, 1, 1, between(3, 12), 8020 + delay));
        second_pricing = board.model_packet(1);
        board.expect_only(1, second_pricing);
        board.expect_also(1, first_pricing);
        wait_idle(40);
        if (board.last_packet[1] != second_pricing)
          board.fail($sformatf("trigger %0d cycles after another: final quote of spread 1 is stale:%s", delay, packet_text(board.last_packet[1])));
        board.expect_clear();
      end

      // a commit that lands on the spread's dispatch prices the new definition next
      begin
        int commit_lag;
        int update_lag;
        int lead;
        logic [255:0] old_words;
        logic [511:0] new_definition;
        wait_idle(40);
        prior = board.packet_count[1];
        send(commit_beat(1));
        wait_packets(1, prior + 1);
        commit_lag = int'(board.last_packet_start[1] - board.last_upd_cycle);
        wait_idle(40);
        prior = board.packet_count[1];
        send(book_update(2, 1, 0, 9, 8000));
        wait_packets(1, prior + 1);
        update_lag = int'(board.last_packet_start[1] - board.last_upd_cycle);
        wait_idle(40);
        board.note($sformatf("first quote beat %0d cycles after a commit, %0d after a book update", commit_lag, update_lag));
        // the commit goes `lead` cycles ahead of the update, around the lead that makes both land together
        for (int step = -6; step <= 6; step++) begin
          lead = commit_lag - update_lag + step;
          define(1, conflict_legs, 1, 300);
          wait_idle(40);
          stage(conflict_other, 2, 100 + step + 6);
          if (lead > 0) begin
            // the commit's own pricing may also come before the update reaches the ladder
            old_words = board.committed(1);
            new_definition = board.model_packet_staged(1);
            send(commit_beat(1));
            idle(lead - 1);
            send(book_update(2, 1, 0, between(3, 12), 8000 + step));
            board.expect_only(1, board.model_packet(1));
            board.expect_also(1, board.price_definition(1, old_words));
            board.expect_also(1, new_definition);
          end else begin
            send(book_update(2, 1, 0, between(3, 12), 8000 + step));
            old_definition = board.model_packet(1);
            idle(-lead);
            send(commit_beat(1));
            board.expect_only(1, board.model_packet(1));
            board.expect_also(1, old_definition);
          end
          wait_idle(40);
          if (board.last_packet[1] != board.model_packet(1))
            board.fail($sformatf("commit %0d cycles ahead of a trigger: the final quote of spread 1 does not use the new definition:%s",
                                 lead, packet_text(board.last_packet[1])));
          board.expect_clear();
        end
      end
      define(1, conflict_legs, 1, 300);
      settle("commit against dispatch");

      // a book update between definition words prices the committed definition (DR-09)
      wait_idle(40);
      add_triggers(1, conflict_other);
      prior = board.packet_count[1];
      send(config_write(TARGET_STAGING, 0, conflict_other[63:0]));
      send(book_update(2, 1, 0, 7, 8111));
      board.expect_only(1, board.model_packet(1));
      wait_packets(1, prior + 1);
      wait_idle(40);
      board.expect_nothing(1);
      prior = board.packet_count[1];
      send(config_write(TARGET_STAGING, 1, conflict_other[127:64]));
      send(config_write(TARGET_STAGING, 2, divisor_word(1, 300)));
      wait_idle(80);
      if (board.packet_count[1] != prior)
        board.fail("writes to the definition staging set spread 1 pending");
      send(commit_beat(1));
      board.expect_only(1, board.model_packet(1));
      wait_packets(1, prior + 1);
      wait_idle(40);
      board.expect_clear();
      settle("definition words");

      // quote_ready toggling, held low and random under a backlog (DR-12)
      set_trigger(BROADCAST, 0, '1);
      for (int mode = 1; mode <= 3; mode++) begin
        int counts [64];
        wait_idle(40);
        start_total = board.packets_total;
        for (int s = 0; s < 64; s++) begin
          counts[s] = board.packet_count[s];
          board.expect_only(s, board.model_packet(s));
        end
        quote_mode = mode;
        broadcast();
        if (mode == 3) begin
          idle(400);
          quote_mode = 0;
          idle(20);
          quote_mode = 1;
        end
        wait_total(start_total + 64);
        quote_mode = 0;
        wait_idle(60);
        for (int s = 0; s < 64; s++)
          if (board.packet_count[s] != counts[s] + 1)
            board.fail($sformatf("quote_ready mode %0d: %0d packets of spread %0d for one pending bit", mode, board.packet_count[s] - counts[s], s));
        board.expect_clear();
      end
      settle("quote_ready patterns");

      // read-backs under a backlog wait for at most one packet (DR-18)
      for (int mode = 0; mode <= 1; mode++) begin
        wait_idle(40);
        quote_mode = mode;
        broadcast();
        for (int i = 0; i < 24; i++) begin
          idle(pick(9));
          case (pick(4))
            0: read(TARGET_LADDER, pick(2048));
            1: read(TARGET_TRIGGER, pick(128));
            2: read(TARGET_DEFINITION, pick(64));
            default: read(TARGET_STATUS, 0);
          endcase
        end
        quote_mode = 0;
        settle("read-backs under a backlog");
      end

      // updates on every cycle into one bank while spreads wait for it (DR-11)
      set_trigger(3, 0, '1);
      begin
        longint longest;
        longint flood_start;
        longint packets_start;
        longest = 0;
        flood_start = board.cycle;
        packets_start = board.packets_total;
        for (int i = 0; i < 900; i++) begin
          if (i % 16 == 0)
            send(book_update(3, 0, 0, between(5, 45), plan_base[3] - 1));
          else
            send(book_update(3, 0, between(4, 15), between(1, 50), between(7000, 9000)));
          if (i > 40 && board.cycle - board.last_packet_cycle > longest)
            longest = board.cycle - board.last_packet_cycle;
        end
        board.note($sformatf("900 updates into one bank: %0d cycles, %0d quote packets, longest gap %0d cycles",
                       board.cycle - flood_start, board.packets_total - packets_start, longest));
        if (board.packets_total - packets_start < (board.cycle - flood_start) / 40)
          board.fail($sformatf("pricing stalled under updates on every cycle: %0d packets in %0d cycles",
                         board.packets_total - packets_start, board.cycle - flood_start));
        if (longest > 64)
          board.fail($sformatf("no quote packet for %0d cycles under updates on every cycle", longest));
      end
      set_trigger(3, 0, board.consistent_trigger(3));
      settle("updates on every cycle");

      // a core reset between definition words leaves the cleared entry (DR-09)
      send(config_write(TARGET_STAGING, 0, conflict_other[63:0]));
      fork core_reset_pulse(); join
      wait_core_ready();
      for (int w = 0; w < 4; w++)
        read(TARGET_DEFINITION, 4 + w);
      wait_idle(60);
      if (board.packets_since_reset != 0)
        board.fail("quote packets after a core reset between definition words");
      load_instrument(2, 4);
      load_instrument(18, 4);
      load_instrument(34, 4);
      stage(conflict_other, 1, 300);
      priced_alone(1, board.model_packet_staged(1), "definition after a core reset");
      settle("end of conflicts");
    endtask

    // ------------------------------------------------------------------
    // +test=config: every target, bad accesses and status counters

    task test_config();
      logic [63:0] data;
      int prior;

      // cleared tables
      for (int i = 0; i < 40; i++) begin
        read(TARGET_LADDER, pick(2048));
        read(TARGET_TRIGGER, pick(128));
        read(TARGET_DEFINITION, pick(256));
        read(TARGET_BOOK, pick(512));
      end
      read_status_exact(0);

      // trigger table
      for (int a = 0; a < 128; a++)
        send(config_write(TARGET_TRIGGER, a, next_random()));
      for (int a = 0; a < 128; a++)
        read(TARGET_TRIGGER, a);
      for (int a = 0; a < 128; a++)
        send(config_write(TARGET_TRIGGER, a, 64'd0));

      // staging words and definition table with word 3 formed at commit
      for (int w = 0; w < 3; w++) begin
        send(config_write(TARGET_STAGING, w, next_random()));
        read(TARGET_STAGING, w);
      end
      for (int i = 0; i < 12; i++) begin
        int divisor;
        divisor = (i == 0) ? 1 : (i == 1) ? 3 : (i == 2) ? 300 : (i == 3) ? 65535 : (i == 4) ? 0 : (i == 5) ? 7 : between(1, 65535);
        stage({leg_field(pick(64), 1, 2, 500), 32'd0, leg_field(pick(64), 0, (i == 6) ? 0 : 1, 42), leg_field(pick(64), 1, 3, 300)},
              (i == 7) ? 0 : between(1, 255), divisor);
        if (i == 8)
          send(config_write(TARGET_STAGING, 0, 64'd0));
        if (i == 9)
          send(config_write(TARGET_STAGING, 1, 64'd0));
        send(commit_beat(16 + i));
        for (int w = 0; w < 4; w++)
          read(TARGET_DEFINITION, 4 * (16 + i) + w);
      end
      read(TARGET_STATUS, 0);

      // a definition reused from staging with one word changed
      stage({64'd0, leg_field(40, 0, 1, 10), leg_field(8, 1, 1, 10)}, 1, 10);
      send(commit_beat(30));
      send(config_write(TARGET_STAGING, 2, divisor_word(2, 20)));
      send(commit_beat(31));
      for (int w = 0; w < 4; w++) begin
        read(TARGET_DEFINITION, 4 * 30 + w);
        read(TARGET_DEFINITION, 4 * 31 + w);
      end

      // ladder entries of every level
      for (int i = 0; i < 24; i++)
        set_level(pick(64), pick(2), pick(16), pick(1 << 24), longint'($signed(32'(next_random()))));
      for (int i = 0; i < 64; i++)
        read(TARGET_LADDER, pick(2048));
      for (int level = 0; level < 16; level++)
        read(TARGET_LADDER, {6'd8, 1'b1, level[3:0]});

      // a trigger entry acts on the book update right behind it
      settle("tables written");
      stage({96'd0, leg_field(9, 0, 1, 1)}, 1, 1);
      send(commit_beat(3));
      wait_idle(40);
      prior = board.packet_count[3];
      set_trigger(9, 0, 64'h8);
      send(book_update(9, 0, 0, 5, 123));
      wait_idle(60);
      if (board.packet_count[3] == prior)
        board.fail("a trigger entry written just before a book update did not set its spread pending");
      prior = board.packet_count[3];
      set_trigger(9, 0, 64'h0);
      send(book_update(9, 0, 0, 6, 124));
      wait_idle(60);
      if (board.packet_count[3] != prior)
        board.fail("a trigger entry cleared just before a book update still set its spread pending");
      settle("trigger entries in stream order");

      // writes to read-only targets change nothing
      data = next_random();
      send(config_write(TARGET_LADDER, {6'd8, 1'b1, 4'd2}, data));
      read(TARGET_LADDER, {6'd8, 1'b1, 4'd2});
      send(config_write(TARGET_DEFINITION, 4 * 30 + 1, data));
      send(config_write(TARGET_DEFINITION, 4 * 30 + 3, data));
      read(TARGET_DEFINITION, 4 * 30 + 1);
      read(TARGET_DEFINITION, 4 * 30 + 3);
      send(config_write(TARGET_BOOK, {1'b0, 6'd3, 2'd0}, data));
      read(TARGET_BOOK, {1'b0, 6'd3, 2'd0});
      send(config_write(TARGET_STATUS, 0, data));
      send(config_write(TARGET_STATUS, 1, data));
      read(TARGET_STATUS, 0);

      // targets 6 to 15 and addresses out of range
      for (int target = 6; target < 16; target++) begin
        send(config_write(target, pick(4096), next_random()));
        read(target, pick(4096));
        read(target, 0);
      end
      read(TARGET_LADDER, 12'h800 + pick(2048));
      read(TARGET_TRIGGER, 128 + pick(3968));
      read(TARGET_TRIGGER, 12'h800 | pick(128));
      read(TARGET_STAGING, 3);
      read(TARGET_STAGING, 4 + pick(4092));
      read(TARGET_DEFINITION, 256 + pick(3840));
      read(TARGET_BOOK, 512 + pick(3584));
      read(TARGET_STATUS, 2);
      read(TARGET_STATUS, 2 + pick(4094));
      send(config_write(TARGET_TRIGGER, 128 + pick(3968), '1));
      send(config_write(TARGET_STAGING, 3, '1));
      send(config_write(TARGET_STAGING, 4 + pick(4092), '1));
      for (int w = 0; w < 3; w++)
        read(TARGET_STAGING, w);
      for (int a = 0; a < 128; a += 9)
        read(TARGET_TRIGGER, a);

      // beats of unknown types
      for (int kind = 0; kind < 16; kind++)
        if (kind == 0 || kind >= 5)
          send({4'(kind), 124'(next_random())});
      read(TARGET_STATUS, 0);

      // book read-backs and status address 1 after snapshots
      for (int s = 0; s < 6; s++)
        snapshot(s);
      settle("after snapshots");
      for (int a = 0; a < 512; a += 3)
        read(TARGET_BOOK, a);
      read_status_exact(0);
      settle("book read-backs");

      // the dropped-beat counter saturates at all ones
      for (int i = 0; i < 65540; i++)
        send({4'd6, 124'd0});
      settle("counters");
      read(TARGET_STATUS, 0);

      // so does the bad-access counter, and a bad read past it still answers with the error bit
      for (int i = 0; i < 65540; i++)
        case (i % 4)
          0: send(config_write(TARGET_LADDER, i % 2048, 64'd0));
          1: send(config_write(6 + i % 10, i % 4096, 64'd0));
          2: send(config_write(TARGET_TRIGGER, 128 + i % 3968, 64'd0));
          default: send(config_write(TARGET_STAGING, 3 + i % 4093, 64'd0));
        endcase
      read(TARGET_STATUS, 0);
      read(TARGET_BOOK, 512);
      read(TARGET_STATUS, 0);
      settle("bad accesses");
      read_status_exact(0);
      settle("end of config");
    endtask

    // ------------------------------------------------------------------
    // reset runs share a small market: spreads 5, 9, 17, 33

    task small_market();
      load_market(SMALL_MARKET, 4);
      wait_idle(60);
    endtask

    // background traffic for the reset runs; stops when `traffic_on` falls
    bit traffic_on = 0;
    bit traffic_running = 0;

    task background_traffic();
      int instrument;
      traffic_running = 1;
      while (traffic_on) begin
        instrument = 1 + pick(63);
        case (pick(10))
          0: read(TARGET_LADDER, pick(2048));
          1: read(TARGET_STATUS, 0);
          2: send(book_update(BROADCAST, 0, 0, 1, 1));
          3: idle(pick(6));
          default: send(book_update(instrument, pick(2), pick(5), between(1, 40),
                                    plan_base[instrument] + (pick(2) ? 1 : -1) * (1 + pick(4) * plan_step[instrument])));
        endcase
      end
      traffic_running = 0;
    endtask

    task stop_traffic();
      traffic_on = 0;
      while (traffic_running)
        @(posedge vif.clk);
    endtask

    // a beat waiting at upd_valid through the reset goes in the first cycle of upd_ready
    task hold_beat_through_reset();
      @(posedge vif.clk);
      while (!vif.rst_n && board.core_reset_edges <= CORE_GRACE)
        @(posedge vif.clk);
      if (!vif.rst_n || board.core_clearing)
        send(book_update(8, 0, 9, 77, 7777));
    endtask

    // +test=core_reset
    task test_core_reset();
      plan_market();
      host_ready_mode = 1;
      load_market(64'h0000_0000_0000_ffff, 4);
      settle("market");
      for (int round = 0; round < 6; round++) begin
        traffic_on = 1;
        fork background_traffic(); join_none
        for (int i = 0; i < 6; i++)
          host_jobs.push_back(pick(16));
        idle(between(20, 300));
        quote_mode = round % 3;
        fork core_reset_pulse(8); join_none
        wait (vif.rst_n == 1'b0);
        traffic_on = 0;
        while (traffic_running)
          @(posedge vif.clk);
        // a snapshot asked for during the reset sees only the cleared book
        host_jobs.push_back(5);
        hold_beat_through_reset();
        wait_core_ready();
        idle(4);
        if (board.first_beat_after_clear != board.clear_done_cycle)
          board.fail($sformatf("the beat held at upd_valid was taken %0d cycles after upd_ready rose", board.first_beat_after_clear - board.clear_done_cycle));
        quote_mode = 0;
        wait_host_done();
        settle($sformatf("core reset %0d", round));
        for (int i = 0; i < 30; i++) begin
          read(TARGET_LADDER, pick(2048));
          read(TARGET_TRIGGER, pick(128));
          read(TARGET_DEFINITION, pick(256));
          read(TARGET_BOOK, pick(512));
        end
        snapshot(pick(64));
        read_status_exact(0);
        load_market(64'h0000_0000_0000_ffff, 4);
        settle($sformatf("market after core reset %0d", round));
      end
    endtask

    // +test=host_reset
    task test_host_reset();
      plan_market();
      load_market(64'h0000_0000_0000_ffff, 4);
      settle("market");
      for (int round = 0; round < 12; round++) begin
        host_ready_mode = round % 2;
        traffic_on = 1;
        fork background_traffic(); join_none
        for (int i = 0; i < 5; i++)
          host_jobs.push_back(pick(16));
        idle(between(10, 120));
        fork host_reset_pulse(8); join_none
        // queued inside the reset: the agent holds it at the port until the host side is ready
        wait_host_grace();
        host_jobs.push_back(between(0, 15));
        wait (vif.host_rst_n == 1'b1);
        @(posedge vif.clk);
        idle(between(50, 200));
        stop_traffic();
        host_ready_mode = 0;
        settle($sformatf("host reset %0d", round));
        // tables and books are kept
        for (int i = 0; i < 8; i++)
          read(TARGET_BOOK, pick(512));
        for (int s = 0; s < 16; s += 5)
          snapshot(s);
        settle($sformatf("books after host reset %0d", round));
      end
      status1_bounds_check();
    endtask

    task status1_bounds_check();
      logic [127:0] beat;
      read(TARGET_STATUS, 1);
      wait_idle(40);
      beat = board.response_log[board.response_log.size()-1];
      board.note($sformatf("status: %0d quote packets, %0d complete snapshots, %0d requests cancelled by a host reset",
                           beat[31:0], beat[47:32], beat[63:48]));
      board.check_status1(beat);
    endtask

    // ------------------------------------------------------------------
    // +test=xfer_resets: each reset in each host cycle of a snapshot transfer

    task wait_host_cycles(int cycles);
      repeat (cycles) @(posedge vif.host_clk);
    endtask

    // past the synchronizer delay of a host reset, host_req_ready must be low
    task wait_host_grace();
      wait (vif.host_rst_n == 1'b0);
      while (board.host_reset_edges <= HOST_GRACE)
        @(posedge vif.host_clk);
    endtask

    task test_xfer_resets();
      int length;
      int count;
      logic [511:0] image5;
      logic [511:0] image9;
      host_response_t first;
      host_response_t second;
      string outcomes;
      real reset_at;

      plan_market();
      small_market();
      settle("small market");

      // an undisturbed transfer
      snapshot(5);
      length = int'(board.last_response_host_cycle - board.last_request_host_cycle);
      board.note($sformatf("a snapshot transfer takes %0d host cycles from request to last beat", length));

      // core reset asserted in each host cycle of the transfer
      for (int offset = 0; offset <= length + 2; offset++) begin
        image5 = book_image(board.last_packet[5]);
        count = board.host_responses.size();
        host_jobs.push_back(5);
        while (!board.host_outstanding && host_jobs.size() != 0)
          @(posedge vif.host_clk);
        wait_host_cycles(offset);
        reset_at = board.now_ns();
        core_reset_pulse(8);
        host_jobs.push_back(9);
        wait_core_ready();
        wait_host_done();
        if (board.host_responses.size() != count + 2) begin
          board.fail($sformatf("core reset %0d host cycles into a transfer: %0d responses to two requests",
                               offset, board.host_responses.size() - count));
          continue;
        end
        first = board.host_responses[count];
        second = board.host_responses[count + 1];
        outcomes = {outcomes, first.status == 1 ? "a" : "w"};
        if (first.status == 0 && first.image != image5)
          board.fail($sformatf("core reset %0d host cycles into a transfer: the snapshot of spread 5 is neither whole nor aborted:%s",
                         offset, book_text(first.image)));
        if (second.status == 0 && second.requested > reset_at && second.image != 0)
          board.fail($sformatf("core reset %0d host cycles into a transfer: a request after it read uncleared book entries:%s",
                         offset, book_text(second.image)));
        if (second.status == 1 && second.requested > reset_at + 10.0 * period_ns)
          board.fail("a request accepted after the core reset was aborted");
        @(posedge vif.clk);
        small_market();
      end
      board.note($sformatf("core reset in host cycle 0 to %0d of a transfer: %s (w whole snapshot, a aborted)", length + 2, outcomes));
      settle("core resets across transfers");

      // host reset asserted in each host cycle of the transfer
      image9 = book_image(board.last_packet[9]);
      outcomes = "";
      for (int offset = 0; offset <= length + 2; offset++) begin
        host_ready_mode = offset % 2;
        count = board.host_responses.size();
        host_jobs.push_back(5);
        while (!board.host_outstanding && host_jobs.size() != 0)
          @(posedge vif.host_clk);
        wait_host_cycles(offset);
        fork host_reset_pulse(8); join_none
        wait_host_grace();
        host_jobs.push_back(9);
        wait (vif.host_rst_n == 1'b1);
        @(posedge vif.clk);
        wait_host_done();
        outcomes = {outcomes, (board.host_responses.size() == count + 2) ? "w" : "d"};
        second = board.host_responses[board.host_responses.size() - 1];
        if (board.host_responses.size() == count || second.spread != 9 || second.status != 0 || second.image != image9)
          board.fail($sformatf("host reset %0d host cycles into a transfer: the request for spread 9 got status %0d:%s\n    spread 9 holds:%s",
                         offset, second.status, book_text(second.image), book_text(image9)));
      end
      board.note($sformatf("host reset in host cycle 0 to %0d of a transfer: %s (w snapshot of spread 5 delivered first, d dropped)", length + 2, outcomes));
      host_ready_mode = 0;
      settle("host resets across transfers");

      // the core is held off by quote_ready low while the host resets between two requests
      outcomes = "";
      for (int delay = 0; delay < 12; delay += 3) begin
        set_trigger(BROADCAST, 0, ~SMALL_MARKET & 64'h0000_ffff_ffff_ffff);
        wait_idle(40);
        count = board.host_responses.size();
        quote_mode = 3;
        broadcast();
        idle(60);
        host_jobs.push_back(5);
        while (!board.host_outstanding && host_jobs.size() != 0)
          @(posedge vif.host_clk);
        wait_host_cycles(delay);
        fork host_reset_pulse(8); join_none
        wait_host_grace();
        host_jobs.push_back(9);
        wait_host_cycles(40);
        quote_mode = 0;
        wait_host_done();
        outcomes = {outcomes, (board.host_responses.size() == count + 2) ? "w" : "d"};
        second = board.host_responses[board.host_responses.size() - 1];
        if (board.host_responses.size() == count || second.spread != 9 || second.status != 0 || second.image != image9)
          board.fail($sformatf("request for spread 9 after a host reset, core held off: got%s\n    spread 9 holds:%s\n    spread 5 holds:%s",
                         book_text(second.image), book_text(image9), book_text(book_image(board.last_packet[5]))));
        settle("core held off");
      end
      board.note($sformatf("host reset 0, 3, 6 and 9 host cycles after a request behind quote_ready low: %s", outcomes));
      status1_bounds_check();
    endtask

    // ------------------------------------------------------------------
    // +test=both_resets: minimum-length resets alone, together and overlapping

    task overlapped_resets(real core_at, real host_at, int core_cycles, int host_cycles);
      fork
        if (core_at >= 0.0) begin
          #(core_at * 1ns);
          vif.rst_n = 1'b0;
          #(core_cycles * period_ns * 1ns);
          vif.rst_n = 1'b1;
        end
        if (host_at >= 0.0) begin
          #(host_at * 1ns);
          vif.host_rst_n = 1'b0;
          #(host_cycles * HOST_PERIOD_NS * 1ns);
          vif.host_rst_n = 1'b1;
        end
      join
      @(posedge vif.clk);
    endtask

    task test_both_resets();
      real core_at [15];
      real host_at [15];
      real clear_ns;
      logic [511:0] image;
      clear_ns = (CLEAR_CYCLES + 3) * period_ns;
      // core alone, host alone, together, and overlaps in each order
      core_at = '{0.0, -1.0, 0.0, 0.0, 5.0, 9.3, 0.0, 20.0, 3.1, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
      host_at = '{-1.0, 0.0, 0.0, 3.4, 0.0, 0.0, 120.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
      host_at[6] = clear_ns / 2.0;
      host_at[8] = 20.0;
      for (int i = 9; i < 15; i++) begin
        core_at[i] = real'(pick(400)) / 10.0;
        host_at[i] = real'(pick(400)) / 10.0;
      end
      plan_market();
      host_ready_mode = 1;
      small_market();
      settle("small market");
      for (int i = 0; i < 15; i++) begin
        traffic_on = 1;
        fork background_traffic(); join_none
        host_jobs.push_back(5);
        host_jobs.push_back(17);
        idle(between(5, 60));
        board.note($sformatf("core reset at +%0.1f ns, host reset at +%0.1f ns", core_at[i], host_at[i]));
        host_jobs.push_back(9);
        overlapped_resets(core_at[i], host_at[i], 8, 8);
        wait_core_ready();
        stop_traffic();
        wait_host_done();
        settle($sformatf("resets %0d", i));
        image = (core_at[i] >= 0.0) ? '0 : book_image(board.last_packet[33]);
        snapshot(33);
        if (board.host_responses[board.host_responses.size()-1].image != image)
          board.fail($sformatf("resets %0d: snapshot of spread 33 afterwards is%s\n    expected%s", i,
                         book_text(board.host_responses[board.host_responses.size()-1].image), book_text(image)));
        read(TARGET_STATUS, 0);
        read(TARGET_LADDER, pick(2048));
        if (core_at[i] >= 0.0)
          small_market();
        settle($sformatf("after resets %0d", i));
      end
    endtask

    // ------------------------------------------------------------------
    // +test=snapshot: snapshots against quotes, under a backlog, and their cost

    task test_snapshot();
      longint span;
      longint requests_start;
      longint start_total;
      int first;
      int lane_factor;
      lane_factor = (LANES == 1) ? 2 : 1;

      // never priced since the clear
      for (int s = 0; s < 64; s += 9)
        snapshot(s);
      board.check_book_records();
      foreach (board.host_responses[i])
        if (board.host_responses[i].image != 0)
          board.fail($sformatf("snapshot of spread %0d after the clear is not empty", board.host_responses[i].spread));

      plan_market();
      load_market('1, 4);
      settle("market");

      // idle engine: every spread's snapshot equals its last packet
      for (int s = 0; s < 64; s++)
        snapshot(s);
      for (int i = board.host_responses.size() - 64; i < board.host_responses.size(); i++)
        if (board.host_responses[i].image != book_image(board.last_packet[board.host_responses[i].spread]))
          board.fail($sformatf("snapshot of spread %0d differs from its last quote packet:%s\n    packet:%s",
                         board.host_responses[i].spread, book_text(board.host_responses[i].image), packet_text(board.last_packet[board.host_responses[i].spread])));
      settle("snapshots of an idle engine");

      // responses held by host_resp_ready low
      host_ready_mode = 2;
      host_jobs.push_back(7);
      idle(200);
      host_ready_mode = 1;
      wait_host_done();
      host_ready_mode = 0;

      // snapshots while prices move under a backlog
      for (int round = 0; round < 4; round++) begin
        host_ready_mode = round % 2;
        for (int i = 0; i < 40; i++)
          host_jobs.push_back(pick(64));
        broadcast();
        for (int i = 0; i < 200; i++) begin
          int instrument;
          instrument = between(1, 59);
          send(book_update(instrument, pick(2), pick(4), between(5, 45),
                           plan_base[instrument] + (pick(2) ? 1 : -1) * (1 + pick(4) * plan_step[instrument])));
          if (i % 50 == 0)
            broadcast();
        end
        host_ready_mode = 0;
        settle($sformatf("snapshots under a backlog %0d", round));
      end

      // each snapshot delays the engine by at most 4 cycles (DR-14)
      for (int round = 0; round < 2; round++) begin
        board.packet_log_on = 1;
        first = board.log_first_cycle.size();
        start_total = board.packets_total;
        for (int i = 0; i < 30; i++)
          host_jobs.push_back(pick(64));
        requests_start = board.host_requests_total;
        broadcast();
        wait_total(start_total + 64);
        span = board.log_first_cycle[first + 63] - board.log_first_cycle[first];
        board.note($sformatf("64 spreads in %0d cycles with %0d snapshots", span, board.host_requests_total - requests_start));
        if (span > lane_factor * 4 * 63 + 4 * (board.host_requests_total - requests_start) + 8)
          board.fail($sformatf("backlog of 64 spreads took %0d cycles with %0d snapshots: more than 4 cycles a snapshot",
                         span, board.host_requests_total - requests_start));
        board.packet_log_on = 0;
        settle("snapshot cost");
      end

      for (int a = 0; a < 512; a += 2)
        read(TARGET_BOOK, a);
      read_status_exact(0);
      settle("end of snapshots");
    endtask

    // ------------------------------------------------------------------
    // +test=order: round-robin order of spreads pending together

    function spread_list_t spreads_of(int first, int second = -1, int third = -1, int fourth = -1);
      spread_list_t list;
      list.push_back(first);
      if (second >= 0)
        list.push_back(second);
      if (third >= 0)
        list.push_back(third);
      if (fourth >= 0)
        list.push_back(fourth);
      return list;
    endfunction

    function logic [63:0] mask_of(spread_list_t spreads);
      logic [63:0] mask;
      mask = '0;
      foreach (spreads[i])
        mask[spreads[i]] = 1'b1;
      return mask;
    endfunction

    function void check_order(string name, int last, spread_list_t expected);
      if (board.order_log != expected)
        board.fail($sformatf("%s, last dispatch %0d: quote packets of spreads %s, expected %s",
                             name, last, spread_list_text(board.order_log), spread_list_text(expected)));
    endfunction

    // one book update sets `spreads` pending together on an idle engine
    task ordered_burst(logic [63:0] spreads, string name);
      int last;
      wait_idle(40);
      set_trigger(BROADCAST, 0, spreads);
      last = board.last_sent_spread;
      board.order_log.delete();
      board.order_log_on = 1;
      broadcast();
      wait_idle(40);
      board.order_log_on = 0;
      check_order(name, last, round_robin(spreads, last));
    endtask

    // leaves `spread` as the last one dispatched
    task dispatch_alone(int spread);
      ordered_burst(64'd1 << spread, $sformatf("spread %0d alone", spread));
    endtask

    // the worked example: spreads 3, 10 and 40 from one update
    task worked_order(int last, spread_list_t hand);
      if (round_robin(mask_of(hand), last) != hand)
        board.fail($sformatf("the bench model orders spreads 3, 10 and 40 after %0d as %s, the worked example as %s",
                             last, spread_list_text(round_robin(mask_of(hand), last)), spread_list_text(hand)));
      wait_idle(40);
      if (board.last_sent_spread != last)
        board.fail($sformatf("worked example: the last packet was of spread %0d, the example starts after %0d", board.last_sent_spread, last));
      ordered_burst(mask_of(hand), "worked example");
      check_order("worked example", last, hand);
    endtask

    // Spreads of `first` wait behind quote_ready low, and `second` is set
    // while they wait. Any number of the first set may have been dispatched
    // before the output filled, so every split of it is allowed.
    task order_behind_stall(int last_before, logic [63:0] first, logic [63:0] second);
      spread_list_t early;
      spread_list_t expected;
      spread_list_t candidate;
      logic [63:0] remaining;
      int last;
      bit matched;
      int fewest;
      int most;
      dispatch_alone(last_before);
      set_trigger(BROADCAST, 0, first);
      set_trigger(BROADCAST, 1, second);
      board.order_log.delete();
      board.order_log_on = 1;
      quote_mode = 3;
      broadcast();
      idle(300);
      send(book_update(BROADCAST, 1, 0, between(1, 100), between(1, 1000)));
      idle(20);
      quote_mode = 0;
      wait_idle(40);
      board.order_log_on = 0;
      early = round_robin(first, last_before);
      matched = 0;
      fewest = -1;
      most = -1;
      for (int split = 0; split <= early.size(); split++) begin
        candidate.delete();
        remaining = first | second;
        last = last_before;
        for (int i = 0; i < split; i++) begin
          candidate.push_back(early[i]);
          remaining[early[i]] = 1'b0;
          last = early[i];
        end
        candidate = {candidate, round_robin(remaining, last)};
        if (board.order_log == candidate) begin
          matched = 1;
          if (fewest < 0)
            fewest = split;
          most = split;
        end
        if (split == early.size())
          expected = candidate;
      end
      if (matched)
        board.note($sformatf("sets behind quote_ready low after dispatch %0d: order fits %0d to %0d of %0d spreads of the first set dispatched before the second",
                             last_before, fewest, most, early.size()));
      else
        board.fail($sformatf("sets behind quote_ready low after dispatch %0d: quote packets of spreads %s, no split of %s fits; with all of them early: %s",
                             last_before, spread_list_text(board.order_log), spread_list_text(early), spread_list_text(expected)));
      set_trigger(BROADCAST, 1, 64'd0);
    endtask

    task test_order();
      logic [63:0] spreads;
      int last;

      // after reset the search starts at spread 0, on cleared tables
      worked_order(63, spreads_of(3, 10, 40));

      plan_market();
      load_market('1, 4);
      settle("market");

      // the worked example after spread 20, and after the last spread of the set
      dispatch_alone(20);
      worked_order(20, spreads_of(40, 3, 10));
      dispatch_alone(40);
      worked_order(40, spreads_of(3, 10, 40));

      // neighbours of the last dispatch and the wrap at 63
      dispatch_alone(9);
      ordered_burst(64'h0000_0000_0000_0f00, "neighbours of 9");
      dispatch_alone(63);
      ordered_burst(64'hc000_0000_0000_0003, "wrap after 63");
      dispatch_alone(62);
      ordered_burst(64'hc000_0000_0000_0001, "wrap after 62");
      dispatch_alone(0);
      ordered_burst(64'h8000_0000_0000_0003, "neighbours of 0");
      dispatch_alone(31);
      ordered_burst(64'h0000_0001_8000_0000, "31 and 32 after 31");

      // every spread, after a spread in each quarter
      for (int i = 0; i < 4; i++) begin
        dispatch_alone(16 * i + between(0, 15));
        ordered_burst('1, "every spread");
      end

      // random sets, often holding the last dispatch and its neighbours
      for (int round = 0; round < 24; round++) begin
        last = pick(64);
        dispatch_alone(last);
        spreads = next_random() & next_random() & ((round % 3 == 0) ? next_random() : '1);
        if (chance(50))
          spreads[last] = 1'b1;
        if (chance(50))
          spreads[(last + 1) % 64] = 1'b1;
        if (chance(30))
          spreads[(last + 63) % 64] = 1'b1;
        if (spreads == 0)
          spreads[pick(64)] = 1'b1;
        ordered_burst(spreads, $sformatf("random set %0d", round));
      end
      settle("order of sets");

      // sets that arrive while others are pending
      order_behind_stall(30, 64'h0000_00f0_ff00_ff00, 64'h8000_0002_0010_0001);
      order_behind_stall(50, 64'h00ff_ffff_0000_000f, 64'h7f00_0000_ffff_fff0);
      settle("order behind a stall");

      // a core reset starts the search at 0 again
      dispatch_alone(20);
      fork core_reset_pulse(); join
      wait_core_ready();
      worked_order(63, spreads_of(3, 10, 40));
      ordered_burst(64'h0080_0000_0020_0009, "second set after reset");
    endtask

    // ------------------------------------------------------------------
    // run control

    task run();
      // power-on: both resets held past their minimum, released apart
      repeat (12) @(posedge vif.host_clk);
      vif.host_rst_n = 1'b1;
      #(0.37ns);
      vif.rst_n = 1'b1;
      wait_core_ready();
      case (test_name)
        "workload": test_workload();
        "cases": test_cases();
        "random": test_random();
        "conflicts": test_conflicts();
        "config": test_config();
        "core_reset": test_core_reset();
        "host_reset": test_host_reset();
        "xfer_resets": test_xfer_resets();
        "both_resets": test_both_resets();
        "snapshot": test_snapshot();
        "order": test_order();
        default: board.fail($sformatf("unknown test %s", test_name));
      endcase
      settle("end of run");
      board.finish_run();
    endtask

  endclass

endpackage
