module kamchatka_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // no reset on the stages, so assertion is sampled like release and the
  // port outputs only ever change from clk edges
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
