// Header cache testbench classes

package hdrcache_tb_pkg;

  import hdr_pkg::*;
  import hdr_ref_model::*;

  // Repeatable random numbers, independent of the simulator's own generator
  class prng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
      if (state == '0) begin
        state = 64'd1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545f4914f6cdd1d;
      return product[63:32];
    endfunction

    function int below(int limit);
      logic [31:0] value;
      logic [31:0] bound;
      if (limit <= 1) begin
        return 0;
      end
      value = next();
      bound = limit;
      value = value % bound;
      return int'(value);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] line();
      logic [255:0] value;
      for (int w = 0; w < 8; w++) begin
        value[32*w +: 32] = next();
      end
      return value;
    endfunction
  endclass

  // One thread request as driven at the pins
  class request_item;
    logic [2:0]   op;
    logic [4:0]   thread;
    logic [7:0]   offset;
    logic [255:0] data;
    logic [31:0]  mask;
    int           group;
    int           spacing;
    longint       accept_edge;

    function new(logic [2:0] op_code, int thread_number, int byte_offset, logic [255:0] payload, logic [31:0] byte_mask,
                 int measure_group = 0);
      op = op_code;
      thread = 5'(thread_number);
      offset = 8'(byte_offset);
      data = payload;
      mask = byte_mask;
      group = measure_group;
      spacing = 0;
      accept_edge = -1;
    endfunction
  endclass

  // A response that a directed test expects at the pins, judged apart from the reference model
  class pin_expectation;
    logic [2:0] op;
    logic [4:0] thread;
    logic [1:0] status;
    int         head_end;
    string      what;

    function new(logic [2:0] op_code, int thread_number, logic [1:0] expected_status, int expected_head_end,
                 string label);
      op = op_code;
      thread = 5'(thread_number);
      status = expected_status;
      head_end = expected_head_end;
      what = label;
    endfunction
  endclass

  // One fill beat as driven at a packet-buffer read port
  class beat_item;
    int           slice;
    logic [4:0]   thread;
    logic [2:0]   line;
    logic [1:0]   kind;
    logic [255:0] data;

    function new(int slice_number, int thread_number, int line_number, logic [1:0] beat_kind, logic [255:0] payload);
      slice = slice_number;
      thread = 5'(thread_number);
      line = 3'(line_number);
      kind = beat_kind;
      data = payload;
    endfunction
  endclass

  // One AXI4-Lite access
  class axi_access;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          address_done;
    bit          data_done;
    bit          done;
    bit          lost;
    bit          checked;
    logic [31:0] result;
    longint      address_edge;
    bit          quiet;
    logic [31:0] low;
    logic [31:0] high;

    function new(bit is_write, logic [11:0] address, logic [31:0] value = '0, logic [3:0] byte_strobe = 4'hf);
      write = is_write;
      addr = address;
      data = value;
      strobe = byte_strobe;
      address_done = 0;
      data_done = 0;
      done = 0;
      lost = 0;
      checked = 1;
      result = '0;
      address_edge = -1;
      quiet = 0;
    endfunction
  endclass

  // Fill beats kept back until a held fill is seen FILLING
  class held_fill;
    int       slice;
    int       thread;
    beat_item beats [$];
  endclass

  // Packet buffer: memory, packet regions and the commits that will write into them
  class packet_buffer;
    logic [255:0] memory [int unsigned];
    commit_record owner [int unsigned];
    longint       headroom [int];
    int           regions;
    prng          random;

    function new(prng source);
      random = source;
      regions = 1;
    endfunction

    // A fresh region of 16 lines; the packet's first line is its fourth, which leaves room for 64 bytes of growth.
    // Regions are spread over the whole 24-bit line address space.
    function int unsigned new_packet();
      int unsigned base;
      base = ((32'(regions) * 32'h000a_b6d5) & 32'h000f_ffff) << 4;
      regions++;
      for (int unsigned line = base; line < base + 16; line++) begin
        memory[line] = random.line();
      end
      return base + 3;
    endfunction

    function logic [255:0] line_at(int unsigned address);
      if (!memory.exists(address)) begin
        memory[address] = random.line();
      end
      return memory[address];
    endfunction

    // Take ownership of a commit's lines and keep the two lines in front of its first line, and that line itself
    function void expect_commit(commit_record record, ref string problem);
      int unsigned first;
      problem = "";
      foreach (record.lines[k]) begin
        int unsigned address;
        address = int'(record.lines[k].addr);
        if (owner.exists(address)) begin
          problem = $sformatf("two commits in flight write line %06h", address);
        end
        owner[address] = record;
      end
      first = int'(record.lines[0].addr);
      record.first_byte = 32 * longint'(first);
      while (!record.lines[0].mask[record.first_byte % 32]) begin
        record.first_byte++;
      end
      for (int k = 0; k < 3; k++) begin
        record.front[k] = line_at(first - 2 + k);
      end
    endfunction

    // Bytes in front of the packet's first byte are never written
    function void check_front(commit_record record, ref string problem);
      int unsigned first;
      logic [255:0] now;
      first = int'(record.lines[0].addr);
      for (int k = 0; k < 3; k++) begin
        now = line_at(first - 2 + k);
        for (int b = 0; b < 32; b++) begin
          if (32 * (longint'(first) - 2 + k) + b < record.first_byte && now[8*b +: 8] !== record.front[k][8*b +: 8]) begin
            problem = $sformatf("byte %0d of line %06h, in front of the packet of slice %0d thread %0d, was overwritten", b,
                                first - 2 + k, record.slice, record.thread);
            return;
          end
        end
      end
    endfunction

    // Accept one write-back line; returns its commit, or null with a reason
    function commit_record write_back(logic [23:0] addr, logic [255:0] data, logic [31:0] mask, ref string problem);
      commit_record record;
      wb_line expected;
      logic [255:0] old;
      int unsigned address;
      problem = "";
      address = int'(addr);
      if (!owner.exists(address)) begin
        problem = $sformatf("write-back of line %06h, which no commit in flight owns", addr);
        return null;
      end
      record = owner[address];

      // Refuse any byte in front of the 64 bytes of headroom of the packet as it was filled
      if (headroom.exists(record.number) && mask != '0) begin
        longint lowest;
        lowest = 32 * longint'(address);
        while (!mask[lowest % 32]) begin
          lowest++;
        end
        if (lowest < headroom[record.number]) begin
          problem = $sformatf({"line %06h (mask %08h) of the commit of slice %0d thread %0d writes byte %0d, ",
                               "%0d bytes in front of the packet's first byte, which has 64 bytes of headroom"},
                              addr, mask, record.slice, record.thread, lowest % 32,
                              headroom[record.number] + 64 - lowest);
          return null;
        end
      end
      expected = record.find(addr);
      if (expected.seen) begin
        problem = $sformatf("line %06h of a commit of slice %0d thread %0d written twice", addr, record.slice, record.thread);
        return null;
      end

      // Write only the enabled bytes, then look at what the packet buffer now holds
      old = line_at(address);
      for (int b = 0; b < 32; b++) begin
        if (mask[b]) begin
          old[8*b +: 8] = data[8*b +: 8];
        end
      end
      memory[address] = old;
      check_front(record, problem);
      if (problem != "") begin
        return null;
      end
      if (mask !== expected.mask) begin
        problem = $sformatf("line %06h of slice %0d thread %0d: mask %08h, expected %08h", addr, record.slice, record.thread,
                            mask, expected.mask);
        return null;
      end
      for (int b = 0; b < 32; b++) begin
        if (mask[b] && data[8*b +: 8] !== expected.data[8*b +: 8]) begin
          problem = $sformatf("line %06h of slice %0d thread %0d: byte %0d is %02h, expected %02h", addr, record.slice,
                              record.thread, b, data[8*b +: 8], expected.data[8*b +: 8]);
          return null;
        end
      end
      expected.seen = 1;
      record.lines_seen++;
      return record;
    endfunction

    function void release_commit(commit_record record);
      headroom.delete(record.number);
      foreach (record.lines[k]) begin
        int unsigned address;
        address = int'(record.lines[k].addr);
        if (owner.exists(address) && owner[address] == record) begin
          owner.delete(address);
        end
      end
    endfunction
  endclass

endpackage
