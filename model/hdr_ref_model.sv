// Header cache reference model

package hdr_ref_model;

  import hdr_pkg::*;

  typedef class window_model;

  // One expected write-back line
  class wb_line;
    logic [23:0]  addr;
    logic [255:0] data;
    logic [31:0]  mask;
    bit           seen;
  endclass

  // Expected write-back of one COMMIT
  class commit_record;
    int     slice;
    int     thread;
    int     number;
    wb_line lines [$];
    int     lines_seen;
    longint done_edge;

    // Packet-buffer lines in front of the first byte written, as they were when the commit was accepted
    longint       first_byte;
    logic [255:0] front [3];

    function new();
      lines_seen = 0;
      done_edge = -1;
    endfunction

    function wb_line find(logic [23:0] addr);
      foreach (lines[k]) begin
        if (lines[k].addr == addr) begin
          return lines[k];
        end
      end
      return null;
    endfunction
  endclass

  // Expected response of one request
  class expected_response;
    int           slice;
    logic [2:0]   op;
    logic [4:0]   thread;
    logic [7:0]   offset;
    logic [31:0]  mask;
    logic [1:0]   status;
    logic [255:0] data;
    logic [31:0]  care;
    int           lines;
    window_model  window;
    int           first_sequence;
    int           last_sequence;
    commit_record commit;
    string        problem;
    longint       accept_edge;
    int           group;

    function new();
      data = '0;
      care = '1;
      lines = 1;
      window = null;
      commit = null;
      problem = "";
      group = 0;
    endfunction

    function string describe();
      return $sformatf("slice %0d thread %0d op %0d offset %0d mask %08h", slice, thread, op, offset, mask);
    endfunction
  endclass

  // Length code of INSERT and DELETE, 0 when the mask is not 2**n - 1
  function automatic int length_of(logic [31:0] mask);
    logic [32:0] next;
    int count;
    next = {1'b0, mask} + 33'd1;
    if (mask == '0 || (next[31:0] & mask) != '0) begin
      return 0;
    end
    count = 0;
    for (int k = 0; k < 32; k++) begin
      count += mask[k];
    end
    return count;
  endfunction

  // One thread's header window
  class window_model;
    logic [1:0]  state;
    int          head_start;
    int          head_end;
    int          tail_count;
    logic [23:0] tail_line;
    int          fill_tail;
    logic [7:0]  bytes [256];
    bit          known [256];

    // Status words that a STATUS may still show, with the cause of each change
    int          log_sequence [$];
    logic [63:0] log_word [$];
    bit          log_async [$];
    int          next_sequence;
    int          visible_from;
    int          busy;
    int          changers;
    string       problem;

    function new();
      next_sequence = 0;
      busy = 0;
      changers = 0;
      problem = "";
      foreach (bytes[x]) begin
        bytes[x] = '0;
      end
      empty_out();
      log_sequence.delete();
      log_word.delete();
      log_async.delete();
      log_change(0);
    endfunction

    function void empty_out();
      state = WIN_EMPTY;
      head_start = 0;
      head_end = 0;
      tail_count = 0;
      tail_line = '0;
      fill_tail = 0;
      foreach (known[x]) begin
        known[x] = 0;
      end
    endfunction

    function logic [63:0] status_word();
      logic [63:0] word;
      word = '0;
      word[1:0] = state;
      if (state != WIN_EMPTY) begin
        word[15:8] = 8'(head_start);
        word[23:16] = 8'(head_end);
        word[31:24] = (tail_count == 32) ? 8'd0 : 8'(tail_count);
        word[55:32] = tail_line;
        // The model's own field, not part of a STATUS answer: the tail start that the fill gave
        word[63:56] = 8'(fill_tail);
      end
      return word;
    endfunction

    // Record a change of state or fields; a change made by a request hides every older word
    function void log_change(bit async);
      log_sequence.push_back(next_sequence);
      log_word.push_back(status_word());
      log_async.push_back(async);
      if (!async) begin
        visible_from = next_sequence;
      end
      next_sequence++;
      while (log_sequence.size() > 64) begin
        void'(log_sequence.pop_front());
        void'(log_word.pop_front());
        void'(log_async.pop_front());
      end
    endfunction

    function int last_sequence();
      return log_sequence[log_sequence.size() - 1];
    endfunction

    // Words that a new request may see
    function void visible_words(ref logic [63:0] words [$]);
      words.delete();
      foreach (log_sequence[k]) begin
        if (log_sequence[k] >= visible_from) begin
          words.push_back(log_word[k]);
        end
      end
    endfunction

    // A STATUS answer is any word from its window of the log, or a later change from the fill or
    // write-back side that may have overtaken it
    function bit status_allowed(expected_response expected, logic [63:0] got, ref string allowed);
      bit later_sync;
      later_sync = 0;
      allowed = "";
      foreach (log_sequence[k]) begin
        if (log_sequence[k] < expected.first_sequence) begin
          continue;
        end
        if (log_sequence[k] > expected.last_sequence) begin
          if (!log_async[k]) begin
            later_sync = 1;
          end
          if (later_sync) begin
            break;
          end
        end
        allowed = {allowed, $sformatf(" %014h", log_word[k][55:0])};
        if ({8'h00, log_word[k][55:0]} === got) begin
          if (log_sequence[k] > visible_from) begin
            visible_from = log_sequence[k];
          end
          return 1;
        end
      end
      return 0;
    endfunction

    // Status of an op against one visible word
    function logic [1:0] judge(logic [2:0] op, logic [7:0] offset, logic [31:0] mask, logic [63:0] word);
      logic [1:0] seen_state;
      int start;
      int finish;
      int count;
      int length;
      seen_state = word[1:0];
      start = int'(word[15:8]);
      finish = int'(word[23:16]);
      count = (word[31:24] == 0) ? 32 : int'(word[31:24]);
      length = length_of(mask);
      case (op)
        OP_READ, OP_WRITE, OP_COMMIT: begin
          return (seen_state == WIN_READY) ? ST_OK : ST_NOT_READY;
        end
        OP_INSERT: begin
          if (seen_state != WIN_READY) begin
            return ST_NOT_READY;
          end
          // The header may grow by at most the 64 bytes of headroom since its fill
          if (length == 0 || int'(offset) < start || int'(offset) > finish || finish + count + length > 256
              || finish + length > int'(word[63:56]) + 64) begin
            return ST_BAD_ARG;
          end
          return ST_OK;
        end
        OP_DELETE: begin
          if (seen_state != WIN_READY) begin
            return ST_NOT_READY;
          end
          if (length == 0 || int'(offset) < start || int'(offset) + length > finish) begin
            return ST_BAD_ARG;
          end
          return ST_OK;
        end
        OP_STATUS: begin
          return ST_OK;
        end
        OP_RELEASE: begin
          return (seen_state == WIN_READY || seen_state == WIN_FILLING) ? ST_OK : ST_NOT_READY;
        end
        default: begin
          return ST_BAD_OP;
        end
      endcase
    endfunction

    function int window_end();
      return head_end + tail_count;
    endfunction

    function void forget_from(int first);
      for (int x = first; x < 256; x++) begin
        known[x] = 0;
      end
    endfunction

    // Expected write-back of the whole window
    function commit_record commit_lines();
      commit_record record;
      longint tail_byte;
      longint shift;
      longint first_byte;
      longint last_byte;
      longint first_line;
      longint last_line;
      record = new();
      tail_byte = 32 * longint'(tail_line) + 32 - tail_count;
      shift = tail_byte - head_end;
      first_byte = head_start + shift;
      last_byte = window_end() - 1 + shift;
      first_line = first_byte >>> 5;
      last_line = last_byte >>> 5;
      for (longint line = first_line; line <= last_line; line++) begin
        wb_line out;
        out = new();
        out.addr = 24'(line);
        out.data = '0;
        out.mask = '0;
        out.seen = 0;
        for (int b = 0; b < 32; b++) begin
          longint address;
          longint x;
          address = 32 * line + b;
          x = address - shift;
          if (x >= head_start && x < window_end()) begin
            out.mask[b] = 1'b1;
            out.data[8*b +: 8] = bytes[int'(x)];
          end
        end
        record.lines.push_back(out);
      end
      return record;
    endfunction

    // Apply one accepted request and give its expected response
    function void apply(expected_response expected, logic [255:0] data);
      logic [63:0] words [$];
      logic [1:0] outcome;
      int length;
      int first_line;
      visible_words(words);
      outcome = judge(expected.op, expected.offset, expected.mask, words[words.size() - 1]);

      // Outcome must not depend on whether a change from the fill or write-back side arrived first
      if (expected.op != OP_STATUS) begin
        foreach (words[k]) begin
          if (judge(expected.op, expected.offset, expected.mask, words[k]) != outcome
              || (words.size() > 1 && outcome == ST_OK && expected.op != OP_READ)) begin
            expected.problem = $sformatf("request races a fill or a commit: %s", expected.describe());
          end
        end
      end
      if (busy_counts(expected.op)) begin
        busy++;
      end
      if (expected.op == OP_COMMIT || expected.op == OP_RELEASE) begin
        changers++;
      end
      expected.status = outcome;
      length = length_of(expected.mask);
      first_line = int'(expected.offset) / 32;

      case (expected.op)
        OP_READ: begin
          if (outcome == ST_OK) begin
            for (int k = 0; k < 32; k++) begin
              int x;
              x = (int'(expected.offset) + k) % 256;
              expected.data[8*k +: 8] = bytes[x];
              expected.care[k] = known[x];
            end
          end
        end
        OP_WRITE: begin
          if (outcome == ST_OK) begin
            for (int k = 0; k < 32; k++) begin
              if (expected.mask[k]) begin
                int x;
                x = (int'(expected.offset) + k) % 256;
                bytes[x] = data[8*k +: 8];
                known[x] = 1;
              end
            end
            if (expected.offset[4:0] != 0 && (expected.mask >> (32 - int'(expected.offset[4:0]))) != 0) begin
              expected.lines = 2;
            end
          end
        end
        OP_INSERT: begin
          if (outcome == ST_OK) begin
            expected.lines = (window_end() + length - 1) / 32 - first_line + 1;
            for (int x = 255; x >= int'(expected.offset) + length; x--) begin
              bytes[x] = bytes[x - length];
              known[x] = known[x - length];
            end
            for (int k = 0; k < length; k++) begin
              bytes[int'(expected.offset) + k] = data[8*k +: 8];
              known[int'(expected.offset) + k] = 1;
            end
            head_end += length;
            forget_from(window_end());
            log_change(0);
          end
        end
        OP_DELETE: begin
          if (outcome == ST_OK) begin
            expected.lines = (window_end() - 1) / 32 - first_line + 1;
            for (int x = int'(expected.offset); x < 256 - length; x++) begin
              bytes[x] = bytes[x + length];
              known[x] = known[x + length];
            end
            head_end -= length;
            forget_from(window_end());
            log_change(0);
          end
        end
        OP_COMMIT: begin
          if (outcome == ST_OK) begin
            expected.commit = commit_lines();
            expected.commit.thread = int'(expected.thread);
            expected.commit.slice = expected.slice;
            state = WIN_COMMITTING;
            log_change(0);
          end
        end
        OP_STATUS: begin
          expected.window = this;
          expected.first_sequence = visible_from;
          expected.last_sequence = last_sequence();
          expected.data = {192'd0, words[words.size() - 1]};
        end
        OP_RELEASE: begin
          if (outcome == ST_OK) begin
            empty_out();
            log_change(0);
          end
        end
        default: begin
        end
      endcase
    endfunction

    // Requests whose outcome a change of state from the fill side could alter
    function bit busy_counts(logic [2:0] op);
      return op != OP_STATUS && op != 3'd7;
    endfunction

    // Apply one fill beat; returns 1 when the beat is dropped
    function bit fill(logic [1:0] kind, logic [2:0] line, logic [255:0] data);
      int boundary;
      int tail_start;
      problem = "";
      boundary = head_end / 32;
      case (kind)
        KIND_DESCRIPTOR: begin
          tail_start = int'(data[15:8]);
          if (data[7:0] > 31 || tail_start < int'(data[7:0]) || tail_start > 191) begin
            return 1;
          end
          if (changers != 0) begin
            problem = "descriptor sent while a COMMIT or RELEASE of its thread is in flight";
          end
          if (state != WIN_EMPTY) begin
            return 1;
          end
          head_start = int'(data[7:0]);
          head_end = tail_start;
          fill_tail = tail_start;
          tail_count = 32 - tail_start % 32;
          tail_line = data[39:16];
          state = WIN_FILLING;
          log_change(1);
          return 0;
        end
        KIND_HEADER, KIND_TAIL: begin
          if (changers != 0) begin
            problem = "line beat sent while a COMMIT or RELEASE of its thread is in flight";
          end
          if (state != WIN_FILLING) begin
            return 1;
          end
          if (kind == KIND_HEADER && int'(line) >= boundary) begin
            return 1;
          end
          if (kind == KIND_TAIL && int'(line) != boundary) begin
            return 1;
          end
          for (int b = 0; b < 32; b++) begin
            int x;
            x = 32 * int'(line) + b;
            bytes[x] = data[8*b +: 8];
            known[x] = (x >= head_start && x < window_end());
          end
          if (kind == KIND_TAIL) begin
            if (busy != 0) begin
              problem = "tail line sent while requests of its thread are in flight";
            end
            state = WIN_READY;
            log_change(1);
          end
          return 0;
        end
        default: begin
          return 1;
        end
      endcase
    endfunction

    // Every line of the commit was accepted at a write-back port
    function void commit_written();
      empty_out();
      log_change(1);
    endfunction

    // The COMMIT response was seen, so later requests find the window empty
    function void commit_answered();
      visible_from = last_sequence();
    endfunction

    function void answered(logic [2:0] op);
      if (busy_counts(op) && busy > 0) begin
        busy--;
      end
      if ((op == OP_COMMIT || op == OP_RELEASE) && changers > 0) begin
        changers--;
      end
    endfunction
  endclass

  // One slice: 32 windows
  class slice_model;
    int          number;
    window_model windows [32];

    function new(int slice_number);
      number = slice_number;
      foreach (windows[t]) begin
        windows[t] = new();
      end
    endfunction

    function expected_response request(logic [2:0] op, logic [4:0] thread, logic [7:0] offset,
                                       logic [255:0] data, logic [31:0] mask, longint at_edge);
      expected_response expected;
      expected = new();
      expected.slice = number;
      expected.op = op;
      expected.thread = thread;
      expected.offset = offset;
      expected.mask = mask;
      expected.accept_edge = at_edge;
      windows[thread].apply(expected, data);
      return expected;
    endfunction

    function void reset();
      foreach (windows[t]) begin
        windows[t] = new();
      end
    endfunction
  endclass

  // AXI4-Lite registers and the counters behind them
  localparam logic [31:0] ID_VALUE = 32'h48445243;
  localparam int COUNTERS = 28;
  localparam int HISTORY = 64;
  localparam int COUNT_CYCLES = 16;
  localparam int QUIET_CYCLES = 32;

  class register_model;
    logic [7:0]  slice_enable;
    logic [31:0] scratch;

    // Counter totals: 0-7 REQS, 8-15 LINES, 16-23 DROPS, 24-27 WBACK
    longint      total [COUNTERS];
    longint      lines_promised [8];
    int          last_counter;
    longint      history [HISTORY][COUNTERS];
    longint      promised_history [HISTORY][8];
    longint      history_edge [HISTORY];

    function new();
      reset_axi();
      clear_counters(0);
    endfunction

    function void reset_axi();
      slice_enable = 8'hff;
      scratch = '0;
    endfunction

    function void clear_counters(longint at_edge);
      foreach (total[c]) begin
        total[c] = 0;
      end
      foreach (lines_promised[s]) begin
        lines_promised[s] = 0;
      end
      last_counter = 0;
      for (int h = 0; h < HISTORY; h++) begin
        history_edge[h] = -1;
      end
    endfunction

    // Keep the totals of every edge for the bounds of a read
    function void tick(longint at_edge);
      int slot;
      slot = int'(at_edge % HISTORY);
      history_edge[slot] = at_edge;
      for (int c = 0; c < COUNTERS; c++) begin
        history[slot][c] = total[c];
      end
      for (int s = 0; s < 8; s++) begin
        promised_history[slot][s] = lines_promised[s];
      end
    endfunction

    // Most that a read may show. Its data was set before r_edge, so it holds no event of a later transfer. The
    // transfer of a LINES event is its COMMIT at the thread port.
    function longint ceiling(int counter, longint r_edge);
      int slot;
      slot = int'((r_edge - 1) % HISTORY);
      if (r_edge < 1 || history_edge[slot] != r_edge - 1) begin
        return (counter >= 8 && counter < 16) ? lines_promised[counter - 8] : total[counter];
      end
      return (counter >= 8 && counter < 16) ? promised_history[slot][counter - 8] : history[slot][counter];
    endfunction

    function longint total_at(int counter, longint at_edge);
      int slot;
      if (at_edge < 0) begin
        return 0;
      end
      slot = int'(at_edge % HISTORY);
      if (history_edge[slot] != at_edge) begin
        return 0;
      end
      return history[slot][counter];
    endfunction

    function void note_request(int slice);
      total[slice]++;
      last_counter = slice;
    endfunction

    function void note_line_promised(int slice, int count);
      lines_promised[slice] += count;
    endfunction

    function void note_line_written(int slice, int port);
      total[8 + slice]++;
      total[24 + port]++;
      last_counter = 8 + slice;
    endfunction

    function void note_drop(int slice);
      total[16 + slice]++;
      last_counter = 16 + slice;
    endfunction

    // Events that a read must include without a quiet spell. The address pins go straight into registers, so the
    // read takes the counters after edge ar_edge at the earliest. REQS and WBACK count within COUNT_CYCLES of their
    // transfer at the pins. LINES counts within COUNT_CYCLES of the slice sending a line, which is at least a
    // cycle before the line's transfer at a write-back pin. DROPS has no bound of its own, because the slice may
    // judge a beat long after its transfer at the read port.
    function longint due(int counter, longint ar_edge);
      if (counter >= 16 && counter < 24) begin
        return 0;
      end
      if (counter >= 8 && counter < 16) begin
        return total_at(counter, ar_edge - COUNT_CYCLES + 1);
      end
      return total_at(counter, ar_edge - COUNT_CYCLES);
    endfunction

    // Counter behind an address, or -1
    function int counter_at(logic [11:0] addr);
      if (addr >= 12'h100 && addr < 12'h180 && addr[3:0] != 4'hc) begin
        return (addr[3:0] == 4'h0) ? int'(addr[6:4]) : (addr[3:0] == 4'h4) ? 8 + int'(addr[6:4]) : 16 + int'(addr[6:4]);
      end
      if (addr >= 12'h200 && addr < 12'h210) begin
        return 24 + int'(addr[3:2]);
      end
      return -1;
    endfunction

    // Range of values a read may return, for its address transfer at ar_edge and its data transfer at r_edge.
    // quiet says that no port had a transfer in the 32 cycles up to ar_edge, so every counter must then be exact.
    function void read_range(logic [11:0] addr, longint ar_edge, longint r_edge, bit quiet, bit core_reset,
                             output logic [31:0] low, output logic [31:0] high);
      int counter;
      counter = counter_at(addr);
      low = '0;
      high = '0;
      if (addr[1:0] != 0) begin
        low = '0;
        high = '1;
      end
      else if (counter >= 0) begin
        low = 32'(due(counter, ar_edge));
        if (quiet) begin
          low = 32'(total_at(counter, ar_edge - 1));
        end
        high = 32'(ceiling(counter, r_edge));
      end
      else begin
        case (addr)
          12'h000: begin
            low = ID_VALUE;
            high = ID_VALUE;
          end
          12'h004: begin
            low = {24'd0, slice_enable};
            high = low;
          end
          12'h008: begin
            low = {31'd0, core_reset};
            high = low;
          end
          12'h010: begin
            low = scratch;
            high = scratch;
          end
          default: begin
          end
        endcase
      end
    endfunction

    // Value that a read-write register reads after a write
    function logic [31:0] written_value(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value;
      value = '0;
      if (addr == 12'h004) begin
        value = {24'd0, strobe[0] ? data[7:0] : slice_enable};
      end
      if (addr == 12'h010) begin
        for (int b = 0; b < 4; b++) begin
          value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : scratch[8*b +: 8];
        end
      end
      return value;
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
      case (addr)
        12'h004: begin
          if (strobe[0]) begin
            slice_enable = data[7:0];
          end
        end
        12'h010: begin
          for (int b = 0; b < 4; b++) begin
            if (strobe[b]) begin
              scratch[8*b +: 8] = data[8*b +: 8];
            end
          end
        end
        default: begin
        end
      endcase
    endfunction
  endclass

endpackage
