// Behavioural model of the kit's ICGx1_ASAP7_75t_R, for simulation only.
// It stands in for the kit's own cell model, whose specify block Icarus Verilog can't compile.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg open_latch;

  // Transparent while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      open_latch = ENA | SE;

  // An unknown enable gives no edge. Icarus takes a step from 0 to X as a rising edge and would load
  // the register as if the gate had opened, which hides a register that its reset never reached.
  assign GCLK = CLK & (open_latch === 1'b1);

endmodule
