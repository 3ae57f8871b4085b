// Local copy of the synchronized fabric reset, one clock later

module reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // No reset of its own: it takes 0 on the first edge while rst_in_n is low.
  logic stage;

  always_ff @(posedge clk) begin
    stage <= rst_in_n;
  end

  // scan controls the reset directly
  assign rst_out_n = test_mode ? rst_in_n : stage;

endmodule
