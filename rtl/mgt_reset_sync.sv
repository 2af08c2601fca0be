// Reset synchronizer with a test-mode bypass.
module mgt_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage_n;
  logic second_stage_n;

  // Assertion and release are both synchronized, so these flops have no clear.
  always_ff @(posedge clk) begin
    first_stage_n  <= rst_in_n;
    second_stage_n <= first_stage_n;
  end

  assign rst_out_n = test_mode ? rst_in_n : second_stage_n;

endmodule
