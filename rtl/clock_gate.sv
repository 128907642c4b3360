// Integrated clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic clk_gated
);

  logic enable_or_reset;

  // Open the gate during reset, because the reset is synchronous and a closed
  // gate would keep the registers behind it from being reset.
  assign enable_or_reset = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (test_enable),
    .GCLK (clk_gated)
  );

endmodule
