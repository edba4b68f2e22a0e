// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Sample the raw reset twice
  always_ff @(posedge clk) begin
    stage1 <= !reset_n;
    stage2 <= stage1;
  end

  // Take the reset straight from the pin in test mode
  assign reset = test_mode ? !reset_n : stage2;

endmodule
