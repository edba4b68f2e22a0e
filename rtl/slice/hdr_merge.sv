// Edit merge

module hdr_merge #(
  parameter int LINE_BYTES = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         valid,
  input  logic [1:0]   kind,
  input  logic [2:0]   line,
  input  logic [7:0]   offset,
  input  logic [5:0]   length,
  input  logic [255:0] data_rot,
  input  logic [31:0]  mask_rot,
  input  logic [255:0] bank_line,
  input  logic         forward_self,
  input  logic         forward_other,
  input  logic [255:0] forward_line,
  output logic         merged_valid,
  output logic [2:0]   merged_line,
  output logic [255:0] merged
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_INSERT = 2'd1;
  localparam logic [1:0] KIND_DELETE = 2'd2;

  logic         is_write;
  logic         is_insert;
  logic         is_delete;
  logic [8:0]   insert_end;
  logic         offset_line_below;
  logic         offset_line_equal;
  logic         end_line_below;
  logic         end_line_equal;
  logic [31:0]  below_offset_byte;
  logic [31:0]  below_end_byte;
  logic [31:0]  below_length;
  logic [31:0]  below_rest;
  logic [31:0]  before_offset;
  logic [31:0]  before_end;
  logic [31:0]  write_take;
  logic [31:0]  take_data;
  logic [31:0]  take_old;
  logic [31:0]  take_rotated;
  logic [4:0]   rotate_amount;
  logic [255:0] other_line;
  logic [255:0] old_line;
  logic [255:0] rotated_1;
  logic [255:0] rotated_2;
  logic [255:0] rotated_4;
  logic [255:0] rotated_8;
  logic [255:0] rotated;
  logic [255:0] residue;
  logic [255:0] fixed_part;
  logic [255:0] merged_next;

  // Width check
  if (LINE_BYTES != 32) begin : g_line_bytes_check
    $fatal(1, "hdr_merge is written for 32-byte lines");
  end

  // Decode the edit
  assign is_write = kind == KIND_WRITE;
  assign is_insert = kind == KIND_INSERT;
  assign is_delete = kind == KIND_DELETE;
  assign insert_end = {1'b0, offset} + {3'b000, length};

  // Place this line against the offset and the insert end
  assign offset_line_below = line < offset[7:5];
  assign offset_line_equal = line == offset[7:5];
  assign end_line_below = {1'b0, line} < insert_end[8:5];
  assign end_line_equal = {1'b0, line} == insert_end[8:5];

  // Byte thresholds, each compared with constants only
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      below_offset_byte[b] = 5'(b) < offset[4:0];
      below_end_byte[b] = 5'(b) < insert_end[4:0];
      below_length[b] = 6'(b) < length;
      below_rest[b] = length < 6'(32 - b);
    end
  end

  // Window bytes below the offset and below the insert end
  assign before_offset = {32{offset_line_below}} | ({32{offset_line_equal}} & below_offset_byte);
  assign before_end = {32{end_line_below}} | ({32{end_line_equal}} & below_end_byte);

  // Masked bytes of the first or the second line of a write
  assign write_take = mask_rot & (offset_line_equal ? ~below_offset_byte : below_offset_byte);

  // Byte selects, from request fields only
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      take_data[b] = is_write ? write_take[b] : is_insert & ~before_offset[b] & before_end[b];
      take_old[b] = is_write ? ~write_take[b] : before_offset[b];
      take_rotated[b] = (is_insert & ~before_end[b] & ~below_length[b]) | (is_delete & ~before_offset[b] & below_rest[b]);
    end
  end

  // Rotate up by n for an insert and down by n for a delete
  assign rotate_amount = is_delete ? 5'd0 - length[4:0] : length[4:0];

  // Old line, with the merge register last in the mux
  assign other_line = forward_other ? forward_line : bank_line;
  assign old_line = forward_self ? merged : other_line;

  // Rotate the old line, smallest step first
  assign rotated_1 = rotate_amount[0] ? {old_line[247:0], old_line[255:248]} : old_line;
  assign rotated_2 = rotate_amount[1] ? {rotated_1[239:0], rotated_1[255:240]} : rotated_1;
  assign rotated_4 = rotate_amount[2] ? {rotated_2[223:0], rotated_2[255:224]} : rotated_2;
  assign rotated_8 = rotate_amount[3] ? {rotated_4[191:0], rotated_4[255:192]} : rotated_4;
  assign rotated = rotate_amount[4] ? {rotated_8[127:0], rotated_8[255:128]} : rotated_8;

  // Select each byte, the rotated line last
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      fixed_part[8*b +: 8] = take_data[b] ? data_rot[8*b +: 8] : take_old[b] ? old_line[8*b +: 8] : residue[8*b +: 8];
      merged_next[8*b +: 8] = take_rotated[b] ? rotated[8*b +: 8] : fixed_part[8*b +: 8];
    end
  end

  // The residue is kept already rotated. Every line of a walk has the same length, so the bytes that
  // spill into the next line sit at their final position and the residue loop has no rotator in it.
  always_ff @(posedge clk) begin
    if (valid) begin
      residue <= rotated;
    end
  end

  // S4 register
  always_ff @(posedge clk) begin
    if (reset) begin
      merged_valid <= 1'b0;
    end
    else begin
      merged_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      merged_line <= line;
      merged <= merged_next;
    end
  end

endmodule
