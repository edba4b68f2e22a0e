// Header cache slice

module hdr_slice #(
  parameter int LINE_BYTES = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         cfg_enable,

  // Thread request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [2:0]   req_op,
  input  logic [4:0]   req_thread,
  input  logic [7:0]   req_offset,
  input  logic [255:0] req_data,
  input  logic [31:0]  req_mask,

  // Thread response
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data,
  output logic [1:0]   rsp_status,
  output logic [4:0]   rsp_thread,
  output logic [2:0]   rsp_op,

  // Fill
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [4:0]   fill_thread,
  input  logic [2:0]   fill_line,
  input  logic [1:0]   fill_kind,

  // Commit
  output logic         cmt_valid,
  input  logic         cmt_ready,
  output logic [255:0] cmt_data,
  output logic [23:0]  cmt_addr,
  output logic [31:0]  cmt_mask,
  output logic [4:0]   cmt_thread,

  // Commit acknowledgements
  input  logic [3:0]   ack_valid,
  input  logic [19:0]  ack_thread,

  // Event pulses
  output logic         evt_request,
  output logic         evt_line,
  output logic         evt_drop,

  // Scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  import hdr_pkg::*;

  localparam int REQUEST_WIDTH = 53;
  localparam int RESPONSE_WIDTH = 266;
  localparam int COMMIT_WIDTH = 317;

  // Reset and configuration registers
  logic         reset_q1;
  logic         reset_q2;
  logic         reset_any;
  logic         enable_q;

  // Request queue
  logic         request_push;
  logic [REQUEST_WIDTH-1:0] request_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]   request_valid;
  logic [1:0]   request_valid_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         request_pop;
  logic [2:0]   request_op;
  logic [4:0]   request_thread;
  logic [4:0]   request_lookup_thread;
  logic [7:0]   request_offset;
  logic [31:0]  request_mask;
  logic [255:0] request_data [2];
  logic         data_write_slot;
  logic         data_read_slot;

  // Fill input register
  logic         fill_push;
  logic         fill_head_valid;
  logic         fill_load;
  logic [1:0]   fill_load_slot;
  logic [23:0]  fill_read_select;
  logic [255:0] fill_oldest;
  logic         fill_drop;
  logic [1:0]   fill_head_kind;
  logic [4:0]   fill_head_thread;
  logic [2:0]   fill_head_line;
  logic [255:0] fill_head_data;
  logic [255:0] fill_write_data [3];

  // Banks
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [3:0]   bank_from_fill;
  logic [23:0]  bank_address;
  logic [255:0] bank_write_data [4];
  logic [255:0] bank_read_data [4];

  // Slot data
  logic         data_load;
  logic         data_advance;
  logic         status_select;
  logic [55:0]  status_word;
  logic [4:0]   s2_rotate;
  logic [255:0] s2_data;
  logic [31:0]  s2_mask;
  logic [255:0] rotated_data;
  logic [31:0]  rotated_mask;
  logic [255:0] s3_data;
  logic [31:0]  s3_mask;

  // Forwarding
  logic         forward_low_load;
  logic         forward_low_from_merge;
  logic [1:0]   forward_low_bank;
  logic         forward_high_load;
  logic         forward_high_from_merge;
  logic [1:0]   forward_high_bank;
  logic [255:0] forward_low;
  logic [255:0] forward_high;
  logic [255:0] buffer_data [4];
  logic [3:0]   buffer_load;

  // Merge and aligner
  logic         merge_valid;
  logic [1:0]   merge_kind;
  logic [2:0]   merge_line;
  logic [7:0]   merge_offset;
  logic [5:0]   merge_length;
  logic         merge_forward_self;
  logic         merge_forward_other;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         merged_valid;
  logic [2:0]   merged_line;
  logic         splice_out_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] merged;
  logic         align_load;
  logic [4:0]   align_rotate;
  logic [47:0]  low_select;
  logic [47:0]  high_select;
  logic [255:0] low_bank_line;
  logic [255:0] line_low;
  logic [255:0] line_high;
  logic [255:0] aligned;
  logic         status_load;
  logic [55:0]  s4_status_word;

  // Splice
  logic         splice_valid;
  logic         splice_emit;
  logic [4:0]   splice_shift;
  logic [23:0]  splice_addr;
  logic [31:0]  splice_mask;
  logic [4:0]   splice_thread;
  logic         splice_last;
  logic [31:0]  splice_select;
  logic [255:0] splice_line;
  logic         splice_out_valid;
  logic [255:0] splice_out_data;
  logic [23:0]  splice_out_addr;
  logic [31:0]  splice_out_mask;
  logic [4:0]   splice_out_thread;

  // Responses
  logic         response_valid;
  logic [1:0]   response_status;
  logic [4:0]   response_thread;
  logic [2:0]   response_op;
  logic [1:0]   response_source;
  logic [255:0] response_data;
  logic         done_valid;
  logic [4:0]   done_thread;
  logic         done_taken;
  logic         response_sent;
  logic         head_free;
  logic         queue_push;
  logic         queue_pop;
  logic [RESPONSE_WIDTH-1:0] queue_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]   queue_valid;
  logic [6:0]   queue_valid_next;
  logic [4:0]   commit_valid_next;
  /* verilator lint_on UNUSEDSIGNAL */

  // Commit queue
  logic [COMMIT_WIDTH-1:0] commit_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]   commit_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         commit_sent;

  // Acknowledgement registers
  logic [3:0]   ack_valid_q;
  logic [19:0]  ack_thread_q;

  // Width check
  if (LINE_BYTES != 32) begin : g_line_bytes_check
    $fatal(1, "hdr_slice is written for 32-byte lines");
  end

  // Register the reset pin twice. The second register clears the logic.
  always_ff @(posedge clk) begin
    reset_q1 <= reset;
    reset_q2 <= reset_q1;
  end

  assign reset_any = reset | reset_q1 | reset_q2;

  always_ff @(posedge clk) begin
    enable_q <= cfg_enable;
  end

  // Take requests
  assign request_push = req_valid & req_ready;

  hdr_queue #(
    .WIDTH (REQUEST_WIDTH),
    .DEPTH (2)
  ) u_request_queue (
    .clk        (clk),
    .reset      (reset_q2),
    .push       (request_push),
    .push_data  ({req_op, req_thread, req_thread, req_offset, req_mask}),
    .pop        (request_pop),
    .head       (request_head),
    .valid      (request_valid),
    .valid_next (request_valid_next)
  );

  assign {request_op, request_thread, request_lookup_thread, request_offset, request_mask} = request_head;

  // Keep the request data in a ring beside the queue, so that a pop moves only the control fields
  always_ff @(posedge clk) begin
    if (reset_q2) begin
      data_write_slot <= 1'b0;
      data_read_slot <= 1'b0;
    end
    else begin
      if (request_push) begin
        data_write_slot <= !data_write_slot;
      end
      if (request_pop) begin
        data_read_slot <= !data_read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (request_push && data_write_slot == 1'(slot)) begin
        request_data[slot] <= req_data;
      end
    end
  end

  // Take fill beats
  assign fill_push = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    if (reset_q2) begin
      fill_head_valid <= 1'b0;
    end
    else begin
      fill_head_valid <= fill_push;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_push) begin
      fill_head_kind <= fill_kind;
      fill_head_thread <= fill_thread;
      fill_head_line <= fill_line;
      fill_head_data <= fill_data;
    end
  end

  // Register the acknowledgement lanes
  always_ff @(posedge clk) begin
    if (reset_q2) begin
      ack_valid_q <= 4'd0;
    end
    else begin
      ack_valid_q <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_thread_q <= ack_thread;
  end

  // Port and hazard unit
  hdr_hazard u_hazard (
    .clk                     (clk),
    .reset                   (reset_q2),
    .reset_any               (reset_any),
    .enable                  (enable_q),
    .request_push            (request_push),
    .request_valid_next      (request_valid_next),
    .request_valid           (request_valid[0]),
    .request_op              (request_op),
    .request_thread          (request_thread),
    .request_lookup_thread   (request_lookup_thread),
    .request_offset          (request_offset),
    .request_mask            (request_mask),
    .request_pop             (request_pop),
    .req_ready               (req_ready),
    .fill_push               (fill_push),
    .fill_valid              (fill_head_valid),
    .fill_kind               (fill_head_kind),
    .fill_thread             (fill_head_thread),
    .fill_line               (fill_head_line),
    .fill_descriptor         (fill_head_data[39:0]),
    .fill_load               (fill_load),
    .fill_load_slot          (fill_load_slot),
    .fill_read_select        (fill_read_select),
    .fill_drop               (fill_drop),
    .fill_ready              (fill_ready),
    .bank_enable             (bank_enable),
    .bank_write              (bank_write),
    .bank_from_fill          (bank_from_fill),
    .bank_address            (bank_address),
    .data_load               (data_load),
    .data_advance            (data_advance),
    .status_select           (status_select),
    .status_word             (status_word),
    .s2_rotate               (s2_rotate),
    .forward_low_load        (forward_low_load),
    .forward_low_from_merge  (forward_low_from_merge),
    .forward_low_bank        (forward_low_bank),
    .forward_high_load       (forward_high_load),
    .forward_high_from_merge (forward_high_from_merge),
    .forward_high_bank       (forward_high_bank),
    .merge_valid             (merge_valid),
    .merge_kind              (merge_kind),
    .merge_line              (merge_line),
    .merge_offset            (merge_offset),
    .merge_length            (merge_length),
    .merge_forward_self      (merge_forward_self),
    .merge_forward_other     (merge_forward_other),
    .align_load              (align_load),
    .align_rotate            (align_rotate),
    .low_select              (low_select),
    .high_select             (high_select),
    .status_load             (status_load),
    .splice_valid            (splice_valid),
    .splice_emit             (splice_emit),
    .splice_shift            (splice_shift),
    .splice_addr             (splice_addr),
    .splice_mask             (splice_mask),
    .splice_thread           (splice_thread),
    .splice_last             (splice_last),
    .splice_select           (splice_select),
    .buffer_load             (buffer_load),
    .response_valid          (response_valid),
    .response_status         (response_status),
    .response_thread         (response_thread),
    .response_op             (response_op),
    .response_source         (response_source),
    .done_valid              (done_valid),
    .done_thread             (done_thread),
    .done_taken              (done_taken),
    .response_sent           (response_sent),
    .commit_sent             (commit_sent),
    .ack_valid               (ack_valid_q),
    .ack_thread              (ack_thread_q)
  );

  // Hold fill lines until their banks take them
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (fill_load && fill_load_slot == 2'(slot)) begin
        fill_write_data[slot] <= fill_head_data;
      end
    end
  end

  // Select each bank's write data
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      fill_oldest[32*group +: 32] = '0;
      for (int slot = 0; slot < 3; slot++) begin
        fill_oldest[32*group +: 32] = fill_oldest[32*group +: 32] | ({32{fill_read_select[3*group + slot]}} & fill_write_data[slot][32*group +: 32]);
      end
    end
    for (int b = 0; b < 4; b++) begin
      bank_write_data[b] = bank_from_fill[b] ? fill_oldest : buffer_data[b];
    end
  end

  // Banks
  hdr_bank u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[5:0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  hdr_bank u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[11:6]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  hdr_bank u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[17:12]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  hdr_bank u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[23:18]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // S2 data, or the status word of a STATUS request
  always_ff @(posedge clk) begin
    if (data_load) begin
      s2_data <= status_select ? {200'd0, status_word} : request_data[data_read_slot];
      s2_mask <= request_mask;
    end
  end

  // Rotate the request data up to the offset within the line
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      rotated_data[8*b +: 8] = s2_data[8*((b - int'(s2_rotate)) & 31) +: 8];
      rotated_mask[b] = s2_mask[(b - int'(s2_rotate)) & 31];
    end
  end

  always_ff @(posedge clk) begin
    if (data_advance) begin
      s3_data <= rotated_data;
      s3_mask <= rotated_mask;
    end
  end

  // Take forwarded lines at the edge after the bank read
  always_ff @(posedge clk) begin
    if (forward_low_load) begin
      forward_low <= forward_low_from_merge ? merged : buffer_data[forward_low_bank];
    end
    if (forward_high_load) begin
      forward_high <= forward_high_from_merge ? merged : buffer_data[forward_high_bank];
    end
  end

  // Edit merge
  hdr_merge #(
    .LINE_BYTES (LINE_BYTES)
  ) u_merge (
    .clk           (clk),
    .reset         (reset_q2),
    .valid         (merge_valid),
    .kind          (merge_kind),
    .line          (merge_line),
    .offset        (merge_offset),
    .length        (merge_length),
    .data_rot      (s3_data),
    .mask_rot      (s3_mask),
    .bank_line     (low_bank_line),
    .forward_self  (merge_forward_self),
    .forward_other (merge_forward_other),
    .forward_line  (forward_low),
    .merged_valid  (merged_valid),
    .merged_line   (merged_line),
    .merged        (merged)
  );

  // Pick the S3 lines with one-hot selects, each group of 32 bits with its own copy
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      logic [5:0] low;
      logic [5:0] high;
      logic [3:0] splice;
      low = low_select[6*group +: 6];
      high = high_select[6*group +: 6];
      splice = splice_select[4*group +: 4];
      low_bank_line[32*group +: 32] = '0;
      line_high[32*group +: 32] = '0;
      splice_line[32*group +: 32] = '0;
      for (int b = 0; b < 4; b++) begin
        low_bank_line[32*group +: 32] = low_bank_line[32*group +: 32] | ({32{low[b]}} & bank_read_data[b][32*group +: 32]);
        line_high[32*group +: 32] = line_high[32*group +: 32] | ({32{high[b]}} & bank_read_data[b][32*group +: 32]);
        splice_line[32*group +: 32] = splice_line[32*group +: 32] | ({32{splice[b]}} & bank_read_data[b][32*group +: 32]);
      end
      line_low[32*group +: 32] = low_bank_line[32*group +: 32] | ({32{low[4]}} & merged[32*group +: 32]) | ({32{low[5]}} & forward_low[32*group +: 32]);
      line_high[32*group +: 32] = line_high[32*group +: 32] | ({32{high[4]}} & merged[32*group +: 32]) | ({32{high[5]}} & forward_high[32*group +: 32]);
    end
  end

  // Read aligner
  hdr_align #(
    .LINE_BYTES (LINE_BYTES)
  ) u_align (
    .clk       (clk),
    .load      (align_load),
    .line_low  (line_low),
    .line_high (line_high),
    .rotate    (align_rotate),
    .data      (aligned)
  );

  // Keep the status word for the response
  always_ff @(posedge clk) begin
    if (status_load) begin
      s4_status_word <= s3_data[55:0];
    end
  end

  // Commit splice
  hdr_splice #(
    .LINE_BYTES (LINE_BYTES)
  ) u_splice (
    .clk        (clk),
    .reset      (reset_q2),
    .valid      (splice_valid),
    .emit       (splice_emit),
    .shift      (splice_shift),
    .line       (splice_line),
    .addr       (splice_addr),
    .mask       (splice_mask),
    .thread     (splice_thread),
    .last       (splice_last),
    .out_valid  (splice_out_valid),
    .out_data   (splice_out_data),
    .out_addr   (splice_out_addr),
    .out_mask   (splice_out_mask),
    .out_thread (splice_out_thread),
    .out_last   (splice_out_last)
  );

  // Post merged lines into the write buffers
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (buffer_load[b]) begin
        buffer_data[b] <= merged;
      end
    end
  end

  // Response data from S4
  always_comb begin
    case (response_source)
      2'd1: response_data = aligned;
      2'd2: response_data = {200'd0, s4_status_word};
      default: response_data = 256'd0;
    endcase
  end

  // The head register takes a finished commit's response first, then the queue, then S4
  assign response_sent = rsp_valid & rsp_ready;
  assign head_free = !rsp_valid | rsp_ready;
  assign done_taken = head_free & done_valid;
  assign queue_pop = head_free & !done_valid & queue_valid[0];
  assign queue_push = response_valid & !(head_free & !done_valid & !queue_valid[0]);

  hdr_queue #(
    .WIDTH (RESPONSE_WIDTH),
    .DEPTH (7)
  ) u_response_queue (
    .clk        (clk),
    .reset      (reset_q2),
    .push       (queue_push),
    .push_data  ({response_op, response_thread, response_status, response_data}),
    .pop        (queue_pop),
    .head       (queue_head),
    .valid      (queue_valid),
    .valid_next (queue_valid_next)
  );

  always_ff @(posedge clk) begin
    if (reset_q2) begin
      rsp_valid <= 1'b0;
    end
    else if (head_free) begin
      rsp_valid <= done_valid | queue_valid[0] | response_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (done_valid) begin
        rsp_op <= OP_COMMIT;
        rsp_thread <= done_thread;
        rsp_status <= ST_OK;
        rsp_data <= 256'd0;
      end
      else if (queue_valid[0]) begin
        {rsp_op, rsp_thread, rsp_status, rsp_data} <= queue_head;
      end
      else if (response_valid) begin
        rsp_op <= response_op;
        rsp_thread <= response_thread;
        rsp_status <= response_status;
        rsp_data <= response_data;
      end
    end
  end

  // Commit queue
  assign commit_sent = cmt_valid & cmt_ready;

  hdr_queue #(
    .WIDTH (COMMIT_WIDTH),
    .DEPTH (5)
  ) u_commit_queue (
    .clk        (clk),
    .reset      (reset_q2),
    .push       (splice_out_valid),
    .push_data  ({splice_out_thread, splice_out_mask, splice_out_addr, splice_out_data}),
    .pop        (commit_sent),
    .head       (commit_head),
    .valid      (commit_valid),
    .valid_next (commit_valid_next)
  );

  assign cmt_valid = commit_valid[0];
  assign {cmt_thread, cmt_mask, cmt_addr, cmt_data} = commit_head;

  // Event pulses
  always_ff @(posedge clk) begin
    if (reset_q2) begin
      evt_request <= 1'b0;
      evt_line <= 1'b0;
      evt_drop <= 1'b0;
    end
    else begin
      evt_request <= request_push;
      evt_line <= commit_sent;
      evt_drop <= fill_drop;
    end
  end

  // Scan chains are stitched in the layout flow
  assign scan_out = 4'd0;

endmodule
