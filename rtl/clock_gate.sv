// Clock gate wrapper around the kit's integrated clock gate
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gated_clk
);

  // Reset opens the gate so the flops behind it see the reset.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
