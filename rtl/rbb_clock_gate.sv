// Integrated clock gate, also open while the synchronous reset is asserted.
module rbb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_n,
  output logic gated_clk
);

  logic open_request;

  // Gated registers would otherwise never see their synchronous reset.
  assign open_request = enable | ~reset_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
