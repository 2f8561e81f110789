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

  upd_ingress u_ingress (
    .clk (clk),
    .rst (rst)
  );

  ladder_banks u_ladder (
    .clk (clk),
    .rst (rst)
  );

  def_table u_def (
    .clk (clk),
    .rst (rst)
  );

  book_writer u_book (
    .clk (clk),
    .rst (rst)
  );

  assign upd_ready = 1'b0;
  assign quote_valid = 1'b0;
  assign quote_data = '0;
  assign host_req_ready = 1'b0;
  assign host_resp_valid = 1'b0;
  assign host_resp_data = '0;
  assign host_resp_last = 1'b0;
  assign host_resp_status = '0;
  assign scan_out = '0;

endmodule
