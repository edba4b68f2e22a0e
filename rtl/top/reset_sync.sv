// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic bypass;

  // Sample the raw reset twice
  always_ff @(posedge clk) begin
    stage1 <= !reset_n;
    stage2 <= stage1;
  end

  // Take the reset straight from the pin in test mode. The raw reset passes one kit AND cell
  // with test_mode, so that it reaches no register while test_mode is low: written as a
  // multiplexer, synthesis adds the consensus term (raw reset or stage2), through which the raw
  // reset reaches the registers after the synchronizer in functional mode.
  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (!reset_n),
    .Y (bypass)
  );

  assign reset = bypass | (!test_mode & stage2);

endmodule
