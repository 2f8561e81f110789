// Leg level file of a pricing lane, two banks that alternate by job.
// Each entry holds one level of one leg: its cumulative lot count and its weighted price. One
// job fills a bank while the allocator walks the other, and every entry sits behind its own
// clock gate because it is written once per job.
module level_file (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // one write per leg and cycle
  input  logic [3:0]   write_valid,
  input  logic [3:0]   write_bank,
  input  logic [7:0]   write_level,
  input  logic [103:0] write_count,
  input  logic [191:0] write_term,
  // whole bank read, leg j level l at entry 4j+l
  input  logic         read_bank,
  output logic [415:0] read_count,
  output logic [767:0] read_term
);

  logic [415:0] bank_count [2];
  logic [767:0] bank_term [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar leg = 0; leg < 4; leg++) begin : g_leg
      for (genvar level = 0; level < 4; level++) begin : g_level
        localparam int ENTRY = 4 * leg + level;

        logic write_enable;
        logic entry_clk;
        logic [25:0] count_q;
        logic [47:0] term_q;

        assign write_enable = write_valid[leg]
                            && write_bank[leg] == 1'(bank)
                            && write_level[2*leg +: 2] == 2'(level);

        clock_gate u_gate (
          .clk       (clk),
          .enable    (write_enable),
          .rst       (rst),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          count_q <= write_count[26*leg +: 26];
          term_q <= write_term[48*leg +: 48];
        end

        assign bank_count[bank][26*ENTRY +: 26] = count_q;
        assign bank_term[bank][48*ENTRY +: 48] = term_q;
      end
    end
  end

  assign read_count = bank_count[read_bank];
  assign read_term = bank_term[read_bank];

endmodule
