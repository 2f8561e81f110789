// Ports of the implied pricer as the testbench drives and samples them
interface seamount_tb_if;
  timeunit 1ns;
  timeprecision 1ps;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         host_clk = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         upd_valid = 1'b0;
  logic         upd_ready;
  logic [127:0] upd_data = '0;
  logic         quote_valid;
  logic         quote_ready = 1'b1;
  logic [127:0] quote_data;
  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic [5:0]   host_req_spread = '0;
  logic         host_resp_valid;
  logic         host_resp_ready = 1'b1;
  logic [127:0] host_resp_data;
  logic         host_resp_last;
  logic [1:0]   host_resp_status;
endinterface
