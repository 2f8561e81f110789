// Four-state reset check: every control output is known once reset has acted
`timescale 1ns/1ps
module reset_x_tb;
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n;
  logic host_rst_n;
  logic upd_valid;
  logic upd_ready;
  logic [127:0] upd_data;
  logic quote_valid;
  logic quote_ready;
  logic [127:0] quote_data;
  logic host_req_valid;
  logic host_req_ready;
  logic [5:0] host_req_spread;
  logic host_resp_valid;
  logic host_resp_ready;
  logic [127:0] host_resp_data;
  logic host_resp_last;
  logic [1:0] host_resp_status;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  integer errors = 0;
  integer checked = 0;
  logic checking = 1'b0;

  always #0.5745 clk = ~clk;
  always #1.25 host_clk = ~host_clk;

  seamount dut (.*);

  // inputs idle, resets held at their minimum length of 8 cycles
  initial begin
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    upd_valid = 1'b0;
    upd_data = '0;
    quote_ready = 1'b1;
    host_req_valid = 1'b0;
    host_req_spread = '0;
    host_resp_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (8) @(posedge host_clk);
    rst_n = 1'b1;
    host_rst_n = 1'b1;
  end

  // control outputs are judged from the fourth edge after each reset has passed its synchronizer
  initial begin
    repeat (8) @(posedge host_clk);
    checking = 1'b1;
    repeat (400) @(posedge clk);
    if (checked == 0) begin
      $display("RESET CHECK FAIL: nothing was checked");
      $fatal(1);
    end
    if (errors != 0) begin
      $display("RESET CHECK FAIL: %0d unknown control outputs", errors);
      $fatal(1);
    end
    $display("RESET CHECK PASS: %0d samples", checked);
    $finish;
  end

  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      if ($isunknown({upd_ready, quote_valid, scan_out})) begin
        errors = errors + 1;
        $display("unknown core output at %t: upd_ready=%b quote_valid=%b scan_out=%b", $time, upd_ready, quote_valid, scan_out);
      end
    end
  end

  always @(negedge host_clk) begin
    if (checking) begin
      if ($isunknown({host_req_ready, host_resp_valid, host_resp_last, host_resp_status})) begin
        errors = errors + 1;
        $display("unknown host output at %t: req_ready=%b resp_valid=%b last=%b status=%b", $time, host_req_ready, host_resp_valid, host_resp_last, host_resp_status);
      end
    end
  end
endmodule
