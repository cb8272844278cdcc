// One register stage of the feature bus as it crosses the slice.
module rbb_feed_reg (
  input  logic         clk,
  input  logic [255:0] ft_in,
  output logic [255:0] ft_out
);

  always_ff @(posedge clk) begin
    ft_out <= ft_in;
  end

endmodule
