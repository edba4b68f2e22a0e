// Commit splice

module hdr_splice #(
  parameter int LINE_BYTES = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         valid,
  input  logic         emit,
  input  logic [4:0]   shift,
  input  logic [255:0] line,
  input  logic [23:0]  addr,
  input  logic [31:0]  mask,
  input  logic [4:0]   thread,
  input  logic         last,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [23:0]  out_addr,
  output logic [31:0]  out_mask,
  output logic [4:0]   out_thread,
  output logic         out_last
);

  logic [255:0] rotated_16;
  logic [255:0] rotated_8;
  logic [255:0] rotated_4;
  logic [255:0] rotated_2;
  logic [255:0] rotated;
  logic [255:0] previous;
  logic [31:0]  take_previous;
  logic [255:0] spliced;

  // Width check
  if (LINE_BYTES != 32) begin : g_line_bytes_check
    $fatal(1, "hdr_splice is written for 32-byte lines");
  end

  // Rotate the window line up by the shift
  assign rotated_16 = shift[4] ? {line[127:0], line[255:128]} : line;
  assign rotated_8 = shift[3] ? {rotated_16[191:0], rotated_16[255:192]} : rotated_16;
  assign rotated_4 = shift[2] ? {rotated_8[223:0], rotated_8[255:224]} : rotated_8;
  assign rotated_2 = shift[1] ? {rotated_4[239:0], rotated_4[255:240]} : rotated_4;
  assign rotated = shift[0] ? {rotated_2[247:0], rotated_2[255:248]} : rotated_2;

  // Fill the low bytes from the previous window line
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      take_previous[b] = 5'(b) < shift;
      spliced[8*b +: 8] = take_previous[b] ? previous[8*b +: 8] : rotated[8*b +: 8];
    end
  end

  // Keep the rotated line for the next one
  always_ff @(posedge clk) begin
    if (valid) begin
      previous <= rotated;
    end
  end

  // S4 register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= valid & emit;
    end
  end

  always_ff @(posedge clk) begin
    if (valid & emit) begin
      out_data <= spliced;
      out_addr <= addr;
      out_mask <= mask;
      out_thread <= thread;
      out_last <= last;
    end
  end

endmodule
