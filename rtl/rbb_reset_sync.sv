// Reset synchroniser whose output is used as a synchronous reset.
module rbb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan mode takes the pin directly, so the chains control the reset.
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
