// Port and hazard unit

module hdr_hazard
  import hdr_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_any,
  input  logic         enable,

  // Request queue
  input  logic         request_push,
  input  logic [1:0]   request_valid_next,
  input  logic         request_valid,
  input  logic [2:0]   request_op,
  input  logic [4:0]   request_thread,
  input  logic [4:0]   request_lookup_thread,
  input  logic [7:0]   request_offset,
  input  logic [31:0]  request_mask,
  output logic         request_pop,
  output logic         req_ready,

  // Fill input register
  input  logic         fill_push,
  input  logic         fill_valid,
  input  logic [1:0]   fill_kind,
  input  logic [4:0]   fill_thread,
  input  logic [2:0]   fill_line,
  input  logic [39:0]  fill_descriptor,
  output logic         fill_load,
  output logic [1:0]   fill_load_slot,
  output logic [23:0]  fill_read_select,
  output logic         fill_drop,
  output logic         fill_ready,

  // Bank ports
  output logic [3:0]   bank_enable,
  output logic [3:0]   bank_write,
  output logic [3:0]   bank_from_fill,
  output logic [23:0]  bank_address,

  // S2 slot data
  output logic         data_load,
  output logic         data_advance,
  output logic         status_select,
  output logic [55:0]  status_word,
  output logic [4:0]   s2_rotate,

  // Forward registers
  output logic         forward_low_load,
  output logic         forward_low_from_merge,
  output logic [1:0]   forward_low_bank,
  output logic         forward_high_load,
  output logic         forward_high_from_merge,
  output logic [1:0]   forward_high_bank,

  // Merge
  output logic         merge_valid,
  output logic [1:0]   merge_kind,
  output logic [2:0]   merge_line,
  output logic [7:0]   merge_offset,
  output logic [5:0]   merge_length,
  output logic         merge_forward_self,
  output logic         merge_forward_other,

  // Aligner
  output logic         align_load,
  output logic [4:0]   align_rotate,
  output logic [47:0]  low_select,
  output logic [47:0]  high_select,
  output logic         status_load,

  // Splice
  output logic         splice_valid,
  output logic         splice_emit,
  output logic [4:0]   splice_shift,
  output logic [23:0]  splice_addr,
  output logic [31:0]  splice_mask,
  output logic [4:0]   splice_thread,
  output logic         splice_last,
  output logic [31:0]  splice_select,

  // Write buffers
  output logic [3:0]   buffer_load,

  // Responses
  output logic         response_valid,
  output logic [1:0]   response_status,
  output logic [4:0]   response_thread,
  output logic [2:0]   response_op,
  output logic [1:0]   response_source,
  output logic         done_valid,
  output logic [4:0]   done_thread,
  input  logic         done_taken,
  input  logic         response_sent,

  // Commit queue and acknowledgements
  input  logic         commit_sent,
  input  logic [3:0]   ack_valid,
  input  logic [19:0]  ack_thread
);

  localparam int THREAD_COUNT = 32;
  localparam int CREDITS = 8;
  localparam int COMMIT_SLOTS = 5;
  localparam int FILL_PATIENCE = 4;
  localparam int FILL_SLOTS = 3;

  localparam logic [1:0] SOURCE_BANK = 2'd0;
  localparam logic [1:0] SOURCE_MERGE = 2'd1;
  localparam logic [1:0] SOURCE_FORWARD = 2'd2;

  localparam logic [1:0] RESPONSE_ZERO = 2'd0;
  localparam logic [1:0] RESPONSE_ALIGNED = 2'd1;
  localparam logic [1:0] RESPONSE_STATUS = 2'd2;

  // Per-thread state
  logic [1:0]   window_state [THREAD_COUNT];
  logic [4:0]   head_start [THREAD_COUNT];
  logic [7:0]   head_end [THREAD_COUNT];
  logic [4:0]   tail_count [THREAD_COUNT];
  logic [23:0]  tail_line [THREAD_COUNT];
  logic [7:0]   tail_end [THREAD_COUNT];
  // Lines that the header and tail may fill, counted from line 0: the fill's boundary line plus the
  // tail line and the 64 bytes of headroom. INSERT is refused where its last byte would pass them.
  logic [3:0]   growth_limit [THREAD_COUNT];
  logic [3:0]   outstanding [THREAD_COUNT];
  logic [THREAD_COUNT-1:0] commit_done;

  // S1 lookup and checks
  logic [1:0]   s1_state;
  logic [4:0]   s1_head_start;
  logic [7:0]   s1_head_end;
  logic [4:0]   s1_tail_count;
  logic [23:0]  s1_tail_line;
  logic [7:0]   s1_tail_end;
  logic [3:0]   s1_growth_limit;
  logic [5:0]   s1_length;
  logic         s1_length_ok;
  logic [8:0]   s1_insert_end;
  logic [8:0]   s1_delete_end;
  logic         s1_after_start;
  logic [1:0]   s1_status;
  logic         s1_edit;
  logic         s1_read;
  logic         s1_second_write;
  logic [2:0]   s1_first_line;
  logic [2:0]   s1_final_line;
  logic         s1_multi;
  logic [7:0]   s1_new_head_end;
  logic [7:0]   s1_new_tail_end;
  logic         s1_edit_update;
  logic [7:0]   s1_head_end_next;
  logic [7:0]   s1_tail_end_next;

  // Walk
  logic         walking;
  logic         walking_next;
  logic         slot_issue;
  logic [2:0]   walk_op;
  logic [4:0]   walk_thread;
  logic [7:0]   walk_offset;
  logic [5:0]   walk_length;
  logic         slot_valid;
  logic [2:0]   slot_op;
  logic [4:0]   slot_thread;
  logic [7:0]   slot_offset;
  logic [5:0]   slot_length;
  logic         slot_edit;
  logic         slot_read;
  logic [2:0]   walk_line;
  logic [2:0]   walk_final;
  logic         walk_down;
  logic         slot_down;
  logic [2:0]   slot_line;
  logic         slot_last;
  logic [1:0]   slot_status;
  logic         slot_writes;
  logic         slot_first_ok;
  logic [2:0]   lane_line [2];
  logic         lane_two;
  logic [1:0]   lane_source [2];
  logic         lane_from_merge [2];
  logic [3:0]   request_want;
  logic [3:0]   request_word;
  logic [3:0]   bank_blocked;

  // Pipeline slots
  logic         s2_valid;
  logic [2:0]   s2_op;
  logic [4:0]   s2_thread;
  logic [2:0]   s2_line;
  logic [7:0]   s2_offset;
  logic [5:0]   s2_length;
  logic         s2_respond;
  logic [1:0]   s2_status;
  logic         s2_writes;
  logic [1:0]   s2_low_source;
  logic [1:0]   s2_high_source;
  logic         s2_low_from_merge;
  logic         s2_high_from_merge;
  logic         s3_valid;
  logic [2:0]   s3_op;
  logic [4:0]   s3_thread;
  logic [2:0]   s3_line;
  logic [7:0]   s3_offset;
  logic [5:0]   s3_length;
  logic         s3_respond;
  logic [1:0]   s3_status;
  logic         s3_writes;
  logic [1:0]   s3_low_source;
  logic [5:0]   low_select_next;
  logic [5:0]   high_select_next;
  logic         s4_valid;
  logic [2:0]   s4_op;
  logic [4:0]   s4_thread;
  logic [2:0]   s4_line;
  logic         s4_respond;
  logic [1:0]   s4_status;
  logic         s4_writes;

  // Write buffers
  logic [3:0]   buffer_valid;
  logic [4:0]   buffer_thread [4];
  logic [3:0]   buffer_word;
  logic [3:0]   urgent;
  logic [3:0]   holding;

  // Bank grants
  logic [3:0]   grant_drain;
  logic [3:0]   grant_fill;
  logic [3:0]   grant_request;
  logic [3:0]   other_drain;
  logic [3:0]   other_commit;
  logic [3:0]   other_fill;
  logic [5:0]   other_address [4];

  // Fill write ring
  logic [2:0]   ring_valid;
  logic [2:0]   ring_valid_next;
  logic [4:0]   ring_thread [FILL_SLOTS];
  logic [2:0]   ring_line [FILL_SLOTS];
  logic [2:0]   ring_tail;
  logic [1:0]   ring_read;
  logic [1:0]   ring_write;
  logic [1:0]   ring_count_next;
  logic         fill_write_valid;
  logic [4:0]   fill_write_thread;
  logic [2:0]   fill_write_line;
  logic         fill_write_tail;
  logic [3:0]   fill_write_age;
  logic         fill_write_busy;
  logic [3:0]   fill_want;
  logic [3:0]   fill_aged;
  logic         fill_written;
  logic         fill_process;
  logic [1:0]   fill_state;
  logic [2:0]   fill_boundary;
  logic [7:0]   descriptor_start;
  logic [7:0]   descriptor_tail;
  logic         descriptor_ok;
  logic         descriptor_apply;
  logic         line_ok;
  logic         tail_pending;
  logic         release_now;
  logic         tail_ready;

  // Commit stream
  logic         commit_push;
  logic [4:0]   commit_queue_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   commit_queue_valid;
  logic [7:0]   commit_queue_valid_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         prep_take;
  logic         prep_valid;
  logic [4:0]   prep_thread;
  logic [4:0]   prep_head_start;
  logic [7:0]   prep_tail_end;
  logic [23:0]  prep_tail_line;
  logic         prep_busy;
  logic [4:0]   prep_shift_next;
  logic [5:0]   prep_bound_next;
  logic [3:0]   prep_lines;
  logic         stream_take;
  logic         stream_valid;
  logic [4:0]   stream_thread;
  logic [2:0]   stream_line;
  logic [2:0]   stream_last;
  logic [4:0]   stream_shift;
  logic [4:0]   stream_bound;
  logic         stream_emit_first;
  logic [23:0]  stream_base;
  logic         stream_emit;
  logic         stream_ready;
  logic         stream_read;
  logic [31:0]  stream_mask;
  logic [3:0]   commit_want;
  logic [2:0]   commit_reserved;
  logic         c2_valid;
  logic         c2_emit;
  logic [4:0]   c2_shift;
  logic [23:0]  c2_addr;
  logic [31:0]  c2_mask;
  logic [4:0]   c2_thread;
  logic         c2_last;
  logic [1:0]   c2_bank;

  // Acknowledgements and credits
  logic [2:0]   ack_count [THREAD_COUNT];
  logic [THREAD_COUNT-1:0] commit_complete;
  logic [3:0]   credits_used;
  logic [3:0]   credits_next;
  logic         request_full_next;

  // Look up the request's thread
  assign s1_state = window_state[request_thread];
  assign s1_head_start = head_start[request_thread];
  assign s1_head_end = head_end[request_thread];
  assign s1_tail_count = tail_count[request_thread];
  assign s1_tail_line = tail_line[request_thread];
  // The last tail byte decides the first line of a DELETE, which is on the path into the macros. It is
  // looked up with a copy of the thread field to keep the fan-out of that path small.
  assign s1_tail_end = tail_end[request_lookup_thread];
  assign s1_growth_limit = growth_limit[request_thread];

  // Decode the length code
  always_comb begin
    s1_length = 6'd0;
    for (int k = 0; k < 32; k++) begin
      if (request_mask[k]) begin
        s1_length = 6'(k + 1);
      end
    end
  end

  assign s1_length_ok = (request_mask != 32'd0) & ((request_mask & (request_mask + 32'd1)) == 32'd0);

  // Window bounds. An INSERT may end no later than the last byte of line growth_limit - 1, which
  // bounds the header's net growth since its fill to 64 bytes (head_end + n <= tail start + 64) and
  // keeps it inside the window.
  assign s1_insert_end = {1'b0, s1_tail_end} + {3'b000, s1_length};
  assign s1_delete_end = {1'b0, request_offset} + {3'b000, s1_length};
  assign s1_after_start = request_offset >= {3'b000, s1_head_start};

  // Check the request
  always_comb begin
    case (request_op)
      OP_READ, OP_WRITE, OP_COMMIT: begin
        s1_status = (s1_state == WIN_READY) ? ST_OK : ST_NOT_READY;
      end
      OP_INSERT: begin
        if (s1_state != WIN_READY) begin
          s1_status = ST_NOT_READY;
        end
        else if (!s1_length_ok || !s1_after_start || request_offset > s1_head_end || s1_insert_end[8:5] >= s1_growth_limit) begin
          s1_status = ST_BAD_ARG;
        end
        else begin
          s1_status = ST_OK;
        end
      end
      OP_DELETE: begin
        if (s1_state != WIN_READY) begin
          s1_status = ST_NOT_READY;
        end
        else if (!s1_length_ok || !s1_after_start || s1_delete_end > {1'b0, s1_head_end}) begin
          s1_status = ST_BAD_ARG;
        end
        else begin
          s1_status = ST_OK;
        end
      end
      OP_STATUS: begin
        s1_status = ST_OK;
      end
      OP_RELEASE: begin
        s1_status = (s1_state == WIN_READY || s1_state == WIN_FILLING) ? ST_OK : ST_NOT_READY;
      end
      default: begin
        s1_status = ST_BAD_OP;
      end
    endcase
  end

  // Lines of the request
  assign s1_edit = request_op == OP_WRITE || request_op == OP_INSERT || request_op == OP_DELETE;
  assign s1_read = request_op == OP_READ;
  assign s1_second_write = (request_offset[4:0] != 5'd0) && ((request_mask >> (6'd32 - {1'b0, request_offset[4:0]})) != 32'd0);
  assign s1_first_line = (request_op == OP_DELETE) ? s1_tail_end[7:5] : request_offset[7:5];

  always_comb begin
    case (request_op)
      OP_WRITE: s1_final_line = request_offset[7:5] + {2'b00, s1_second_write};
      OP_INSERT: s1_final_line = s1_insert_end[7:5];
      default: s1_final_line = request_offset[7:5];
    endcase
  end

  assign s1_multi = s1_edit && s1_status == ST_OK && s1_first_line != s1_final_line;

  // Current slot, the first one of the request at the queue head or the next line of a walk
  assign slot_valid = walking || request_valid;
  assign slot_op = walking ? walk_op : request_op;
  assign slot_thread = walking ? walk_thread : request_thread;
  assign slot_offset = walking ? walk_offset : request_offset;
  assign slot_length = walking ? walk_length : s1_length;
  assign slot_line = walking ? walk_line : s1_first_line;
  assign slot_last = walking ? (walk_line == walk_final) : !s1_multi;
  assign slot_status = walking ? ST_OK : s1_status;
  assign slot_edit = walking || s1_edit;
  assign slot_read = !walking && s1_read;
  assign slot_writes = walking || (s1_edit && s1_status == ST_OK);
  assign slot_first_ok = slot_issue && !walking && s1_status == ST_OK;
  assign slot_down = walking ? walk_down : request_op == OP_DELETE;

  // Lines read by the slot
  assign lane_line[0] = slot_read ? request_offset[7:5] : slot_line;
  assign lane_line[1] = request_offset[7:5] + 3'd1;
  assign lane_two = slot_read && request_offset[4:0] != 5'd0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      request_want[b] = slot_valid && (slot_read || slot_edit) && lane_line[0][1:0] == 2'(b);
      request_want[b] = request_want[b] || (slot_valid && lane_two && lane_line[1][1:0] == 2'(b));
      request_word[b] = (lane_line[0][1:0] == 2'(b)) ? lane_line[0][2] : lane_line[1][2];
    end
  end

  // Find the youngest in-flight copy of each line
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic in_s2;
      logic in_s3;
      logic in_s4;
      logic in_buffer;
      logic [1:0] lane_bank;
      lane_bank = lane_line[lane][1:0];
      in_s2 = s2_valid && s2_writes && s2_thread == slot_thread && s2_line == lane_line[lane];
      in_s3 = s3_valid && s3_writes && s3_thread == slot_thread && s3_line == lane_line[lane];
      in_s4 = s4_valid && s4_writes && s4_thread == slot_thread && s4_line == lane_line[lane];
      in_buffer = buffer_valid[lane_bank] && buffer_thread[lane_bank] == slot_thread && buffer_word[lane_bank] == lane_line[lane][2];
      if (!slot_read && !slot_edit) begin
        lane_source[lane] = SOURCE_BANK;
      end
      else if (in_s2) begin
        lane_source[lane] = SOURCE_MERGE;
      end
      else if (in_s3 || in_s4 || in_buffer) begin
        lane_source[lane] = SOURCE_FORWARD;
      end
      else begin
        lane_source[lane] = SOURCE_BANK;
      end
      lane_from_merge[lane] = in_s3;
    end
  end

  // Let the slot leave when its banks are free. The queue gives up a request at its first slot, and a walk
  // goes on from the walk registers.
  assign bank_blocked = urgent | commit_want | fill_aged | holding;
  assign slot_issue = slot_valid && (request_want & bank_blocked) == 4'd0;
  assign request_pop = slot_issue && !walking;
  assign data_load = request_pop;
  assign walking_next = slot_issue ? !slot_last : walking;

  // Step the walk
  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b0;
    end
    else begin
      walking <= walking_next;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_issue) begin
      walk_line <= slot_down ? slot_line - 3'd1 : slot_line + 3'd1;
    end
    if (request_pop) begin
      walk_op <= request_op;
      walk_thread <= request_thread;
      walk_offset <= request_offset;
      walk_length <= s1_length;
      walk_final <= s1_final_line;
      walk_down <= request_op == OP_DELETE;
    end
  end

  // Status word
  always_comb begin
    status_word = 56'd0;
    if (s1_state != WIN_EMPTY) begin
      status_word[1:0] = s1_state;
      status_word[12:8] = s1_head_start;
      status_word[23:16] = s1_head_end;
      status_word[28:24] = s1_tail_count;
      status_word[55:32] = s1_tail_line;
    end
  end

  assign status_select = request_op == OP_STATUS;

  // S2 slot
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= slot_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_issue) begin
      s2_op <= slot_op;
      s2_thread <= slot_thread;
      s2_line <= lane_line[0];
      s2_offset <= slot_offset;
      s2_length <= slot_length;
      s2_respond <= slot_last && !(slot_op == OP_COMMIT && slot_status == ST_OK);
      s2_status <= slot_status;
      s2_writes <= slot_writes;
      s2_low_source <= lane_source[0];
      s2_high_source <= lane_two ? lane_source[1] : SOURCE_BANK;
      s2_low_from_merge <= lane_from_merge[0];
      s2_high_from_merge <= lane_from_merge[1];
    end
  end

  assign s2_rotate = (s2_op == OP_STATUS) ? 5'd0 : s2_offset[4:0];
  assign data_advance = s2_valid;

  // Load the forward registers at the edge after the bank read
  assign forward_low_load = s2_valid && s2_low_source == SOURCE_FORWARD;
  assign forward_low_from_merge = s2_low_from_merge;
  assign forward_low_bank = s2_line[1:0];
  assign forward_high_load = s2_valid && s2_high_source == SOURCE_FORWARD;
  assign forward_high_from_merge = s2_high_from_merge;
  assign forward_high_bank = s2_line[1:0] + 2'd1;

  // S3 slot
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_op <= s2_op;
      s3_thread <= s2_thread;
      s3_line <= s2_line;
      s3_offset <= s2_offset;
      s3_length <= s2_length;
      s3_respond <= s2_respond;
      s3_status <= s2_status;
      s3_writes <= s2_writes;
      s3_low_source <= s2_low_source;
    end
  end

  // Merge controls
  assign merge_valid = s3_valid && s3_writes;
  assign merge_line = s3_line;
  assign merge_offset = s3_offset;
  assign merge_length = s3_length;
  assign merge_forward_self = s3_low_source == SOURCE_MERGE;
  assign merge_forward_other = s3_low_source == SOURCE_FORWARD;

  always_comb begin
    case (s3_op)
      OP_INSERT: merge_kind = 2'd1;
      OP_DELETE: merge_kind = 2'd2;
      default: merge_kind = 2'd0;
    endcase
  end

  // Aligner controls
  assign align_load = s3_valid && s3_op == OP_READ;
  assign align_rotate = s3_offset[4:0];
  // Take the S3 line selects one-hot from registers, one copy for each 32-bit group of a line, because
  // each select steers a 256-bit mux.
  always_comb begin
    low_select_next = 6'd0;
    high_select_next = 6'd0;
    case (s2_low_source)
      SOURCE_MERGE: low_select_next[4] = 1'b1;
      SOURCE_FORWARD: low_select_next[5] = 1'b1;
      default: low_select_next[{1'b0, s2_line[1:0]}] = 1'b1;
    endcase
    case (s2_high_source)
      SOURCE_MERGE: high_select_next[4] = 1'b1;
      SOURCE_FORWARD: high_select_next[5] = 1'b1;
      default: high_select_next[{1'b0, s2_line[1:0] + 2'd1}] = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      low_select <= {8{low_select_next}};
      high_select <= {8{high_select_next}};
    end
    if (c2_valid) begin
      splice_select <= {8{4'b0001 << c2_bank}};
    end
  end
  assign status_load = s3_valid && s3_op == OP_STATUS;

  // S4 slot
  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end
    else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_op <= s3_op;
      s4_thread <= s3_thread;
      s4_line <= s3_line;
      s4_respond <= s3_respond;
      s4_status <= s3_status;
      s4_writes <= s3_writes;
    end
  end

  // Responses leaving S4
  assign response_valid = s4_valid && s4_respond;
  assign response_status = s4_status;
  assign response_thread = s4_thread;
  assign response_op = s4_op;

  always_comb begin
    if (s4_status != ST_OK) begin
      response_source = RESPONSE_ZERO;
    end
    else if (s4_op == OP_READ) begin
      response_source = RESPONSE_ALIGNED;
    end
    else if (s4_op == OP_STATUS) begin
      response_source = RESPONSE_STATUS;
    end
    else begin
      response_source = RESPONSE_ZERO;
    end
  end

  // Write buffer loads, and urgent drains for a full buffer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      buffer_load[b] = s4_valid && s4_writes && s4_line[1:0] == 2'(b);
      urgent[b] = buffer_valid[b] && buffer_load[b];
    end
  end

  // A buffered line holds up the fill ring's oldest line or the prepared commit while it belongs to their
  // thread, so its drain goes ahead of the commit stream and the request. Neither thread can take new
  // edits, so each such drain is needed once.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      holding[b] = buffer_valid[b] && ((fill_write_valid && buffer_thread[b] == fill_write_thread) ||
                                       (prep_valid && buffer_thread[b] == prep_thread));
    end
  end

  // Grant each bank to one source. Every source except the request is chosen from registers, and the
  // request's late decision only picks between that choice and its own read at the end.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      other_drain[b] = 1'b0;
      other_commit[b] = 1'b0;
      other_fill[b] = 1'b0;
      if (urgent[b]) begin
        other_drain[b] = 1'b1;
      end
      else if (fill_aged[b]) begin
        other_fill[b] = 1'b1;
      end
      else if (holding[b]) begin
        other_drain[b] = 1'b1;
      end
      else if (commit_want[b]) begin
        other_commit[b] = 1'b1;
      end
      else if (buffer_valid[b]) begin
        other_drain[b] = 1'b1;
      end
      else if (fill_want[b]) begin
        other_fill[b] = 1'b1;
      end
      if (other_drain[b]) begin
        other_address[b] = {buffer_thread[b], buffer_word[b]};
      end
      else if (other_commit[b]) begin
        other_address[b] = {stream_thread, stream_line[2]};
      end
      else begin
        other_address[b] = {fill_write_thread, fill_write_line[2]};
      end
      grant_request[b] = request_want[b] && !urgent[b] && !commit_want[b] && !fill_aged[b] && !holding[b];
      grant_drain[b] = other_drain[b] && !grant_request[b];
      grant_fill[b] = other_fill[b] && !grant_request[b];
    end
  end

  // Drive the macro inputs
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = grant_request[b] | other_drain[b] | other_commit[b] | other_fill[b];
      bank_write[b] = !grant_request[b] && (other_drain[b] || other_fill[b]);
      bank_from_fill[b] = !urgent[b] && (fill_aged[b] || !buffer_valid[b]);
      bank_address[6*b +: 6] = grant_request[b] ? {slot_thread, request_word[b]} : other_address[b];
    end
  end

  // Write buffer state
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (reset) begin
        buffer_valid[b] <= 1'b0;
      end
      else if (buffer_load[b]) begin
        buffer_valid[b] <= 1'b1;
      end
      else if (grant_drain[b]) begin
        buffer_valid[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (buffer_load[b]) begin
        buffer_thread[b] <= s4_thread;
        buffer_word[b] <= s4_line[2];
      end
    end
  end

  // Edits still in flight for the fill and commit threads
  always_comb begin
    fill_write_busy = s2_valid && s2_writes && s2_thread == fill_write_thread;
    fill_write_busy = fill_write_busy || (s3_valid && s3_writes && s3_thread == fill_write_thread);
    fill_write_busy = fill_write_busy || (s4_valid && s4_writes && s4_thread == fill_write_thread);
    prep_busy = s2_valid && s2_writes && s2_thread == prep_thread;
    prep_busy = prep_busy || (s3_valid && s3_writes && s3_thread == prep_thread);
    prep_busy = prep_busy || (s4_valid && s4_writes && s4_thread == prep_thread);
    for (int b = 0; b < 4; b++) begin
      fill_write_busy = fill_write_busy || (buffer_valid[b] && buffer_thread[b] == fill_write_thread);
      prep_busy = prep_busy || (buffer_valid[b] && buffer_thread[b] == prep_thread);
    end
  end

  // Fill write requests
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fill_want[b] = fill_write_valid && !fill_write_busy && fill_write_line[1:0] == 2'(b);
      fill_aged[b] = fill_want[b] && fill_write_age >= 4'(FILL_PATIENCE);
    end
  end

  assign fill_written = grant_fill != 4'd0;
  assign tail_ready = fill_written && fill_write_tail;

  // Check the beat in the fill input register. Every beat is checked in the cycle after it arrives, and
  // fill_ready keeps a ring entry free for it.
  assign fill_process = fill_valid;
  assign fill_state = window_state[fill_thread];
  assign fill_boundary = head_end[fill_thread][7:5];
  assign descriptor_start = fill_descriptor[7:0];
  assign descriptor_tail = fill_descriptor[15:8];
  assign descriptor_ok = fill_state == WIN_EMPTY && descriptor_start <= 8'd31 && descriptor_tail >= descriptor_start && descriptor_tail <= 8'd191;

  // A window whose tail line waits in the ring counts as READY already, so a later line beat of its fill
  // is dropped as it would be once the tail line is written.
  always_comb begin
    tail_pending = 1'b0;
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      tail_pending = tail_pending || (ring_valid[slot] && ring_tail[slot] && ring_thread[slot] == fill_thread);
    end
    case (fill_kind)
      KIND_HEADER: line_ok = fill_state == WIN_FILLING && !tail_pending && fill_line < fill_boundary;
      KIND_TAIL: line_ok = fill_state == WIN_FILLING && !tail_pending && fill_line == fill_boundary;
      default: line_ok = 1'b0;
    endcase
  end

  assign descriptor_apply = fill_process && fill_kind == KIND_DESCRIPTOR && descriptor_ok;
  assign fill_load = fill_process && line_ok;
  assign fill_drop = fill_process && !descriptor_apply && !fill_load;

  // Fill write ring, written into the banks in order. The oldest line's data is picked with a one-hot
  // select, one copy for each 32-bit group, because it feeds the write data of all four macros.
  assign fill_write_valid = ring_valid[ring_read];
  assign fill_write_thread = ring_thread[ring_read];
  assign fill_write_line = ring_line[ring_read];
  assign fill_write_tail = ring_tail[ring_read];
  assign fill_load_slot = ring_write;

  always_comb begin
    ring_valid_next = ring_valid;
    if (fill_written) begin
      ring_valid_next[ring_read] = 1'b0;
    end
    if (fill_load) begin
      ring_valid_next[ring_write] = 1'b1;
    end
    ring_count_next = 2'(ring_valid_next[0]) + 2'(ring_valid_next[1]) + 2'(ring_valid_next[2]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_valid <= 3'b000;
      ring_read <= 2'd0;
      ring_write <= 2'd0;
      fill_read_select <= {8{3'b001}};
      fill_write_age <= 4'd0;
    end
    else begin
      ring_valid <= ring_valid_next;
      if (fill_load) begin
        ring_write <= (ring_write == 2'd2) ? 2'd0 : ring_write + 2'd1;
      end
      if (fill_written) begin
        ring_read <= (ring_read == 2'd2) ? 2'd0 : ring_read + 2'd1;
        fill_read_select <= {8{fill_read_select[1:0], fill_read_select[2]}};
        fill_write_age <= 4'd0;
      end
      else if (fill_write_valid && fill_write_age < 4'(FILL_PATIENCE)) begin
        fill_write_age <= fill_write_age + 4'd1;
      end
    end
  end

  // A RELEASE takes the tail mark off its thread's lines in the ring, so that they cannot complete a later
  // fill of the same window.
  assign release_now = slot_first_ok && request_op == OP_RELEASE;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      if (release_now && ring_thread[slot] == request_thread) begin
        ring_tail[slot] <= 1'b0;
      end
    end
    if (fill_load) begin
      ring_thread[ring_write] <= fill_thread;
      ring_line[ring_write] <= fill_line;
      ring_tail[ring_write] <= fill_kind == KIND_TAIL && !(release_now && fill_thread == request_thread);
    end
  end

  // Queue committing threads
  assign commit_push = slot_first_ok && request_op == OP_COMMIT;

  hdr_queue #(
    .WIDTH (5),
    .DEPTH (8)
  ) u_commit_threads (
    .clk        (clk),
    .reset      (reset),
    .push       (commit_push),
    .push_data  (request_thread),
    .pop        (prep_take),
    .head       (commit_queue_head),
    .valid      (commit_queue_valid),
    .valid_next (commit_queue_valid_next)
  );

  // Prepare the next commit
  assign prep_shift_next = ~prep_tail_end[4:0];
  assign prep_bound_next = {1'b0, prep_head_start} + {1'b0, prep_shift_next};
  assign prep_lines = {1'b0, prep_tail_end[7:5]} + {3'b000, !prep_bound_next[5]};
  assign prep_take = commit_queue_valid[0] && (!prep_valid || stream_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      prep_valid <= 1'b0;
    end
    else if (prep_take) begin
      prep_valid <= 1'b1;
    end
    else if (stream_take) begin
      prep_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prep_take) begin
      prep_thread <= commit_queue_head;
      prep_head_start <= head_start[commit_queue_head];
      prep_tail_end <= tail_end[commit_queue_head];
      prep_tail_line <= tail_line[commit_queue_head];
    end
  end

  // Stream the window lines
  assign stream_take = prep_valid && !prep_busy && (!stream_valid || (stream_read && stream_line == stream_last));
  assign stream_emit = stream_line != 3'd0 || stream_emit_first;
  assign stream_ready = stream_valid && (!stream_emit || commit_reserved < 3'(COMMIT_SLOTS));
  assign stream_read = stream_ready && !urgent[stream_line[1:0]] && !fill_aged[stream_line[1:0]] &&
                       !holding[stream_line[1:0]];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      commit_want[b] = stream_ready && stream_line[1:0] == 2'(b);
    end
  end

  always_comb begin
    if (stream_line == 3'd0) begin
      stream_mask = 32'hffffffff << stream_bound;
    end
    else if (stream_line == 3'd1 && !stream_emit_first) begin
      stream_mask = 32'hffffffff << stream_bound;
    end
    else begin
      stream_mask = 32'hffffffff;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
    end
    else if (stream_take) begin
      stream_valid <= 1'b1;
    end
    else if (stream_read && stream_line == stream_last) begin
      stream_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_take) begin
      stream_thread <= prep_thread;
      stream_line <= 3'd0;
      stream_last <= prep_tail_end[7:5];
      stream_shift <= prep_shift_next;
      stream_bound <= prep_bound_next[4:0];
      stream_emit_first <= !prep_bound_next[5];
      stream_base <= prep_tail_line - {21'd0, prep_tail_end[7:5]};
    end
    else if (stream_read) begin
      stream_line <= stream_line + 3'd1;
    end
  end

  // Count commit lines that hold a place in the commit queue
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_reserved <= 3'd0;
    end
    else begin
      commit_reserved <= commit_reserved + {2'b00, stream_read && stream_emit} - {2'b00, commit_sent};
    end
  end

  // Commit line in S2 and S3
  always_ff @(posedge clk) begin
    if (reset) begin
      c2_valid <= 1'b0;
      splice_valid <= 1'b0;
    end
    else begin
      c2_valid <= stream_read;
      splice_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_read) begin
      c2_emit <= stream_emit;
      c2_shift <= stream_shift;
      c2_addr <= stream_base + {21'd0, stream_line};
      c2_mask <= stream_mask;
      c2_thread <= stream_thread;
      c2_last <= stream_line == stream_last;
      c2_bank <= stream_line[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      splice_emit <= c2_emit;
      splice_shift <= c2_shift;
      splice_addr <= c2_addr;
      splice_mask <= c2_mask;
      splice_thread <= c2_thread;
      splice_last <= c2_last;
    end
  end

  // Count acknowledgements for each thread
  always_comb begin
    for (int t = 0; t < THREAD_COUNT; t++) begin
      ack_count[t] = 3'd0;
      for (int k = 0; k < 4; k++) begin
        if (ack_valid[k] && ack_thread[5*k +: 5] == 5'(t)) begin
          ack_count[t] = ack_count[t] + 3'd1;
        end
      end
      commit_complete[t] = window_state[t] == WIN_COMMITTING && outstanding[t] != 4'd0 && outstanding[t] == {1'b0, ack_count[t]};
    end
  end

  // Update the per-thread state. Later statements win: a descriptor overrides the write-back of head_end
  // and tail_end, and a request in S1 overrides a fill in the same cycle (a RELEASE during the tail
  // line's write leaves the window EMPTY).
  always_ff @(posedge clk) begin
    for (int t = 0; t < THREAD_COUNT; t++) begin
      if (reset) begin
        window_state[t] <= WIN_EMPTY;
        head_start[t] <= 5'd0;
        head_end[t] <= 8'd0;
        tail_count[t] <= 5'd0;
        tail_line[t] <= 24'd0;
        tail_end[t] <= 8'd0;
        growth_limit[t] <= 4'd0;
        outstanding[t] <= 4'd0;
        commit_done[t] <= 1'b0;
      end
      else begin
        if (request_valid && !walking && request_thread == 5'(t) && (request_op == OP_INSERT || request_op == OP_DELETE)) begin
          head_end[t] <= s1_head_end_next;
          tail_end[t] <= s1_tail_end_next;
        end

        if (tail_ready && fill_write_thread == 5'(t) && window_state[t] == WIN_FILLING) begin
          window_state[t] <= WIN_READY;
        end

        if (descriptor_apply && fill_thread == 5'(t)) begin
          window_state[t] <= WIN_FILLING;
          head_start[t] <= descriptor_start[4:0];
          head_end[t] <= descriptor_tail;
          tail_count[t] <= 5'd0 - descriptor_tail[4:0];
          tail_line[t] <= fill_descriptor[39:16];
          tail_end[t] <= {descriptor_tail[7:5], 5'd31};
          growth_limit[t] <= {1'b0, descriptor_tail[7:5]} + 4'd3;
        end

        if (stream_take && prep_thread == 5'(t)) begin
          outstanding[t] <= prep_lines;
        end
        else begin
          outstanding[t] <= outstanding[t] - {1'b0, ack_count[t]};
        end

        if (commit_complete[t]) begin
          window_state[t] <= WIN_EMPTY;
          commit_done[t] <= 1'b1;
        end
        else if (done_taken && done_thread == 5'(t)) begin
          commit_done[t] <= 1'b0;
        end

        if (slot_first_ok && request_thread == 5'(t)) begin
          case (request_op)
            OP_COMMIT: begin
              window_state[t] <= WIN_COMMITTING;
            end
            OP_RELEASE: begin
              window_state[t] <= WIN_EMPTY;
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  assign s1_new_head_end = (request_op == OP_DELETE) ? s1_head_end - {2'b00, s1_length} : s1_head_end + {2'b00, s1_length};
  // The thread's own fields are written back unchanged unless the edit leaves S1 and passes its checks, so
  // the late decision reaches only these 16 bits and not the enables of every thread.
  assign s1_edit_update = slot_first_ok && (request_op == OP_INSERT || request_op == OP_DELETE);
  assign s1_head_end_next = s1_edit_update ? s1_new_head_end : s1_head_end;
  assign s1_tail_end_next = s1_edit_update ? s1_new_tail_end : s1_tail_end;
  assign s1_new_tail_end = (request_op == OP_DELETE) ? s1_tail_end - {2'b00, s1_length} : s1_tail_end + {2'b00, s1_length};

  // Pick a finished commit to answer
  always_comb begin
    done_thread = 5'd0;
    for (int t = THREAD_COUNT - 1; t >= 0; t--) begin
      if (commit_done[t]) begin
        done_thread = 5'(t);
      end
    end
  end

  assign done_valid = commit_done != '0;

  // Response credits
  assign credits_next = credits_used + {3'b000, request_push} - {3'b000, response_sent};

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_used <= 4'd0;
    end
    else begin
      credits_used <= credits_next;
    end
  end

  // A walk counts as an entry of the request queue, so the port stops as if the walk still held it
  assign request_full_next = request_valid_next[1] || (walking_next && request_valid_next[0]);

  // Ready registers. Each one falls at the first edge that samples the reset pin and stays low
  // until the logic has left reset.
  always_ff @(posedge clk) begin
    req_ready <= !reset_any && enable && !request_full_next && credits_next < 4'(CREDITS);
    fill_ready <= !reset_any && {1'b0, ring_count_next} + {1'b0, fill_push} < 3'(FILL_SLOTS);
  end

  // A full write buffer is always drained at the edge at which it is loaded again
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!reset && buffer_valid[b] && buffer_load[b]) begin
        assert (grant_drain[b]) else $error("write buffer %0d overrun", b);
      end
    end
  end

endmodule
