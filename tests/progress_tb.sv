// Slice progress under bank traffic. Cases: fill and commit, a fill and a commit stream whose thread
// has a buffered edit, under READs of the same bank in every cycle; random, random requests, fills and
// acknowledgements for 20,000 cycles, with every line beat timed from its transfer at the pins to the
// write of its line against FILL_BOUND.

module progress_tb;
  import hdr_pkg::*;

  localparam int LIMIT = 400;

  // Longest wait of a line beat, from its transfer at the slice pins to the
  // edge at which its line is written into its bank, under any traffic (see
  // the plan, Slice, Fill path)
  localparam int FILL_BOUND = 25;

  logic         clk = 1'b0;
  logic         reset;
  logic         req_valid;
  logic         req_ready;
  logic [2:0]   req_op;
  logic [4:0]   req_thread;
  logic [7:0]   req_offset;
  logic [31:0]  req_mask;
  logic         rsp_valid;
  logic [255:0] rsp_data;
  logic [1:0]   rsp_status;
  logic [4:0]   rsp_thread;
  logic [2:0]   rsp_op;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic [4:0]   fill_thread;
  logic [2:0]   fill_line;
  logic [1:0]   fill_kind;
  logic         cmt_valid;
  logic [255:0] cmt_data;
  logic [23:0]  cmt_addr;
  logic [31:0]  cmt_mask;
  logic [4:0]   cmt_thread;
  logic         evt_request;
  logic         evt_line;
  logic         evt_drop;
  logic [3:0]   scan_out;
  logic [3:0]   ack_valid = 4'b0000;
  logic [19:0]  ack_thread = 20'd0;

  always #2 clk = ~clk;

  // Inputs change just after a falling edge, and every pin and probe is sampled 1 time unit later,
  // while all of them are still, so that the checks do not race the rising edge
  logic sample_fill;
  logic sample_request;
  logic sample_commit;
  logic [4:0] sample_commit_thread;
  logic sample_written;
  logic sample_load;
  int   sample_ring_read;
  int   sample_load_slot;

  always @(negedge clk) begin
    #1;
    sample_fill = !reset && fill_valid && fill_ready;
    sample_request = !reset && req_valid && req_ready;
    sample_commit = !reset && cmt_valid;
    sample_commit_thread = cmt_thread;
`ifdef PROGRESS_INTERNALS
    sample_written = !reset && dut.u_hazard.fill_written;
    sample_load = !reset && dut.u_hazard.fill_load;
    sample_ring_read = int'(dut.u_hazard.ring_read);
    sample_load_slot = int'(dut.u_hazard.fill_load_slot);
`else
    sample_written = 1'b0;
    sample_load = 1'b0;
`endif
  end

  hdr_slice dut (
    .clk         (clk),
    .reset       (reset),
    .cfg_enable  (1'b1),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_op      (req_op),
    .req_thread  (req_thread),
    .req_offset  (req_offset),
    .req_data    ({256{1'b1}}),
    .req_mask    (req_mask),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (1'b1),
    .rsp_data    (rsp_data),
    .rsp_status  (rsp_status),
    .rsp_thread  (rsp_thread),
    .rsp_op      (rsp_op),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .fill_thread (fill_thread),
    .fill_line   (fill_line),
    .fill_kind   (fill_kind),
    .cmt_valid   (cmt_valid),
    .cmt_ready   (1'b1),
    .cmt_data    (cmt_data),
    .cmt_addr    (cmt_addr),
    .cmt_mask    (cmt_mask),
    .cmt_thread  (cmt_thread),
    .ack_valid   (ack_valid),
    .ack_thread  (ack_thread),
    .evt_request (evt_request),
    .evt_line    (evt_line),
    .evt_drop    (evt_drop),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'b0000),
    .scan_out    (scan_out)
  );

  // Fill beats and requests wait in queues and are driven between edges
  typedef struct packed {
    logic [1:0]   kind;
    logic [4:0]   thread;
    logic [2:0]   line;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic [2:0]  op;
    logic [4:0]  thread;
    logic [7:0]  offset;
    logic [31:0] mask;
  } request_t;

  beat_t    beats [$];
  request_t requests [$];
  bit       hammer;
  int       beats_taken;
  int       lines_seen;

  always @(posedge clk) begin
    if (sample_fill) begin
      void'(beats.pop_front());
      beats_taken++;
    end
    if (sample_request) begin
      void'(requests.pop_front());
    end
    if (sample_commit) begin
      lines_seen++;
    end
  end

  // Time every line beat from its transfer at the pins to the write of its line. A line
  // beat passes its check one edge after its transfer and then waits in the fill ring.
  int cycle;
  int load_cycle [3];
  int worst_wait;
  int lines_written;
  int failures;

  // Every check failure is counted, so that the run can end with BENCH PASS or BENCH FAIL
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %s", message);
    $error("progress_tb: %s", message);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (sample_written) begin
      int waited;
      waited = cycle - load_cycle[sample_ring_read] + 1;
      lines_written++;
      if (waited > worst_wait) begin
        worst_wait = waited;
      end
      if (waited > FILL_BOUND) begin
        fail($sformatf("a fill line was written %0d cycles after its transfer, over the bound of %0d",
                       waited, FILL_BOUND));
      end
    end
    if (sample_load) begin
      load_cycle[sample_load_slot] = cycle;
    end
  end

  // Acknowledge every commit line on a random lane after a random delay
  typedef struct packed {
    int          due;
    logic [4:0]  thread;
  } ack_t;

  ack_t acks [4][$];
  bit   random_acks;

  always @(posedge clk) begin
    if (sample_commit && random_acks) begin
      acks[$urandom_range(3)].push_back('{cycle + $urandom_range(1, 12), sample_commit_thread});
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      ack_valid[lane] = 1'b0;
      if (acks[lane].size() > 0 && acks[lane][0].due <= cycle) begin
        ack_valid[lane] = 1'b1;
        ack_thread[5*lane +: 5] = acks[lane][0].thread;
        void'(acks[lane].pop_front());
      end
    end
  end

  // Keep aligned READs of bank 0 waiting while hammer is set
  always @(negedge clk) begin
    if (hammer && requests.size() < 2) begin
      requests.push_back('{OP_READ, 5'd0, 8'd0, 32'd0});
    end
    fill_valid = beats.size() > 0;
    if (beats.size() > 0) begin
      {fill_kind, fill_thread, fill_line, fill_data} = beats[0];
    end
    req_valid = requests.size() > 0;
    if (requests.size() > 0) begin
      {req_op, req_thread, req_offset, req_mask} = requests[0];
    end
  end

  // Fill a window with a one-line header and tail (tail start 0)
  task automatic fill_window(int thread);
    beats.push_back('{KIND_DESCRIPTOR, 5'(thread), 3'd0, 256'd0});
    beats.push_back('{KIND_TAIL, 5'(thread), 3'd0, {32{8'(thread)}}});
  endtask

  // A whole fill of a random window: descriptor, header lines in a random order, tail line
  task automatic fill_random(int thread);
    int start, tail, boundary;
    int order [$];
    start = $urandom_range(31);
    tail = $urandom_range(191, start);
    boundary = tail / 32;
    beats.push_back('{KIND_DESCRIPTOR, 5'(thread), 3'd0, {240'd0, 8'(tail), 8'(start)}});
    for (int line = 0; line < boundary; line++) begin
      order.push_back(line);
    end
    order.shuffle();
    foreach (order[i]) begin
      beats.push_back('{KIND_HEADER, 5'(thread), 3'(order[i]), {8{$urandom}}});
    end
    beats.push_back('{KIND_TAIL, 5'(thread), 3'(boundary), {8{$urandom}}});
  endtask

  // Random requests of every kind, READs of one bank among them, and random fills, for
  // a number of cycles; every line beat must be written within FILL_BOUND cycles
  task automatic random_traffic(int cycles, int read_share);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (requests.size() < 4) begin
        logic [2:0] op;
        int pick;
        pick = $urandom_range(99);
        if (pick < read_share) begin
          requests.push_back('{OP_READ, 5'($urandom_range(31)), 8'd0, 32'd0});
        end
        else if (pick < 90) begin
          op = 3'($urandom_range(6));
          requests.push_back('{op, 5'($urandom_range(31)), 8'($urandom_range(255)),
                               (op == OP_INSERT || op == OP_DELETE) ? 32'($urandom_range(32, 1)) : 32'($urandom)});
        end
        else begin
          // Edit line 0 of a window, then empty it and fill it again, so that its fill waits on
          // its own buffered edit
          int thread;
          thread = $urandom_range(31);
          requests.push_back('{OP_WRITE, 5'(thread), 8'($urandom_range(31)), 32'($urandom)});
          requests.push_back('{OP_RELEASE, 5'(thread), 8'd0, 32'd0});
          fill_random(thread);
        end
      end
      if (beats.size() < 8 && $urandom_range(7) == 0) begin
        fill_random($urandom_range(31));
      end
    end
  endtask

  // End the run with the bench's verdict on its last line
  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Wait for a condition's count to reach a target, at most LIMIT cycles
  task automatic wait_count(ref int count, input int target, input string what);
    int cycles;
    cycles = 0;
    while (count < target && cycles < LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (count < target) begin
      fail($sformatf("%s: %0d of %0d after %0d cycles of READs to the same bank", what, count, target, LIMIT));
    end
    else begin
      $display("progress_tb: %s: %0d after %0d cycles", what, count, cycles);
    end
  endtask

  initial begin
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      name = "fill";
    end
    reset = 1'b1;
    hammer = 0;
    beats_taken = 0;
    lines_seen = 0;
    req_valid = 1'b0;
    fill_valid = 1'b0;
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    repeat (5) @(posedge clk);

    if (name == "random") begin
      int seed;
      static int read_shares [5] = '{0, 50, 90, 96, 99};
      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
      end
      random_acks = 1;
      worst_wait = 0;
      lines_written = 0;
      for (int round = 0; round < 20; round++) begin
        random_traffic(1000, read_shares[round % 5]);
      end
      beats.delete();
      requests.delete();
      repeat (200) @(posedge clk);
      $display("progress_tb: case random, %0d fill lines written, longest wait %0d cycles (bound %0d)",
               lines_written, worst_wait, FILL_BOUND);
`ifdef PROGRESS_INTERNALS
      if (lines_written < 1000) begin
        fail($sformatf("only %0d fill lines written in 20,000 cycles", lines_written));
      end
`else
      fail("the random case times fill lines inside the slice and needs PROGRESS_INTERNALS");
`endif
      finish_run();
    end

    // Fill threads 0 and 5 on an idle slice
    fill_window(0);
    fill_window(5);
    repeat (40) @(posedge clk);
    $display("progress_tb: case %s, windows 0 and 5 filled", name);

    // Write line 0 of thread 5, then end its window, then read bank 0 in every cycle
    @(negedge clk);
    requests.push_back('{OP_WRITE, 5'd5, 8'd0, 32'hffff_ffff});
    if (name == "commit") begin
      requests.push_back('{OP_COMMIT, 5'd5, 8'd0, 32'd0});
    end
    else begin
      requests.push_back('{OP_RELEASE, 5'd5, 8'd0, 32'd0});
    end
    hammer = 1;
    repeat (20) @(posedge clk);

    // Expect the commit's line, or every beat of eight new fills, under the READs
    if (name == "commit") begin
      wait_count(lines_seen, 1, "commit lines sent");
    end
    else begin
      beats_taken = 0;
      for (int t = 5; t < 13; t++) begin
        fill_window(t);
      end
      wait_count(beats_taken, 16, "fill beats taken");
    end
    hammer = 0;
    repeat (50) @(posedge clk);
    $display("progress_tb: %0d fill beats taken and %0d commit lines sent 50 cycles after the READs stop",
             beats_taken, lines_seen);
    finish_run();
  end

endmodule
