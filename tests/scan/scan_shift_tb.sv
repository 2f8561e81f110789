// Scan shift check: a random pattern through every chain of a stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;
  // CHAINS, CHAIN_LENGTH and CHAIN_INVERTS, written per netlist
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 256;
  // fewest bits that a found lag must agree on
  localparam int MIN_FOUND = 64;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int BITS = longest_chain() + MARGIN;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic upd_valid = 1'b0;
  logic upd_ready;
  logic [127:0] upd_data = '0;
  logic quote_valid;
  logic quote_ready = 1'b0;
  logic [127:0] quote_data;
  logic host_req_valid = 1'b0;
  logic host_req_ready;
  logic [5:0] host_req_spread = '0;
  logic host_resp_valid;
  logic host_resp_ready = 1'b0;
  logic [127:0] host_resp_data;
  logic host_resp_last;
  logic [1:0] host_resp_status;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  seamount dut (
    .clk(clk),
    .host_clk(host_clk),
    .rst_n(rst_n),
    .host_rst_n(host_rst_n),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
    .quote_valid(quote_valid),
    .quote_ready(quote_ready),
    .quote_data(quote_data),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_spread(host_req_spread),
    .host_resp_valid(host_resp_valid),
    .host_resp_ready(host_resp_ready),
    .host_resp_data(host_resp_data),
    .host_resp_last(host_resp_last),
    .host_resp_status(host_resp_status),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks run together at the shift period.
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) host_clk = ~host_clk;

  logic pattern [CHAINS][BITS];
  logic observed [CHAINS][BITS];

  // Mismatches and unknown bits of one chain when its output lags the pattern by lag edges.
  function automatic void compare(input int chain, input int lag, input bit inverts,
                                  output int compared, output int mismatches, output int unknown);
    compared = 0;
    mismatches = 0;
    unknown = 0;
    for (int edge_index = lag; edge_index < BITS; edge_index++) begin
      compared++;
      if ($isunknown(observed[chain][edge_index]))
        unknown++;
      else if (observed[chain][edge_index] !== (pattern[chain][edge_index - lag] ^ inverts))
        mismatches++;
    end
  endfunction

  function automatic bit agrees(input int chain, input int lag, input bit inverts);
    for (int edge_index = lag; edge_index < BITS; edge_index++)
      if (observed[chain][edge_index] !== (pattern[chain][edge_index - lag] ^ inverts))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int seed;
    int failures;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (pattern[chain, bit_index])
      pattern[chain][bit_index] = 1'($urandom);

    // Each bit is driven after a falling edge, taken by the first flop at the next rising
    // edge, and read at scan_out before the following one.
    for (int edge_index = 0; edge_index < BITS; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][edge_index];
      @(posedge clk);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][edge_index] = scan_out[chain];
    end

    failures = 0;
    $display("chain   expected      found  compared  mismatches  unknown  verdict");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared, mismatches, unknown;
      string expected, found;
      bit pass;

      // The expected length L shows as a lag of L - 1 edges.
      compare(chain, CHAIN_LENGTH[chain] - 1, CHAIN_INVERTS[chain], compared, mismatches, unknown);
      pass = mismatches == 0 && unknown == 0 && compared >= MARGIN;

      // The shortest lag at which the output repeats the pattern, in either polarity.
      found = "none";
      for (int lag = 0; lag <= BITS - MIN_FOUND && found == "none"; lag++)
        for (int inverts = 0; inverts < 2; inverts++)
          if (found == "none" && agrees(chain, lag, inverts))
            found = $sformatf("%0d%s", lag + 1, inverts ? " inv" : "");

      expected = $sformatf("%0d%s", CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? " inv" : "");
      $display("%5d  %9s  %9s  %8d  %10d  %7d  %s", chain, expected, found, compared,
               mismatches, unknown, pass ? "pass" : "FAIL");
      failures += !pass;
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else begin
      $display("SCAN SHIFT FAIL");
      $error("%0d of %0d chains do not return their pattern", failures, CHAINS);
    end
    $finish;
  end
endmodule
