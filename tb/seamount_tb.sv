// Self-checking top-level testbench of Seamount-IPE
module seamount_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import seamount_tb_pkg::*;
  import seamount_tb_tests::*;

  localparam real RUN_LIMIT_NS = 400000.0;

  seamount_tb_if ports ();
  // left unchecked: the layout's netlist drives it from the stitched chains
  logic [7:0] scan_out;

  seamount dut (
    .clk              (ports.clk),
    .rst_n            (ports.rst_n),
    .host_clk         (ports.host_clk),
    .host_rst_n       (ports.host_rst_n),
    .upd_valid        (ports.upd_valid),
    .upd_ready        (ports.upd_ready),
    .upd_data         (ports.upd_data),
    .quote_valid      (ports.quote_valid),
    .quote_ready      (ports.quote_ready),
    .quote_data       (ports.quote_data),
    .host_req_valid   (ports.host_req_valid),
    .host_req_ready   (ports.host_req_ready),
    .host_req_spread  (ports.host_req_spread),
    .host_resp_valid  (ports.host_resp_valid),
    .host_resp_ready  (ports.host_resp_ready),
    .host_resp_data   (ports.host_resp_data),
    .host_resp_last   (ports.host_resp_last),
    .host_resp_status (ports.host_resp_status),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  string     test_name = "workload";
  int        seed = 1;
  real       period_ns = 1.149;
  int        clk_high_ps;
  int        clk_low_ps;
  real       host_phase_ns;
  scoreboard board;
  bench      tests;

  // monitors, sampling half a cycle before the edge that acts

  always @(negedge ports.clk) begin
    board.core_sample(ports.rst_n, ports.upd_valid, ports.upd_ready, ports.upd_data,
                      ports.quote_valid, ports.quote_ready, ports.quote_data);
    if (board.stop)
      board.finish_run();
  end

  always @(negedge ports.host_clk)
    board.host_sample(ports.rst_n, ports.host_rst_n, ports.host_req_valid, ports.host_req_ready, ports.host_req_spread,
                      ports.host_resp_valid, ports.host_resp_ready, ports.host_resp_data, ports.host_resp_last,
                      ports.host_resp_status);

  always @(ports.rst_n)
    if (board != null)
      board.core_reset_edge(ports.rst_n);

  // ready patterns: quote_ready 0 high, 1 toggling, 2 random, 3 low; host_resp_ready 0 high, 1 random, 2 low

  always @(posedge ports.clk)
    case (tests.quote_mode)
      0: ports.quote_ready <= 1'b1;
      1: ports.quote_ready <= !ports.quote_ready;
      2: ports.quote_ready <= tests.chance(70);
      default: ports.quote_ready <= 1'b0;
    endcase

  always @(posedge ports.host_clk)
    case (tests.host_ready_mode)
      0: ports.host_resp_ready <= 1'b1;
      1: ports.host_resp_ready <= tests.host_coin(60);
      default: ports.host_resp_ready <= 1'b0;
    endcase

  // run control

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0 + 0.5) - clk_high_ps;
    host_phase_ns = 0.31 + real'((seed * 37) % 200) / 100.0;
    board = new(test_name, period_ns);
    board.trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", board.max_errors));
    tests = new(ports, board, test_name, seed, period_ns);
    $display("test %s, seed %0d, clk period %0.3f ns, host_clk period %0.3f ns, %0d pricing lanes",
             test_name, seed, period_ns, HOST_PERIOD_NS, LANES);
    fork
      forever begin
        #(clk_low_ps * 1ps) ports.clk = 1'b1;
        #(clk_high_ps * 1ps) ports.clk = 1'b0;
      end
      begin
        #(host_phase_ns * 1ns);
        forever begin
          ports.host_clk = 1'b1;
          #(HOST_PERIOD_NS / 2.0 * 1ns) ports.host_clk = 1'b0;
          #(HOST_PERIOD_NS / 2.0 * 1ns);
        end
      end
      tests.host_agent();
      tests.run();
    join_none
  end

  // watchdog
  initial begin
    #(RUN_LIMIT_NS * 1ns);
    board.fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, RUN_LIMIT_NS));
    board.finish_run();
  end

endmodule
