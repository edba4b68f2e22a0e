// Read aligner

module hdr_align #(
  parameter int LINE_BYTES = 32
) (
  input  logic         clk,
  input  logic         load,
  input  logic [255:0] line_low,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] line_high,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]   rotate,
  output logic [255:0] data
);

  logic [503:0] both_lines;
  logic [375:0] shifted_16;
  logic [311:0] shifted_8;
  logic [279:0] shifted_4;
  logic [263:0] shifted_2;
  logic [255:0] shifted_1;

  // Width check
  if (LINE_BYTES != 32) begin : g_line_bytes_check
    $fatal(1, "hdr_align is written for 32-byte lines");
  end

  // The top byte of the high line is never selected, because the rotate amount is at most 31.
  // Shift both lines down by the rotate amount, largest step first
  assign both_lines = {line_high[247:0], line_low};
  assign shifted_16 = rotate[4] ? both_lines[503:128] : both_lines[375:0];
  assign shifted_8 = rotate[3] ? shifted_16[375:64] : shifted_16[311:0];
  assign shifted_4 = rotate[2] ? shifted_8[311:32] : shifted_8[279:0];
  assign shifted_2 = rotate[1] ? shifted_4[279:16] : shifted_4[263:0];
  assign shifted_1 = rotate[0] ? shifted_2[263:8] : shifted_2[255:0];

  // S4 register
  always_ff @(posedge clk) begin
    if (load) begin
      data <= shifted_1;
    end
  end

endmodule
