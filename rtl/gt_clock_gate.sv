// Wrapper of the ASAP7 integrated clock gate.
module gt_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate opens while the domain is in reset, so a synchronous reset
  // reaches the registers behind it.
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
