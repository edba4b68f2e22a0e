// Header cache testbench

`timescale 1ns/1ps

module hdrcache_tb;

  import hdr_pkg::*;
  import hdr_ref_model::*;
  import hdrcache_tb_pkg::*;

  // Reset timing at the pins. Core edges count from the first clk edge whose synchronizer samples rst_n, AXI
  // edges from the first axi_clk edge that samples axi_rst_n.
  localparam int CORE_REFUSE_EDGE = 7;
  localparam int CORE_CLEAR_EDGE = 8;
  localparam int CORE_ACCEPT_EDGE = 9;
  localparam int CORE_SETTLE = 24;
  localparam int AXI_REFUSE_EDGE = 3;
  localparam int AXI_CLEAR_EDGE = 4;
  localparam int AXI_ACCEPT_EDGE = 5;
  localparam int ENABLE_SETTLE = 24;
  localparam int ENABLE_FOLLOW = 12;
  localparam int IDLE_LIMIT = 3000;
  localparam int RESPONSE_CREDITS = 8;
  localparam int DESCRIPTOR_GUARD = 32;
  localparam int ORDER_SETTLE = 12;
  localparam int FILL_SETTLE = 16;
  localparam int COMMIT_STREAM = 30;

  // Traffic phases of a thread
  localparam int PHASE_EMPTY = 0;
  localparam int PHASE_FILLING = 1;
  localparam int PHASE_HELD = 2;
  localparam int PHASE_ACTIVE = 3;
  localparam int PHASE_CLOSING = 4;

  // Measurement groups
  localparam int GROUP_LATENCY = 1;
  localparam int GROUP_PATTERN = 2;
  localparam int GROUP_PROGRESS = 3;

  // Longest answer to a one-line COMMIT that follows a WRITE of its thread while READs of the same bank
  // come in every cycle the port allows: the 25 edges of a lone COMMIT and 5 for the WRITE, whose line
  // reaches its write buffer 3 edges after its read and drains at the next edge, ahead of the READs
  localparam int PROGRESS_LIMIT = 30;

  // Clocks, resets and test inputs
  real          period_ns;
  realtime      last_rise = 0;
  logic         clk;
  logic         axi_clken;
  logic         rst_n;
  logic         axi_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // Thread ports
  logic         req_valid [8];
  logic         req_ready [8];
  logic [2:0]   req_op [8];
  logic [4:0]   req_thread [8];
  logic [7:0]   req_offset [8];
  logic [255:0] req_data [8];
  logic [31:0]  req_mask [8];
  logic         rsp_valid [8];
  logic         rsp_ready [8];
  logic [255:0] rsp_data [8];
  logic [1:0]   rsp_status [8];
  logic [4:0]   rsp_thread [8];
  logic [2:0]   rsp_op [8];

  // Packet-buffer ports
  logic         pbr_valid [4];
  logic         pbr_ready [4];
  logic [255:0] pbr_data [4];
  logic [2:0]   pbr_slice [4];
  logic [4:0]   pbr_thread [4];
  logic [2:0]   pbr_line [4];
  logic [1:0]   pbr_kind [4];
  logic         pbw_valid [4];
  logic         pbw_ready [4];
  logic [255:0] pbw_data [4];
  logic [23:0]  pbw_addr [4];
  logic [31:0]  pbw_mask [4];

  // AXI4-Lite port
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  hdrcache dut (
    .clk(clk),
    .axi_clken(axi_clken),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .thr0_req_valid(req_valid[0]),
    .thr0_req_ready(req_ready[0]),
    .thr0_req_op(req_op[0]),
    .thr0_req_thread(req_thread[0]),
    .thr0_req_offset(req_offset[0]),
    .thr0_req_data(req_data[0]),
    .thr0_req_mask(req_mask[0]),
    .thr1_req_valid(req_valid[1]),
    .thr1_req_ready(req_ready[1]),
    .thr1_req_op(req_op[1]),
    .thr1_req_thread(req_thread[1]),
    .thr1_req_offset(req_offset[1]),
    .thr1_req_data(req_data[1]),
    .thr1_req_mask(req_mask[1]),
    .thr2_req_valid(req_valid[2]),
    .thr2_req_ready(req_ready[2]),
    .thr2_req_op(req_op[2]),
    .thr2_req_thread(req_thread[2]),
    .thr2_req_offset(req_offset[2]),
    .thr2_req_data(req_data[2]),
    .thr2_req_mask(req_mask[2]),
    .thr3_req_valid(req_valid[3]),
    .thr3_req_ready(req_ready[3]),
    .thr3_req_op(req_op[3]),
    .thr3_req_thread(req_thread[3]),
    .thr3_req_offset(req_offset[3]),
    .thr3_req_data(req_data[3]),
    .thr3_req_mask(req_mask[3]),
    .thr4_req_valid(req_valid[4]),
    .thr4_req_ready(req_ready[4]),
    .thr4_req_op(req_op[4]),
    .thr4_req_thread(req_thread[4]),
    .thr4_req_offset(req_offset[4]),
    .thr4_req_data(req_data[4]),
    .thr4_req_mask(req_mask[4]),
    .thr5_req_valid(req_valid[5]),
    .thr5_req_ready(req_ready[5]),
    .thr5_req_op(req_op[5]),
    .thr5_req_thread(req_thread[5]),
    .thr5_req_offset(req_offset[5]),
    .thr5_req_data(req_data[5]),
    .thr5_req_mask(req_mask[5]),
    .thr6_req_valid(req_valid[6]),
    .thr6_req_ready(req_ready[6]),
    .thr6_req_op(req_op[6]),
    .thr6_req_thread(req_thread[6]),
    .thr6_req_offset(req_offset[6]),
    .thr6_req_data(req_data[6]),
    .thr6_req_mask(req_mask[6]),
    .thr7_req_valid(req_valid[7]),
    .thr7_req_ready(req_ready[7]),
    .thr7_req_op(req_op[7]),
    .thr7_req_thread(req_thread[7]),
    .thr7_req_offset(req_offset[7]),
    .thr7_req_data(req_data[7]),
    .thr7_req_mask(req_mask[7]),
    .thr0_rsp_valid(rsp_valid[0]),
    .thr0_rsp_ready(rsp_ready[0]),
    .thr0_rsp_data(rsp_data[0]),
    .thr0_rsp_status(rsp_status[0]),
    .thr0_rsp_thread(rsp_thread[0]),
    .thr0_rsp_op(rsp_op[0]),
    .thr1_rsp_valid(rsp_valid[1]),
    .thr1_rsp_ready(rsp_ready[1]),
    .thr1_rsp_data(rsp_data[1]),
    .thr1_rsp_status(rsp_status[1]),
    .thr1_rsp_thread(rsp_thread[1]),
    .thr1_rsp_op(rsp_op[1]),
    .thr2_rsp_valid(rsp_valid[2]),
    .thr2_rsp_ready(rsp_ready[2]),
    .thr2_rsp_data(rsp_data[2]),
    .thr2_rsp_status(rsp_status[2]),
    .thr2_rsp_thread(rsp_thread[2]),
    .thr2_rsp_op(rsp_op[2]),
    .thr3_rsp_valid(rsp_valid[3]),
    .thr3_rsp_ready(rsp_ready[3]),
    .thr3_rsp_data(rsp_data[3]),
    .thr3_rsp_status(rsp_status[3]),
    .thr3_rsp_thread(rsp_thread[3]),
    .thr3_rsp_op(rsp_op[3]),
    .thr4_rsp_valid(rsp_valid[4]),
    .thr4_rsp_ready(rsp_ready[4]),
    .thr4_rsp_data(rsp_data[4]),
    .thr4_rsp_status(rsp_status[4]),
    .thr4_rsp_thread(rsp_thread[4]),
    .thr4_rsp_op(rsp_op[4]),
    .thr5_rsp_valid(rsp_valid[5]),
    .thr5_rsp_ready(rsp_ready[5]),
    .thr5_rsp_data(rsp_data[5]),
    .thr5_rsp_status(rsp_status[5]),
    .thr5_rsp_thread(rsp_thread[5]),
    .thr5_rsp_op(rsp_op[5]),
    .thr6_rsp_valid(rsp_valid[6]),
    .thr6_rsp_ready(rsp_ready[6]),
    .thr6_rsp_data(rsp_data[6]),
    .thr6_rsp_status(rsp_status[6]),
    .thr6_rsp_thread(rsp_thread[6]),
    .thr6_rsp_op(rsp_op[6]),
    .thr7_rsp_valid(rsp_valid[7]),
    .thr7_rsp_ready(rsp_ready[7]),
    .thr7_rsp_data(rsp_data[7]),
    .thr7_rsp_status(rsp_status[7]),
    .thr7_rsp_thread(rsp_thread[7]),
    .thr7_rsp_op(rsp_op[7]),
    .pbr0_valid(pbr_valid[0]),
    .pbr0_ready(pbr_ready[0]),
    .pbr0_data(pbr_data[0]),
    .pbr0_slice(pbr_slice[0]),
    .pbr0_thread(pbr_thread[0]),
    .pbr0_line(pbr_line[0]),
    .pbr0_kind(pbr_kind[0]),
    .pbr1_valid(pbr_valid[1]),
    .pbr1_ready(pbr_ready[1]),
    .pbr1_data(pbr_data[1]),
    .pbr1_slice(pbr_slice[1]),
    .pbr1_thread(pbr_thread[1]),
    .pbr1_line(pbr_line[1]),
    .pbr1_kind(pbr_kind[1]),
    .pbr2_valid(pbr_valid[2]),
    .pbr2_ready(pbr_ready[2]),
    .pbr2_data(pbr_data[2]),
    .pbr2_slice(pbr_slice[2]),
    .pbr2_thread(pbr_thread[2]),
    .pbr2_line(pbr_line[2]),
    .pbr2_kind(pbr_kind[2]),
    .pbr3_valid(pbr_valid[3]),
    .pbr3_ready(pbr_ready[3]),
    .pbr3_data(pbr_data[3]),
    .pbr3_slice(pbr_slice[3]),
    .pbr3_thread(pbr_thread[3]),
    .pbr3_line(pbr_line[3]),
    .pbr3_kind(pbr_kind[3]),
    .pbw0_valid(pbw_valid[0]),
    .pbw0_ready(pbw_ready[0]),
    .pbw0_data(pbw_data[0]),
    .pbw0_addr(pbw_addr[0]),
    .pbw0_mask(pbw_mask[0]),
    .pbw1_valid(pbw_valid[1]),
    .pbw1_ready(pbw_ready[1]),
    .pbw1_data(pbw_data[1]),
    .pbw1_addr(pbw_addr[1]),
    .pbw1_mask(pbw_mask[1]),
    .pbw2_valid(pbw_valid[2]),
    .pbw2_ready(pbw_ready[2]),
    .pbw2_data(pbw_data[2]),
    .pbw2_addr(pbw_addr[2]),
    .pbw2_mask(pbw_mask[2]),
    .pbw3_valid(pbw_valid[3]),
    .pbw3_ready(pbw_ready[3]),
    .pbw3_data(pbw_data[3]),
    .pbw3_addr(pbw_addr[3]),
    .pbw3_mask(pbw_mask[3]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // Run state
  string            test_name;
  longint           seed;
  prng              random;
  slice_model       model [8];
  slice_model       shadow [8];
  register_model    registers;
  packet_buffer     buffer;
  longint           edge_number;
  longint           edge_limit;
  longint           last_progress;
  longint           last_transfer;
  bit               quiet;
  bit               started = 1'b0;
  bit               axi_edge;
  event             sampled;

  // Thread-port traffic
  request_item      request_queue [8][$];
  request_item      offered [8];
  expected_response in_order [8][$];
  expected_response commit_wait [8][$];
  int               gap_percent;
  int               response_ready_percent [8];
  bit               response_held [8];
  logic [265:0]     response_fields [8];
  int               blocked_accepts [8];
  bit               hold_requests;
  longint           last_accept [8];
  request_item      trace_items [8][$];

  // Per-thread traffic state
  int               phase [8][32];
  int               in_flight [8][32];
  int               polls [8][32];
  int               beats_waiting [8][32];
  bit               fill_seen [8][32];
  longint           descriptor_guard [8][32];
  held_fill         held_fills [$];

  // Random generation per slice
  bit               generating [8];
  int               generate_left [8];
  int               thread_base;
  int               thread_span;
  int               fill_percent;
  int               held_percent;
  int               bad_beat_percent;
  int               op_weight [8];
  bit               traffic_stop;
  int               fills_started;

  // Fill ports
  beat_item         fill_queue [4][$];
  beat_item         fill_offered [4];
  int               fill_gap_percent;
  bit               interleave_fills;

  // Write-back ports
  int               writeback_ready_percent [4];
  bit               writeback_hold [4];
  int               writeback_pace [4];
  bit               order_watch;
  int               port_order [$];
  bit               writeback_held [4];
  logic [311:0]     writeback_fields [4];
  int               commits_started;

  // AXI master
  axi_access        axi_writes [$];
  axi_access        axi_reads [$];
  axi_access        write_now;
  axi_access        read_now;
  int               write_order;
  int               write_delay;
  int               axi_ready_percent;
  bit               b_held;
  logic [1:0]       b_fields;
  bit               r_held;
  logic [33:0]      r_fields;
  logic [31:0]      overwritten_value [2];
  longint           overwritten_edge [2];
  logic [7:0]       enable_expect;
  longint           enable_settle;

  // Reset windows
  bit               core_flush;
  longint           core_assert_edge;
  longint           core_release_edge;
  longint           core_settled_edge;
  bit               core_rising;
  longint           thread_rise [8];
  longint           fill_rise [4];
  bit               axi_flush;
  longint           axi_assert_edge;
  longint           axi_release_edge;

  // Measurements
  int               latency_max;
  int               progress_max;
  bit               pattern_measuring;
  longint           pattern_edges [8][$];
  int               pattern_lines [8][$];
  bit               writeback_measuring;
  longint           writeback_edges [$];
  int               writeback_slices [$];
  int               single_lines [$];
  int               drops_seen;
  int               checks_done;
  int               reset_reads;

  // Event trace of one thread
  int               trace_slice;
  int               trace_thread;

  // Reset probes and the second AXI master
  request_item      probe_request [8];
  beat_item         probe_beat [4];
  held_fill         probe_rest [4];
  bit               axi_background_on;
  prng              axi_random;

  // Packet starts as filled, and the responses that directed tests expect at the pins
  longint           packet_start [8][32];
  pin_expectation   pin_expected [8][$];

  // Fail loudly and stop
  function automatic void fail(string message);
    $display("BENCH FAIL: edge %0d: %s", edge_number, message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic bit traced(int s, int thread);
    return s == trace_slice && (thread == trace_thread || trace_thread < 0);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", edge_number, test_name, message);
  endfunction

  // Clock at the period that the plusarg gives
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end
    clk = 1'b0;
    last_rise = 0;
    forever begin
      #(period_ns / 2.0);
      last_rise = $realtime;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Outputs change only at rising edges of clk, because every output comes straight from a register
  wire [3440:0] outputs_seen = {
    req_ready[0], req_ready[1], req_ready[2], req_ready[3], req_ready[4], req_ready[5], req_ready[6], req_ready[7],
    rsp_valid[0], rsp_valid[1], rsp_valid[2], rsp_valid[3], rsp_valid[4], rsp_valid[5], rsp_valid[6], rsp_valid[7],
    rsp_data[0], rsp_data[1], rsp_data[2], rsp_data[3], rsp_data[4], rsp_data[5], rsp_data[6], rsp_data[7],
    rsp_status[0], rsp_status[1], rsp_status[2], rsp_status[3], rsp_status[4], rsp_status[5], rsp_status[6], rsp_status[7],
    rsp_thread[0], rsp_thread[1], rsp_thread[2], rsp_thread[3], rsp_thread[4], rsp_thread[5], rsp_thread[6], rsp_thread[7],
    rsp_op[0], rsp_op[1], rsp_op[2], rsp_op[3], rsp_op[4], rsp_op[5], rsp_op[6], rsp_op[7],
    pbr_ready[0], pbr_ready[1], pbr_ready[2], pbr_ready[3],
    pbw_valid[0], pbw_valid[1], pbw_valid[2], pbw_valid[3],
    pbw_data[0], pbw_data[1], pbw_data[2], pbw_data[3],
    pbw_addr[0], pbw_addr[1], pbw_addr[2], pbw_addr[3],
    pbw_mask[0], pbw_mask[1], pbw_mask[2], pbw_mask[3],
    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};

  always @(outputs_seen) begin
    if (started && $realtime != last_rise) begin
      fail($sformatf("an output changed at %0t, between clock edges", $realtime));
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Sampling at every rising edge

  always @(posedge clk) begin
    sample();
    ->sampled;
  end

  function automatic void sample();
    edge_number++;
    if (edge_number > edge_limit) begin
      show_waiting();
      fail($sformatf("watchdog: the test ran past its limit of %0d cycles", edge_limit));
    end
    axi_edge = (axi_clken === 1'b1);
    quiet = edge_number - last_transfer >= QUIET_CYCLES;

    // Judge nothing before the first reset has acted, since registers and memories start unknown
    if (!started) begin
      return;
    end
    if (started) begin
      check_known();
    end
    track_core_reset();
    for (int s = 0; s < 8; s++) begin
      sample_response(s);
    end
    for (int j = 0; j < 4; j++) begin
      sample_writeback(j);
    end
    for (int j = 0; j < 4; j++) begin
      sample_fill(j);
    end
    for (int s = 0; s < 8; s++) begin
      sample_request(s);
    end
    if (axi_edge) begin
      sample_axi();
    end
    check_enables();
    if (outstanding() && edge_number - last_progress > IDLE_LIMIT) begin
      show_waiting();
      fail($sformatf("watchdog: no response or write-back for %0d cycles with work outstanding", IDLE_LIMIT));
    end
    if (!outstanding()) begin
      last_progress = edge_number;
    end
    registers.tick(edge_number);
  endfunction

  // What the block still owes, for a watchdog report
  function automatic void show_waiting();
    for (int s = 0; s < 8; s++) begin
      if (!slice_idle(s) || generating[s]) begin
        $display("waiting: slice %0d: %0d queued, %0s offered, %0d responses and %0d commits owed, generating %0d, ready %b",
                 s, request_queue[s].size(), (offered[s] == null) ? "nothing" : "a request", in_order[s].size(),
                 commit_wait[s].size(), generating[s], req_ready[s]);
      end
      for (int t = 0; t < 32; t++) begin
        if (phase[s][t] == PHASE_FILLING || phase[s][t] == PHASE_HELD) begin
          $display("waiting: slice %0d thread %0d still filling", s, t);
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (fill_queue[j].size() != 0 || fill_offered[j] != null) begin
        $display("waiting: read port %0d: %0d beats queued", j, fill_queue[j].size());
      end
    end
    $display("waiting: %0d AXI writes and %0d reads queued, %0s, %0s, %0d write-back lines owed", axi_writes.size(),
             axi_reads.size(), (write_now == null) ? "no write" : $sformatf("write of %03h", write_now.addr),
             (read_now == null) ? "no read" : $sformatf("read of %03h", read_now.addr), buffer.owner.size());
  endfunction

  function automatic bit outstanding();
    for (int s = 0; s < 8; s++) begin
      if (in_order[s].size() != 0 || commit_wait[s].size() != 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Control outputs are never unknown once reset has acted
  function automatic void check_known();
    for (int s = 0; s < 8; s++) begin
      if ($isunknown(req_ready[s]) || $isunknown(rsp_valid[s])) begin
        fail($sformatf("slice %0d: req_ready or rsp_valid is unknown", s));
      end
    end
    for (int j = 0; j < 4; j++) begin
      if ($isunknown(pbr_ready[j]) || $isunknown(pbw_valid[j])) begin
        fail($sformatf("port %0d: pbr_ready or pbw_valid is unknown", j));
      end
    end
    if (axi_edge && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      fail("an AXI4-Lite ready or valid output is unknown");
    end
  endfunction

  // Thread responses
  function automatic void sample_response(int s);
    logic [265:0] fields;
    fields = {rsp_data[s], rsp_status[s], rsp_thread[s], rsp_op[s]};
    if (response_held[s] && !core_flush) begin
      if (rsp_valid[s] !== 1'b1) begin
        fail($sformatf("slice %0d: rsp_valid fell before the response was taken", s));
      end
      if (fields !== response_fields[s]) begin
        fail($sformatf("slice %0d: the response changed while rsp_valid was high and rsp_ready low", s));
      end
    end
    response_held[s] = (rsp_valid[s] === 1'b1 && rsp_ready[s] !== 1'b1);
    response_fields[s] = fields;
    if (rsp_ready[s] === 1'b1) begin
      blocked_accepts[s] = 0;
    end
    if (rsp_valid[s] === 1'b1 && rsp_ready[s] === 1'b1) begin
      last_transfer = edge_number;
      take_response(s);
    end
  endfunction

  function automatic void take_response(int s);
    expected_response expected;
    logic [1:0]   status;
    logic [4:0]   thread;
    logic [2:0]   op;
    logic [255:0] data;
    string        allowed;
    int           found;
    last_progress = edge_number;
    if (core_flush) begin
      return;
    end
    status = rsp_status[s];
    thread = rsp_thread[s];
    op = rsp_op[s];
    data = rsp_data[s];
    if ($isunknown({status, thread, op})) begin
      fail($sformatf("slice %0d: response with unknown status, thread or op", s));
    end

    // Find the request that this response answers
    if (op == OP_COMMIT) begin
      found = -1;
      for (int k = 0; k < commit_wait[s].size(); k++) begin
        if (found < 0 && commit_wait[s][k].thread == thread && commit_wait[s][k].status == status) begin
          found = k;
        end
      end
      if (found < 0) begin
        fail($sformatf("slice %0d: COMMIT response for thread %0d with status %0d that no COMMIT expects", s, thread, status));
      end
      expected = commit_wait[s][found];
      commit_wait[s].delete(found);
    end
    else begin
      if (in_order[s].size() == 0) begin
        fail($sformatf("slice %0d: response (thread %0d op %0d) with no request outstanding", s, thread, op));
      end
      expected = in_order[s].pop_front();
    end

    if (traced(s, int'(thread))) begin
      $display("TRACE %0d response thread %0d op %0d status %0d data %064h", edge_number, thread, op, status, data);
    end
    check_pin_expectation(s, thread, op, status, data);

    // Compare every field
    if (thread !== expected.thread || op !== expected.op) begin
      fail($sformatf("response thread %0d op %0d out of order, expected %s", thread, op, expected.describe()));
    end
    if (status !== expected.status) begin
      fail($sformatf("status %0d, expected %0d, for %s", status, expected.status, expected.describe()));
    end
    if (op == OP_STATUS) begin
      if (data[255:64] !== '0) begin
        fail($sformatf("STATUS data has bits set above 55: %s", expected.describe()));
      end
      if (!expected.window.status_allowed(expected, data[63:0], allowed)) begin
        fail($sformatf("STATUS word %014h, expected one of%s, for %s", data[63:0], allowed, expected.describe()));
      end
    end
    else if (op == OP_READ && status == ST_OK) begin
      for (int k = 0; k < 32; k++) begin
        if (expected.care[k] && data[8*k +: 8] !== expected.data[8*k +: 8]) begin
          fail($sformatf("READ byte %0d is %02h, expected %02h, for %s", k, data[8*k +: 8], expected.data[8*k +: 8],
                         expected.describe()));
        end
      end
    end
    else if (data !== '0) begin
      fail($sformatf("response data must be 0, got %064h, for %s", data, expected.describe()));
    end
    checks_done++;

    // Response of a commit only after its last line was accepted
    if (op == OP_COMMIT && status == ST_OK) begin
      if (expected.commit.done_edge < 0 || expected.commit.done_edge >= edge_number) begin
        fail($sformatf("COMMIT answered before its last line was accepted at the write-back pins, %s", expected.describe()));
      end
      model[s].windows[thread].commit_answered();
      buffer.release_commit(expected.commit);
    end
    model[s].windows[thread].answered(op);

    if (expected.group == GROUP_LATENCY) begin
      if (edge_number - expected.accept_edge > latency_max) begin
        latency_max = int'(edge_number - expected.accept_edge);
      end
    end
    if (expected.group == GROUP_PROGRESS) begin
      if (edge_number - expected.accept_edge > progress_max) begin
        progress_max = int'(edge_number - expected.accept_edge);
      end
    end
    traffic_response(s, expected, data);
  endfunction

  // Status and head_end that a directed test gave for this response, whatever the model expects
  function automatic void check_pin_expectation(int s, logic [4:0] thread, logic [2:0] op, logic [1:0] status,
                                                logic [255:0] data);
    pin_expectation wanted;
    for (int k = 0; k < pin_expected[s].size(); k++) begin
      if (pin_expected[s][k].thread == thread && pin_expected[s][k].op == op) begin
        wanted = pin_expected[s][k];
        pin_expected[s].delete(k);
        if (status !== wanted.status) begin
          fail($sformatf("slice %0d thread %0d: %s answered status %0d, expected %0d", s, thread, wanted.what, status,
                         wanted.status));
        end
        if (op == OP_STATUS && wanted.head_end >= 0 && data[23:16] !== 8'(wanted.head_end)) begin
          fail($sformatf("slice %0d thread %0d: %s reads head_end %0d, expected %0d", s, thread, wanted.what,
                         data[23:16], wanted.head_end));
        end
        return;
      end
    end
  endfunction

  // Write-back ports
  function automatic void sample_writeback(int j);
    logic [311:0] fields;
    commit_record record;
    string        problem;
    fields = {pbw_data[j], pbw_addr[j], pbw_mask[j]};
    if (writeback_held[j] && !core_flush) begin
      if (pbw_valid[j] !== 1'b1) begin
        fail($sformatf("pbw%0d_valid fell before the line was accepted", j));
      end
      if (fields !== writeback_fields[j]) begin
        fail($sformatf("pbw%0d line changed while valid was high and ready low", j));
      end
    end
    writeback_held[j] = (pbw_valid[j] === 1'b1 && pbw_ready[j] !== 1'b1);
    writeback_fields[j] = fields;
    if (pbw_valid[j] === 1'b1 && pbw_ready[j] === 1'b1) begin
      last_progress = edge_number;
      last_transfer = edge_number;
      if ($isunknown({pbw_addr[j], pbw_mask[j]})) begin
        fail($sformatf("pbw%0d: unknown address or mask", j));
      end
      if (trace_slice >= 0) begin
        $display("TRACE %0d write-back on port %0d: line %06h mask %08h data %064h", edge_number, j, pbw_addr[j],
                 pbw_mask[j], pbw_data[j]);
      end
      record = buffer.write_back(pbw_addr[j], pbw_data[j], pbw_mask[j], problem);
      if (record == null) begin
        fail($sformatf("pbw%0d: %s", j, problem));
      end
      registers.note_line_written(record.slice, j);
      if (order_watch && j == 0) begin
        port_order.push_back(record.slice);
      end
      if (writeback_measuring) begin
        writeback_edges.push_back(edge_number);
        writeback_slices.push_back(record.slice);
      end
      if (record.lines_seen == record.lines.size()) begin
        record.done_edge = edge_number;
        if (!core_flush) begin
          model[record.slice].windows[record.thread].commit_written();
        end
      end
    end
  endfunction

  // Fill ports
  function automatic void sample_fill(int j);
    beat_item   beat;
    window_model window;
    bit         dropped;
    if (pbr_valid[j] === 1'b1 && pbr_ready[j] === 1'b1) begin
      last_transfer = edge_number;
      beat = fill_offered[j];
      fill_offered[j] = null;
      beats_waiting[beat.slice][beat.thread]--;
      if (core_flush) begin
        return;
      end
      window = model[beat.slice].windows[beat.thread];
      dropped = window.fill(beat.kind, beat.line, beat.data);
      if (traced(beat.slice, int'(beat.thread))) begin
        $display("TRACE %0d beat on port %0d: thread %0d kind %0d line %0d data %064h: %s", edge_number, j, beat.thread,
                 beat.kind, beat.line, beat.data, dropped ? "dropped" : "taken");
      end
      if (window.problem != "") begin
        fail($sformatf("bench: slice %0d thread %0d: %s", beat.slice, beat.thread, window.problem));
      end
      if (dropped) begin
        registers.note_drop(beat.slice);
        drops_seen++;
      end
      else if (beat.kind == KIND_DESCRIPTOR) begin
        packet_start[beat.slice][beat.thread] = 32 * (longint'(beat.data[39:16]) - longint'(beat.data[15:13]))
                                                + longint'(beat.data[7:0]);
      end
      if (beat.kind == KIND_DESCRIPTOR) begin
        descriptor_guard[beat.slice][beat.thread] = edge_number + DESCRIPTOR_GUARD;
      end
    end
  endfunction

  // Thread requests
  function automatic void sample_request(int s);
    request_item      item;
    expected_response expected;
    string            problem;
    if (req_valid[s] === 1'b1 && req_ready[s] === 1'b1) begin
      last_transfer = edge_number;
      item = offered[s];
      offered[s] = null;
      item.accept_edge = edge_number;
      last_accept[s] = edge_number;
      if (rsp_ready[s] !== 1'b1) begin
        blocked_accepts[s]++;
        if (blocked_accepts[s] > RESPONSE_CREDITS) begin
          fail($sformatf("slice %0d accepted %0d requests while rsp_ready was held low", s, blocked_accepts[s]));
        end
      end
      if (!enable_expect[s] && edge_number >= enable_settle) begin
        fail($sformatf("slice %0d is disabled in CTRL but thr%0d accepted a request (op %0d thread %0d)", s, s, item.op,
                       item.thread));
      end
      if (core_flush) begin
        return;
      end
      registers.note_request(s);
      expected = model[s].request(item.op, item.thread, item.offset, item.data, item.mask, edge_number);
      expected.group = item.group;
      if (traced(s, int'(item.thread))) begin
        $display("TRACE %0d request %s data %064h: status %0d lines %0d", edge_number, expected.describe(), item.data,
                 expected.status, expected.lines);
      end
      if (expected.problem != "") begin
        fail($sformatf("bench: %s", expected.problem));
      end
      if (item.op == OP_COMMIT) begin
        commit_wait[s].push_back(expected);
      end
      else begin
        in_order[s].push_back(expected);
      end
      if (expected.commit != null) begin
        commits_started++;
        expected.commit.number = commits_started;
        buffer.expect_commit(expected.commit, problem);
        if (problem != "") begin
          fail($sformatf("bench: %s", problem));
        end
        if (packet_start[s][item.thread] >= 0) begin
          buffer.headroom[expected.commit.number] = packet_start[s][item.thread] - 64;
        end
        registers.note_line_promised(s, expected.commit.lines.size());
      end
      if (pattern_measuring && item.group == GROUP_PATTERN) begin
        pattern_edges[s].push_back(edge_number);
        pattern_lines[s].push_back(expected.lines);
      end
    end
  endfunction

  // AXI4-Lite port, at edges of the gated clock
  function automatic void sample_axi();
    bit late;
    bit cleared;
    late = axi_flush && edge_number >= axi_assert_edge + 2 * AXI_REFUSE_EDGE;
    cleared = axi_flush && edge_number > axi_assert_edge + 2 * AXI_CLEAR_EDGE;

    // Write response
    if (b_held && !axi_flush && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_fields)) begin
      fail("bvalid fell or bresp changed before bready");
    end
    b_held = (s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1);
    b_fields = s_axi_bresp;
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
      last_transfer = edge_number;
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && !axi_flush) begin
      if (write_now == null || !write_now.address_done || !write_now.data_done) begin
        fail("write response without a write whose address and data were both accepted");
      end
      if (s_axi_bresp !== 2'b00) begin
        fail($sformatf("bresp %0d, expected OKAY", s_axi_bresp));
      end
      finish_write(write_now);
      write_now = null;
    end

    // Read data
    if (r_held && !axi_flush && (s_axi_rvalid !== 1'b1 || {s_axi_rdata, s_axi_rresp} !== r_fields)) begin
      fail("rvalid fell or rdata changed before rready");
    end
    r_held = (s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1);
    r_fields = {s_axi_rdata, s_axi_rresp};
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && !axi_flush) begin
      if (read_now == null || !read_now.address_done) begin
        fail("read data without a read address accepted");
      end
      if (s_axi_rresp !== 2'b00) begin
        fail($sformatf("rresp %0d, expected OKAY", s_axi_rresp));
      end
      finish_read(read_now, s_axi_rdata);
      read_now = null;
    end

    // Address and data channels
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
      last_transfer = edge_number;
      if (late) begin
        fail("write address accepted while the AXI domain is in reset");
      end
      write_now.address_done = 1;
    end
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      last_transfer = edge_number;
      if (late) begin
        fail("write data accepted while the AXI domain is in reset");
      end
      write_now.data_done = 1;
    end
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      if (late) begin
        fail("read address accepted while the AXI domain is in reset");
      end
      read_now.address_done = 1;
      read_now.address_edge = edge_number;
      read_now.quiet = quiet;
    end
    if (late && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)) begin
      fail("an AXI4-Lite ready output is high while the AXI domain is in reset");
    end
    if (cleared && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) begin
      fail("an AXI4-Lite valid output is high while the AXI domain is in reset");
    end
    if (!axi_flush && axi_release_edge >= 0 && edge_number < axi_release_edge + 2 * AXI_ACCEPT_EDGE
        && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)) begin
      fail($sformatf("an AXI4-Lite ready output is high %0d edges after the AXI reset was released",
                     edge_number - axi_release_edge));
    end
  endfunction

  function automatic void finish_write(axi_access access);
    logic [31:0] low;
    logic [31:0] high;
    if (access.addr == 12'h004 || access.addr == 12'h010) begin
      registers.read_range(access.addr, 0, 0, 1'b0, 1'b0, low, high);
      overwritten_value[access.addr[4]] = low;
      overwritten_edge[access.addr[4]] = edge_number;
    end
    registers.write(access.addr, access.data, access.strobe);
    if (access.addr == 12'h004 && access.strobe[0]) begin
      enable_expect = access.data[7:0];
      enable_settle = edge_number + ENABLE_SETTLE;
    end
    if (access.addr == 12'h00c && access.data[0] && access.strobe[0]) begin
      registers.clear_counters(edge_number);
    end
    access.done = 1;
  endfunction

  // Where a read overlaps a core reset, only the AXI registers themselves are judged
  function automatic void finish_read(axi_access access, logic [31:0] data);
    logic [31:0] low;
    logic [31:0] high;
    bit          core_side;
    bit          overlaps;
    bit          in_reset;
    access.result = data;
    access.done = 1;
    if (!access.checked) begin
      return;
    end
    core_side = (access.addr == 12'h008) || (registers.counter_at(access.addr) >= 0);
    overlaps = core_assert_edge >= 0 && access.address_edge - 8 <= core_settled_edge && edge_number >= core_assert_edge;
    in_reset = core_assert_edge >= 0 && access.address_edge >= core_assert_edge + CORE_CLEAR_EDGE + 4
             && (core_release_edge < core_assert_edge || edge_number < core_release_edge);
    if (core_side && in_reset) begin
      low = (access.addr == 12'h008) ? 32'd1 : 32'd0;
      high = low;
      reset_reads++;
    end
    else if (core_side && overlaps) begin
      return;
    end
    else begin
      registers.read_range(access.addr, access.address_edge, edge_number, access.quiet, 1'b0, low, high);
    end

    // A write to the same register that overlaps the read may land before or after it
    if (access.addr == 12'h004 || access.addr == 12'h010) begin
      if (overwritten_edge[access.addr[4]] >= access.address_edge && data === overwritten_value[access.addr[4]]) begin
        return;
      end
      if (write_now != null) begin
        if (write_now.addr == access.addr && (write_now.address_done || write_now.data_done)
            && data === registers.written_value(access.addr, write_now.data, write_now.strobe)) begin
          return;
        end
      end
    end
    if (data < low || data > high) begin
      fail($sformatf("AXI read of %03h (address taken at edge %0d) gave %08h, expected %08h to %08h", access.addr,
                     access.address_edge, data, low, high));
    end
    checks_done++;
  endfunction

  // Disabled slices hold their request ready low, through a core reset too
  function automatic void check_enables();
    if (edge_number < enable_settle) begin
      return;
    end
    for (int s = 0; s < 8; s++) begin
      if (!enable_expect[s] && req_ready[s] === 1'b1) begin
        fail($sformatf("slice %0d is disabled in CTRL but thr%0d_req_ready is high", s, s));
      end
    end
  endfunction

  // Core reset: readies low from the edge that the plan gives, nothing sent while cleared, every port back together
  function automatic void track_core_reset();
    if (core_assert_edge >= 0 && edge_number >= core_assert_edge + CORE_REFUSE_EDGE
        && edge_number < core_release_edge + CORE_ACCEPT_EDGE) begin
      for (int s = 0; s < 8; s++) begin
        if (req_ready[s] !== 1'b0) begin
          fail($sformatf("thr%0d_req_ready is high %0d edges into a core reset", s, edge_number - core_assert_edge));
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (pbr_ready[j] !== 1'b0) begin
          fail($sformatf("pbr%0d_ready is high %0d edges into a core reset", j, edge_number - core_assert_edge));
        end
      end
    end
    if (core_assert_edge >= 0 && edge_number > core_assert_edge + CORE_CLEAR_EDGE
        && edge_number < core_release_edge + CORE_ACCEPT_EDGE) begin
      for (int s = 0; s < 8; s++) begin
        if (rsp_valid[s] !== 1'b0) begin
          fail($sformatf("thr%0d_rsp_valid is high %0d edges into a core reset", s, edge_number - core_assert_edge));
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (pbw_valid[j] !== 1'b0) begin
          fail($sformatf("pbw%0d_valid is high %0d edges into a core reset", j, edge_number - core_assert_edge));
        end
      end
    end
    if (core_flush && edge_number == core_release_edge) begin
      core_reset_done();
    end
    // After a reset shorter than the refusing edge, the readies fall only after the release
    if (core_rising && edge_number >= core_assert_edge + CORE_REFUSE_EDGE) begin
      bit all_up;
      all_up = 1;
      for (int s = 0; s < 8; s++) begin
        if (thread_rise[s] < 0 && req_ready[s] === 1'b1) begin
          thread_rise[s] = edge_number;
        end
        all_up &= (thread_rise[s] >= 0 || slice_disabled(s));
      end
      for (int j = 0; j < 4; j++) begin
        if (fill_rise[j] < 0 && pbr_ready[j] === 1'b1) begin
          fill_rise[j] = edge_number;
        end
        all_up &= (fill_rise[j] >= 0);
      end
      if (all_up) begin
        core_rising = 0;
        for (int s = 0; s < 8; s++) begin
          if (!slice_disabled(s) && thread_rise[s] != core_release_edge + CORE_ACCEPT_EDGE) begin
            fail($sformatf("thr%0d_req_ready rose %0d edges after the core reset was released, not %0d", s,
                           thread_rise[s] - core_release_edge, CORE_ACCEPT_EDGE));
          end
        end
        for (int j = 0; j < 4; j++) begin
          if (fill_rise[j] != core_release_edge + CORE_ACCEPT_EDGE) begin
            fail($sformatf("pbr%0d_ready rose %0d edges after the core reset was released, not %0d", j,
                           fill_rise[j] - core_release_edge, CORE_ACCEPT_EDGE));
          end
        end
      end
      else if (edge_number > core_release_edge + CORE_ACCEPT_EDGE) begin
        fail("a ready output did not rise when the core left reset");
      end
    end
  endfunction

  function automatic bit slice_disabled(int s);
    return !enable_expect[s] && edge_number >= enable_settle;
  endfunction

  // Start again from empty windows at the first edge that samples rst_n high
  function automatic void core_reset_done();
    core_flush = 0;
    core_rising = 1;
    core_settled_edge = edge_number + CORE_SETTLE;
    for (int s = 0; s < 8; s++) begin
      model[s].reset();
      shadow[s].reset();
      in_order[s].delete();
      commit_wait[s].delete();
      response_held[s] = 0;
      thread_rise[s] = -1;
      for (int t = 0; t < 32; t++) begin
        phase[s][t] = PHASE_EMPTY;
        in_flight[s][t] = 0;
        polls[s][t] = 0;
        fill_seen[s][t] = 0;
      end
      if (offered[s] != null) begin
        in_flight[s][offered[s].thread]++;
        if (offered[s].op == OP_STATUS) begin
          polls[s][offered[s].thread]++;
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      fill_rise[j] = -1;
      writeback_held[j] = 0;
    end
    held_fills.delete();
    foreach (buffer.owner[address]) begin
      buffer.owner[address].done_edge = edge_number;
    end
    buffer.owner.delete();
    registers.clear_counters(edge_number);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Driving at every falling edge

  // Four-state simulators see the clock's first assignment at time 0 as a falling edge, so drive from the first real one
  always @(negedge clk) begin
    if (last_rise > 0) begin
      drive();
    end
  end

  function automatic void drive();
    axi_clken = ~axi_clken;
    for (int s = 0; s < 8; s++) begin
      generate_requests(s);
      drive_request(s);
      rsp_ready[s] = random.chance(response_ready_percent[s]);
    end
    for (int j = 0; j < 4; j++) begin
      drive_fill(j);
      pbw_ready[j] = !writeback_hold[j] && random.chance(writeback_ready_percent[j]);
      if (writeback_pace[j] > 0) begin
        pbw_ready[j] = !writeback_hold[j] && (edge_number % writeback_pace[j] == 0);
      end
    end
    if (axi_edge) begin
      drive_axi();
    end
  endfunction

  function automatic void drive_request(int s);
    logic [31:0] noise;
    if (offered[s] == null && !hold_requests && request_queue[s].size() > 0) begin
      if (request_queue[s][0].spacing > 0) begin
        if (edge_number + 1 >= last_accept[s] + request_queue[s][0].spacing) begin
          offered[s] = request_queue[s].pop_front();
        end
      end
      else if (!random.chance(gap_percent)) begin
        offered[s] = request_queue[s].pop_front();
      end
    end
    if (offered[s] != null) begin
      req_valid[s] = 1'b1;
      req_op[s] = offered[s].op;
      req_thread[s] = offered[s].thread;
      req_offset[s] = offered[s].offset;
      req_data[s] = offered[s].data;
      req_mask[s] = offered[s].mask;
    end
    else begin
      noise = random.next();
      req_valid[s] = 1'b0;
      req_op[s] = noise[2:0];
      req_thread[s] = noise[7:3];
      req_offset[s] = noise[15:8];
      req_mask[s] = {noise[15:0], noise[31:16]};
      req_data[s] = {8{noise}};
    end
  endfunction

  function automatic void drive_fill(int j);
    logic [31:0] noise;
    if (fill_offered[j] == null && !hold_requests && fill_queue[j].size() > 0) begin
      if (!random.chance(fill_gap_percent)) begin
        fill_offered[j] = fill_queue[j].pop_front();
      end
    end
    if (fill_offered[j] != null) begin
      pbr_valid[j] = 1'b1;
      pbr_data[j] = fill_offered[j].data;
      pbr_slice[j] = 3'(fill_offered[j].slice);
      pbr_thread[j] = fill_offered[j].thread;
      pbr_line[j] = fill_offered[j].line;
      pbr_kind[j] = fill_offered[j].kind;
    end
    else begin
      noise = random.next();
      pbr_valid[j] = 1'b0;
      pbr_data[j] = {8{noise}};
      pbr_slice[j] = noise[2:0];
      pbr_thread[j] = noise[7:3];
      pbr_line[j] = noise[10:8];
      pbr_kind[j] = noise[12:11];
    end
  endfunction

  // One write and one read at a time; a write offers its address and data together or either one first
  function automatic void drive_axi();
    // Keep the null tests in their own if, because Verilator 5.046 drops them from a compound condition here
    if (write_now == null) begin
      if (!axi_flush && axi_writes.size() > 0) begin
        write_now = axi_writes.pop_front();
        write_order = random.below(3);
        write_delay = random.below(3);
      end
    end
    if (read_now == null) begin
      if (!axi_flush && axi_reads.size() > 0) begin
        read_now = axi_reads.pop_front();
      end
    end
    if (write_now != null && ((write_order == 1 && write_now.address_done) || (write_order == 2 && write_now.data_done))
        && write_delay > 0) begin
      write_delay--;
    end
    s_axi_awvalid = write_now != null && !write_now.address_done
                    && (write_order != 2 || (write_now.data_done && write_delay == 0));
    s_axi_wvalid = write_now != null && !write_now.data_done
                   && (write_order != 1 || (write_now.address_done && write_delay == 0));
    s_axi_awaddr = (write_now != null) ? write_now.addr : 12'(random.next());
    s_axi_wdata = (write_now != null) ? write_now.data : random.next();
    s_axi_wstrb = (write_now != null) ? write_now.strobe : 4'(random.next());
    s_axi_awprot = 3'(random.next());
    s_axi_arprot = 3'(random.next());
    s_axi_bready = random.chance(axi_ready_percent);
    s_axi_arvalid = read_now != null && !read_now.address_done;
    s_axi_araddr = (read_now != null) ? read_now.addr : 12'(random.next());
    s_axi_rready = random.chance(axi_ready_percent);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Requests and fills

  function automatic void issue(int s, request_item item);
    request_queue[s].push_back(item);
    in_flight[s][item.thread]++;
    if (item.op == OP_STATUS) begin
      polls[s][item.thread]++;
    end
    void'(shadow[s].request(item.op, item.thread, item.offset, item.data, item.mask, 0));
  endfunction

  function automatic void send(int s, logic [2:0] op, int thread, int offset = 0, logic [255:0] data = '0,
                               logic [31:0] mask = '0, int group = 0);
    request_item item;
    item = new(op, thread, offset, data, mask, group);
    issue(s, item);
  endfunction

  // Random data, or random offset, data and mask, drawn in a fixed order so that every simulator makes the same stimulus
  function automatic void send_line(int s, logic [2:0] op, int thread, int offset, logic [31:0] mask, int group = 0);
    logic [255:0] data;
    data = random.line();
    send(s, op, thread, offset, data, mask, group);
  endfunction

  function automatic void send_noise(int s, logic [2:0] op, int thread);
    int           offset;
    logic [255:0] data;
    logic [31:0]  mask;
    offset = random.below(256);
    data = random.line();
    mask = random.next();
    send(s, op, thread, offset, data, mask);
  endfunction

  // Accepted exactly spacing cycles after the slice's previous request, or at once with spacing 0
  function automatic void send_at(int s, int spacing, logic [2:0] op, int thread, int offset, logic [31:0] mask = '0,
                                  int group = 0);
    request_item item;
    logic [255:0] data;
    data = random.line();
    item = new(op, thread, offset, data, mask, group);
    item.spacing = spacing;
    issue(s, item);
    trace_items[s].push_back(item);
  endfunction

  function automatic commit_record commit_of(int s, int thread);
    for (int k = 0; k < commit_wait[s].size(); k++) begin
      if (int'(commit_wait[s][k].thread) == thread && commit_wait[s][k].commit != null) begin
        return commit_wait[s][k].commit;
      end
    end
    return null;
  endfunction

  function automatic logic [31:0] length_mask(int length);
    return (length >= 32) ? 32'hffff_ffff : (32'd1 << length) - 1;
  endfunction

  // A request whose status, and head_end for a STATUS, the test states itself
  function automatic void send_expect(int s, logic [2:0] op, int thread, int offset, int length, logic [1:0] status,
                                      int head_end, string what);
    pin_expectation wanted;
    if (op == OP_STATUS) begin
      send(s, OP_STATUS, thread);
    end
    else begin
      send_line(s, op, thread, offset, length_mask(length));
    end
    wanted = new(op, thread, status, head_end, what);
    pin_expected[s].push_back(wanted);
  endfunction

  task automatic check_expected_seen();
    wait_idle();
    for (int s = 0; s < 8; s++) begin
      if (pin_expected[s].size() != 0) begin
        fail($sformatf("bench: slice %0d: no response to %s", s, pin_expected[s][0].what));
      end
    end
  endtask

  // Each thread fills through one port, so its beats stay in order across fills
  function automatic int fill_port(int s, int thread);
    return (s + thread) % 4;
  endfunction

  // Put a fill's beats on its port; with interleaving they mix with other fills but keep their own order
  function automatic void enqueue_beats(int s, int thread, beat_item beats [$]);
    int port;
    int position;
    port = fill_port(s, thread);
    position = 0;
    for (int k = 0; k < fill_queue[port].size(); k++) begin
      if (fill_queue[port][k].slice == s && fill_queue[port][k].thread == thread) begin
        position = k + 1;
      end
    end
    foreach (beats[k]) begin
      if (interleave_fills) begin
        position = random.between(position, fill_queue[port].size());
      end
      else begin
        position = fill_queue[port].size();
      end
      fill_queue[port].insert(position, beats[k]);
      position++;
      beats_waiting[s][thread]++;
      void'(shadow[s].windows[thread].fill(beats[k].kind, beats[k].line, beats[k].data));
    end
  endfunction

  // Build and send one fill from a fresh packet; bad beats are dropped by the block
  function automatic void start_fill(int s, int thread, int head_start, int tail_start, bit held = 0, int bad = 0);
    int unsigned packet;
    int          boundary;
    beat_item    beats [$];
    beat_item    beat;
    held_fill    rest;
    int          order [$];
    logic [255:0] descriptor;
    packet = buffer.new_packet();
    boundary = tail_start / 32;
    descriptor = '0;
    descriptor[7:0] = 8'(head_start);
    descriptor[15:8] = 8'(tail_start);
    descriptor[39:16] = 24'(packet + boundary);
    descriptor[255:40] = random.line();
    beat = new(s, thread, 0, KIND_DESCRIPTOR, descriptor);
    beat.line = 3'(random.next());
    beats.push_back(beat);
    for (int line = 0; line < boundary; line++) begin
      order.push_back(line);
    end
    for (int k = order.size() - 1; k > 0; k--) begin
      int other;
      int kept;
      other = random.below(k + 1);
      kept = order[k];
      order[k] = order[other];
      order[other] = kept;
    end
    foreach (order[k]) begin
      beat = new(s, thread, order[k], KIND_HEADER, buffer.line_at(packet + order[k]));
      beats.push_back(beat);
      if (bad > 0 && random.chance(bad)) begin
        beats.push_back(bad_beat(s, thread, boundary));
      end
    end
    beat = new(s, thread, boundary, KIND_TAIL, buffer.line_at(packet + boundary));
    beats.push_back(beat);
    if (bad > 0 && random.chance(bad)) begin
      beat = new(s, thread, random.below(8), KIND_HEADER, '0);
      beat.kind = 2'(random.below(2));
      beat.data = random.line();
      beats.push_back(beat);
    end
    fills_started++;
    if (held) begin
      rest = new();
      rest.slice = s;
      rest.thread = thread;
      while (beats.size() > 1) begin
        rest.beats.push_front(beats.pop_back());
      end
      held_fills.push_back(rest);
      phase[s][thread] = PHASE_HELD;
      fill_seen[s][thread] = 0;
    end
    else begin
      phase[s][thread] = PHASE_FILLING;
    end
    enqueue_beats(s, thread, beats);
  endfunction

  // A beat that breaks one of the fill rules
  function automatic beat_item bad_beat(int s, int thread, int boundary);
    beat_item beat;
    case (random.below(4))
      0: beat = new(s, thread, random.below(8), 2'd3, '0);
      1: beat = new(s, thread, boundary, KIND_HEADER, '0);
      2: beat = new(s, thread, (boundary < 7) ? random.between(boundary + 1, 7) : 7, KIND_HEADER, '0);
      default: beat = new(s, thread, (boundary > 0) ? random.below(boundary) : random.between(1, 7), KIND_TAIL, '0);
    endcase
    beat.data = random.line();
    if (beat.kind == KIND_HEADER && int'(beat.line) < boundary) begin
      beat.kind = 2'd3;
    end
    return beat;
  endfunction

  function automatic int find_held(int s, int thread);
    foreach (held_fills[k]) begin
      if (held_fills[k].slice == s && held_fills[k].thread == thread) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Follow each thread's phase from its responses
  function automatic void traffic_response(int s, expected_response expected, logic [255:0] data);
    int thread;
    int held;
    thread = int'(expected.thread);
    in_flight[s][thread]--;
    case (expected.op)
      OP_STATUS: begin
        polls[s][thread]--;
        if (phase[s][thread] == PHASE_FILLING && data[1:0] == WIN_READY) begin
          phase[s][thread] = PHASE_ACTIVE;
        end
        if (phase[s][thread] == PHASE_HELD && data[1:0] == WIN_FILLING) begin
          fill_seen[s][thread] = 1;
        end
      end
      OP_COMMIT: begin
        if (expected.status == ST_OK) begin
          shadow[s].windows[thread] = new();
          phase[s][thread] = PHASE_EMPTY;
        end
      end
      OP_RELEASE: begin
        if (expected.status == ST_OK) begin
          phase[s][thread] = PHASE_EMPTY;
          held = find_held(s, thread);
          if (held >= 0) begin
            enqueue_beats(s, thread, held_fills[held].beats);
            held_fills.delete(held);
            shadow[s].windows[thread] = new();
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Poll a filling window and decide what a held fill does next
  function automatic bit poll_fill(int s, int thread, bit may_release);
    int held;
    if (phase[s][thread] == PHASE_HELD && fill_seen[s][thread]) begin
      held = find_held(s, thread);
      if (may_release && random.chance(50)) begin
        send_noise(s, OP_RELEASE, thread);
        shadow[s].windows[thread] = new();
        phase[s][thread] = PHASE_CLOSING;
      end
      else begin
        enqueue_beats(s, thread, held_fills[held].beats);
        held_fills.delete(held);
        phase[s][thread] = PHASE_FILLING;
      end
      return 1;
    end
    if ((phase[s][thread] == PHASE_FILLING || phase[s][thread] == PHASE_HELD) && polls[s][thread] == 0) begin
      send_noise(s, OP_STATUS, thread);
      return 1;
    end
    return 0;
  endfunction

  function automatic logic [31:0] random_mask();
    int low;
    int high;
    case (random.below(5))
      0: return '1;
      1: return 32'd1 << random.below(32);
      2: return random.next();
      3: begin
        low = random.below(32);
        high = random.between(low, 31);
        return length_mask(high + 1) & ~length_mask(low);
      end
      default: return random.next() & random.next();
    endcase
  endfunction

  function automatic int near_end(window_model window);
    return (window.head_end + random.below(64) - 32 + 256) % 256;
  endfunction

  // One random request for a thread, from the shadow window's fields
  function automatic request_item random_request(int s, int thread);
    window_model window;
    request_item item;
    int          total;
    int          pick;
    int          op;
    int          length;
    int          offset;
    int          room;
    logic [31:0] mask;
    window = shadow[s].windows[thread];
    total = 0;
    foreach (op_weight[k]) begin
      total += op_weight[k];
    end
    pick = random.below(total);
    op = 0;
    while (pick >= op_weight[op]) begin
      pick -= op_weight[op];
      op++;
    end
    if ((op == OP_COMMIT || op == OP_RELEASE)
        && (beats_waiting[s][thread] != 0 || edge_number <= descriptor_guard[s][thread] || phase[s][thread] != PHASE_ACTIVE)) begin
      op = OP_READ;
    end
    offset = random.chance(50) ? random.below(256) : near_end(window);
    mask = random_mask();
    case (op)
      OP_INSERT: begin
        room = 256 - window.window_end();
        if (window.fill_tail + 64 - window.head_end < room) begin
          room = window.fill_tail + 64 - window.head_end;
        end
        if (random.chance(85) && room > 0 && window.state == WIN_READY) begin
          length = random.between(1, (room < 32) ? room : 32);
          offset = random.between(window.head_start, window.head_end);
          mask = length_mask(length);
        end
        else begin
          case (random.below(4))
            0: mask = '0;
            1: begin
              mask = length_mask(random.between(1, 30));
              mask = mask << random.between(1, 2);
            end
            2: begin
              mask = length_mask(random.between(1, 32));
              offset = (window.head_start > 0) ? random.below(window.head_start)
                                               : random.between(window.head_end + 1, 255);
            end
            default: begin
              length = (room < 32) ? random.between(room + 1, 32) : 32;
              mask = length_mask(length);
              offset = random.between(window.head_start, window.head_end);
            end
          endcase
        end
      end
      OP_DELETE: begin
        room = window.head_end - window.head_start;
        if (random.chance(85) && room > 0 && window.state == WIN_READY) begin
          length = random.between(1, (room < 32) ? room : 32);
          offset = random.between(window.head_start, window.head_end - length);
          mask = length_mask(length);
        end
        else begin
          case (random.below(3))
            0: mask = length_mask(random.between(1, 30)) << 1;
            1: begin
              mask = length_mask(random.between(1, 32));
              offset = (window.head_start > 0) ? random.below(window.head_start) : window.head_end;
            end
            default: begin
              length = random.between(1, 32);
              mask = length_mask(length);
              offset = window.head_end - length + 1;
              if (offset < window.head_start) begin
                offset = window.head_start;
              end
            end
          endcase
        end
      end
      default: begin
      end
    endcase
    item = new(3'(op), thread, offset & 255, random.line(), mask);
    return item;
  endfunction

  // Keep two requests queued for each generating slice
  function automatic void generate_requests(int s);
    int thread;
    int head_start;
    int tail_start;
    if (traffic_stop) begin
      generating[s] = 0;
    end
    if (!generating[s] || hold_requests) begin
      return;
    end
    if (generate_left[s] <= 0) begin
      generating[s] = 0;
      return;
    end
    if (request_queue[s].size() >= 2) begin
      return;
    end
    thread = thread_base + random.below(thread_span);
    case (phase[s][thread])
      PHASE_EMPTY: begin
        if (in_flight[s][thread] == 0 && beats_waiting[s][thread] == 0 && random.chance(fill_percent)) begin
          head_start = random.below(32);
          case (random.below(4))
            0: tail_start = random.between(head_start, 191);
            1: tail_start = random.between(160, 191);
            2: tail_start = head_start + random.below(40);
            default: begin
              tail_start = 32 * random.below(6);
              tail_start += random.below(32);
            end
          endcase
          if (tail_start < head_start) begin
            tail_start = head_start;
          end
          start_fill(s, thread, head_start, tail_start, random.chance(held_percent), bad_beat_percent);
        end
        else if (random.chance(10)) begin
          issue(s, random_request(s, thread));
          generate_left[s]--;
        end
      end
      PHASE_FILLING, PHASE_HELD: begin
        if (poll_fill(s, thread, 1)) begin
          generate_left[s]--;
        end
      end
      PHASE_ACTIVE: begin
        issue(s, random_request(s, thread));
        generate_left[s]--;
        if (request_queue[s][request_queue[s].size() - 1].op inside {OP_COMMIT, OP_RELEASE}) begin
          phase[s][thread] = PHASE_CLOSING;
        end
      end
      default: begin
        if (random.chance(20)) begin
          issue(s, random_request(s, thread));
          generate_left[s]--;
        end
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Test helpers

  task automatic cycles(int count);
    repeat (count) @(sampled);
  endtask

  function automatic bit slice_idle(int s);
    return request_queue[s].size() == 0 && offered[s] == null && in_order[s].size() == 0 && commit_wait[s].size() == 0;
  endfunction

  function automatic bit all_idle();
    for (int s = 0; s < 8; s++) begin
      if (!slice_idle(s) || generating[s]) begin
        return 0;
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (fill_queue[j].size() != 0 || fill_offered[j] != null) begin
        return 0;
      end
    end
    return axi_writes.size() == 0 && axi_reads.size() == 0 && write_now == null && read_now == null
           && buffer.owner.size() == 0;
  endfunction

  task automatic wait_idle();
    while (!all_idle()) begin
      @(sampled);
    end
  endtask

  task automatic wait_slice(int s);
    while (!slice_idle(s)) begin
      @(sampled);
    end
  endtask

  // Poll every filling window until it is READY
  task automatic settle_fills();
    bit busy;
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int s = 0; s < 8; s++) begin
        for (int t = 0; t < 32; t++) begin
          if (phase[s][t] == PHASE_FILLING || phase[s][t] == PHASE_HELD) begin
            busy = 1;
            void'(poll_fill(s, t, 0));
          end
        end
      end
      @(sampled);
    end
    wait_idle();
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hf);
    axi_access access;
    access = new(1, addr, data, strobe);
    axi_writes.push_back(access);
    while (!access.done) begin
      @(sampled);
    end
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    axi_access access;
    access = new(0, addr);
    axi_reads.push_back(access);
    while (!access.done) begin
      @(sampled);
    end
    data = access.result;
  endtask

  task automatic axi_expect(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== value) begin
      fail($sformatf("AXI read of %03h gave %08h, expected %08h", addr, data, value));
    end
  endtask

  // Read every counter once no port has had a transfer for 32 cycles, when each must be exact. The first address
  // is offered so that it can be taken at the 32nd edge, and asks for the counter of the latest event.
  task automatic check_counters();
    logic [31:0] data;
    logic [11:0] addr;
    wait_idle();
    while (edge_number - last_transfer < QUIET_CYCLES - 1) begin
      @(sampled);
    end
    for (int s = 0; s < 8; s++) begin
      if (registers.total[8 + s] != registers.lines_promised[s]) begin
        fail($sformatf("bench: slice %0d promised %0d commit lines but %0d were written", s, registers.lines_promised[s],
                       registers.total[8 + s]));
      end
    end
    for (int k = 0; k < COUNTERS; k++) begin
      int c;
      c = (registers.last_counter + k) % COUNTERS;
      addr = (c < 24) ? 12'(12'h100 + 16 * (c % 8) + 4 * (c / 8)) : 12'(12'h200 + 4 * (c - 24));
      axi_read(addr, data);
      if (data !== 32'(registers.total[c])) begin
        fail($sformatf("counter at %03h reads %0d after 32 cycles without a transfer, exactly %0d expected", addr, data,
                       registers.total[c]));
      end
    end
    note($sformatf("counters exact: %0d requests, %0d lines, %0d drops", sum_counters(0), sum_counters(8), sum_counters(16)));
  endtask

  function automatic longint sum_counters(int first);
    longint sum;
    sum = 0;
    for (int k = first; k < first + 8; k++) begin
      sum += registers.total[k];
    end
    return sum;
  endfunction

  // Random traffic on every slice until each has issued its share
  task automatic run_traffic(int requests);
    traffic_stop = 0;
    for (int s = 0; s < 8; s++) begin
      generate_left[s] = requests;
      generating[s] = 1;
    end
    while (1) begin
      bit running;
      running = 0;
      for (int s = 0; s < 8; s++) begin
        running |= generating[s];
      end
      if (!running || traffic_stop) begin
        break;
      end
      @(sampled);
    end
  endtask

  function automatic void set_backpressure(int response, int writeback, int axi, int gaps);
    for (int s = 0; s < 8; s++) begin
      response_ready_percent[s] = response;
    end
    for (int j = 0; j < 4; j++) begin
      writeback_ready_percent[j] = writeback;
    end
    axi_ready_percent = axi;
    gap_percent = gaps;
    fill_gap_percent = gaps;
  endfunction

  function automatic void set_mix(int reads, int writes, int inserts, int deletes, int statuses, int commits, int releases,
                                  int bad_ops);
    op_weight[0] = reads;
    op_weight[1] = writes;
    op_weight[2] = inserts;
    op_weight[3] = deletes;
    op_weight[4] = commits;
    op_weight[5] = statuses;
    op_weight[6] = releases;
    op_weight[7] = bad_ops;
  endfunction

  // Commit every READY window and wait for the write-backs
  task automatic commit_all();
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 32; t++) begin
        if (phase[s][t] == PHASE_ACTIVE) begin
          send(s, OP_COMMIT, t);
          phase[s][t] = PHASE_CLOSING;
        end
      end
    end
    wait_idle();
  endtask

  // Check that every request of a trace was accepted at the edge that the trace gives
  task automatic check_trace(string name);
    wait_idle();
    for (int s = 0; s < 8; s++) begin
      for (int k = 1; k < trace_items[s].size(); k++) begin
        if (trace_items[s][k].spacing > 0
            && trace_items[s][k].accept_edge != trace_items[s][k - 1].accept_edge + trace_items[s][k].spacing) begin
          fail($sformatf("bench: %s: slice %0d took request %0d of the trace %0d cycles after the one before, not %0d", name, s,
                         k, trace_items[s][k].accept_edge - trace_items[s][k - 1].accept_edge, trace_items[s][k].spacing));
        end
      end
      trace_items[s].delete();
    end
    note($sformatf("%s: done", name));
  endtask

  // Pass only after the block is quiet and every counter agrees
  task automatic finish_test();
    settle_fills();
    commit_all();
    check_counters();
    note($sformatf("%0d responses checked, %0d commits written back, %0d fills, %0d beats dropped", checks_done,
                   commits_started, fills_started, drops_seen));
    $display("BENCH PASS");
    $finish;
  endtask

  // Lines per cycle over whole 24-cycle periods in the middle of a stream. Lines reach the pins in bursts
  // whose period divides 24, and a window of whole periods averages them out exactly.
  function automatic real window_rate(longint edges [$], int lines [$], longint stop, int skip, string what);
    longint first;
    longint width;
    longint count;
    first = edges[0] + skip;
    width = 24 * ((stop - 12 - first) / 24);
    if (width < 24) begin
      fail($sformatf("bench: the stream of %s is too short to measure", what));
    end
    count = 0;
    foreach (edges[k]) begin
      if (edges[k] >= first && edges[k] < first + width) begin
        count += (lines.size() == 0) ? 1 : lines[k];
      end
    end
    return real'(count) / real'(width);
  endfunction

  task automatic measure_pattern(string name, ref real slowest);
    real rate;
    real low;
    wait_idle();
    pattern_measuring = 0;
    low = 100.0;
    for (int s = 0; s < 8; s++) begin
      rate = window_rate(pattern_edges[s], pattern_lines[s], pattern_edges[s][pattern_edges[s].size() - 1], 12,
                         $sformatf("slice %0d", s));
      if (rate < low) begin
        low = rate;
      end
      pattern_edges[s].delete();
      pattern_lines[s].delete();
    end
    note($sformatf("%s: slowest slice takes %0.3f lines per cycle", name, low));
    if (low < slowest) begin
      slowest = low;
    end
  endtask

  function automatic void start_pattern();
    for (int s = 0; s < 8; s++) begin
      pattern_edges[s].delete();
      pattern_lines[s].delete();
    end
    pattern_measuring = 1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Tests

  // Sustained workload: latency, slice throughput over the bank patterns, commit and write-back rates
  task automatic test_workload();
    real slowest;
    real rate;
    real commit_low;
    int  offsets [4];
    edge_limit = 24000;
    set_backpressure(100, 100, 100, 0);

    // Fill 16 six-line windows in every slice
    note("filling 128 windows");
    for (int t = 0; t < 16; t++) begin
      for (int s = 0; s < 8; s++) begin
        start_fill(s, t, (5 * t + s) % 32, 176);
      end
    end
    settle_fills();

    // Read latency of single reads, aligned, unaligned and wrapping
    offsets = '{0, 40, 101, 250};
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 8; s++) begin
        send(s, OP_READ, k, offsets[k], '0, '0, GROUP_LATENCY);
      end
      wait_idle();
    end
    if (latency_max != 7) begin
      fail($sformatf("a READ without contention took %0d cycles, the specification gives 7", latency_max));
    end
    $display("FIGURE read_latency_cycles %0d", latency_max);

    // Aligned edits of lines 0, 1 and 2, so banks 0, 1, 2, 0, 1, 2
    slowest = 100.0;
    start_pattern();
    for (int k = 0; k < 96; k++) begin
      for (int s = 0; s < 8; s++) begin
        send_line(s, OP_WRITE, k % 16, 32 * (k % 3), random.next() | 32'h1, GROUP_PATTERN);
      end
    end
    measure_pattern("edits over three banks", slowest);

    // An edit and two reads, then a read across two banks that ends where the next edit does not start
    start_pattern();
    for (int g = 0; g < 24; g++) begin
      for (int s = 0; s < 8; s++) begin
        send_line(s, OP_WRITE, g % 16, 32 * (g % 4), random.next() | 32'h1, GROUP_PATTERN);
        send(s, OP_READ, g % 16, 32 * (g % 4 + 1), '0, '0, GROUP_PATTERN);
        send(s, OP_READ, g % 16, 32 * (g % 4 + 2), '0, '0, GROUP_PATTERN);
        send(s, OP_READ, g % 16, 32 * (g % 4 + 3) + 8 + 8 * (g % 3), '0, '0, GROUP_PATTERN);
      end
    end
    measure_pattern("edit then reads ending unaligned", slowest);

    // Unaligned reads alternating between banks 0 and 1 and banks 2 and 3
    start_pattern();
    for (int k = 0; k < 96; k++) begin
      for (int s = 0; s < 8; s++) begin
        send(s, OP_READ, k % 16, (64 * k + 1 + k % 31) % 256, '0, '0, GROUP_PATTERN);
      end
    end
    measure_pattern("unaligned reads", slowest);

    // Delete walks from line 5 down to line 0, then insert walks back up
    start_pattern();
    for (int k = 0; k < 24; k++) begin
      for (int s = 0; s < 8; s++) begin
        send_line(s, OP_DELETE, k % 16, (5 * (k % 16) + s) % 32, length_mask(1 + k % 8), GROUP_PATTERN);
      end
    end
    measure_pattern("delete walks", slowest);
    start_pattern();
    for (int k = 0; k < 24; k++) begin
      for (int s = 0; s < 8; s++) begin
        send_line(s, OP_INSERT, k % 16, (5 * (k % 16) + s) % 32, length_mask(1 + k % 8), GROUP_PATTERN);
      end
    end
    measure_pattern("insert walks", slowest);
    $display("FIGURE slice_lines_per_cycle %0.3f", slowest);

    // Commit the pattern windows
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 16; t++) begin
        send(s, OP_COMMIT, t);
        phase[s][t] = PHASE_CLOSING;
      end
    end
    wait_idle();

    // Commit streams of 1 to 8 lines, one slice at a time, all write-back ports free. Short commits are
    // reported as they are and do not stop the run.
    commit_low = 100.0;
    writeback_measuring = 1;
    for (int length = 1; length <= 8; length++) begin
      commit_stream(length, rate);
      if (rate < commit_low) begin
        commit_low = rate;
      end
    end
    note($sformatf("commit streams: slowest slice over all lengths %0.3f lines per cycle", commit_low));
    $display("FIGURE commit_lines_per_cycle %0.3f", commit_low);

    // Refill every window with the same line alignment and an unchanged 63-byte header
    for (int t = 0; t < 32; t++) begin
      for (int s = 0; s < 8; s++) begin
        start_fill(s, t, 0, 63);
      end
    end
    settle_fills();

    // Commit all 256 windows at once
    writeback_edges.delete();
    writeback_slices.delete();
    for (int t = 0; t < 32; t++) begin
      for (int s = 0; s < 8; s++) begin
        send(s, OP_COMMIT, t);
        phase[s][t] = PHASE_CLOSING;
      end
    end
    wait_idle();
    rate = steady_writeback();
    writeback_measuring = 0;
    note($sformatf("write-back of 256 commits at one alignment: %0.3f lines per cycle", rate));
    $display("FIGURE writeback_lines_per_cycle %0.3f", rate);
    finish_test();
  endtask

  // Thirty commits of the given number of lines back to back in each slice in turn. A fill gives up to six
  // lines (boundary line 5), and one or two 32-byte INSERTs move the first line written down by one or two more.
  task automatic commit_stream(int length, output real slowest);
    int          boundary;
    int          head_start;
    int          tail_start;
    real         rate;
    window_model window;
    boundary = (length > 6) ? 5 : length - 1;
    for (int t = 0; t < COMMIT_STREAM; t++) begin
      for (int s = 0; s < 8; s++) begin
        head_start = (5 * t + s) % 32;
        tail_start = 32 * boundary + (11 * t + 3 * s + 7) % 32;
        if (tail_start < head_start) begin
          tail_start = head_start;
        end
        start_fill(s, t, head_start, tail_start);
      end
    end
    settle_fills();

    // Grow each header for seven and eight lines
    for (int t = 0; t < COMMIT_STREAM; t++) begin
      for (int s = 0; s < 8; s++) begin
        window = shadow[s].windows[t];
        for (int k = 6; k < length; k++) begin
          send_line(s, OP_INSERT, t, window.head_start, length_mask(32));
        end
      end
    end
    wait_idle();

    // Offer every COMMIT of one slice at once
    slowest = 100.0;
    for (int s = 0; s < 8; s++) begin
      writeback_edges.delete();
      writeback_slices.delete();
      for (int t = 0; t < COMMIT_STREAM; t++) begin
        send(s, OP_COMMIT, t);
        phase[s][t] = PHASE_CLOSING;
      end
      wait_idle();
      if (writeback_edges.size() != COMMIT_STREAM * length) begin
        fail($sformatf("bench: slice %0d wrote %0d lines for %0d commits of %0d lines", s, writeback_edges.size(),
                       COMMIT_STREAM, length));
      end
      rate = credit_rate(writeback_edges, length);
      if (rate < slowest) begin
        slowest = rate;
      end
    end
    note($sformatf("%0d-line commits: slowest slice %0.3f lines per cycle", length, slowest));
  endtask

  // Lines per cycle from the first line of commit 8 to the first line of commit 24 of a stream. Short commits
  // leave in bursts of one commit per response credit, and two whole bursts average them out exactly.
  function automatic real credit_rate(longint edges [$], int length);
    longint first;
    longint stop;
    int     count;
    first = edges[RESPONSE_CREDITS * length];
    stop = edges[3 * RESPONSE_CREDITS * length];
    count = 0;
    foreach (edges[k]) begin
      if (edges[k] >= first && edges[k] < stop) begin
        count++;
      end
    end
    return real'(count) / real'(stop - first);
  endfunction

  // Lines per cycle while every slice still has lines to write back
  function automatic real steady_writeback();
    longint last_of [8];
    longint stop;
    foreach (last_of[s]) begin
      last_of[s] = -1;
    end
    foreach (writeback_edges[k]) begin
      last_of[writeback_slices[k]] = writeback_edges[k];
    end
    stop = writeback_edges[writeback_edges.size() - 1];
    foreach (last_of[s]) begin
      if (last_of[s] >= 0 && last_of[s] < stop) begin
        stop = last_of[s];
      end
    end
    return window_rate(writeback_edges, single_lines, stop, 24, "write-back");
  endfunction

  // Walks followed at once by reads and edits of the same thread, and dense same-line traffic
  task automatic test_hazards();
    edge_limit = 14000;
    set_backpressure(100, 100, 100, 0);
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 5, 0, 120);
      start_fill(s, 6, 0, 40);
      start_fill(s, 7, 3, 150);
      start_fill(s, 8, 31, 191);
    end
    settle_fills();

    // Insert or delete, then a read and a masked write of a later line in the next cycles
    note("walks followed by reads and writes of later lines");
    for (int s = 0; s < 8; s++) begin
      send_line(s, OP_INSERT, 5, 12, length_mask(4));
      send(s, OP_READ, 5, 96);
      send_line(s, OP_WRITE, 5, 100, 32'h0f0f_00ff);
      send(s, OP_READ, 5, 92);
      send_line(s, OP_DELETE, 5, 12, length_mask(4));
      send_line(s, OP_WRITE, 5, 96 + s, random_mask());
      send(s, OP_READ, 5, 96);
      send_line(s, OP_INSERT, 5, 0, length_mask(32));
      send(s, OP_READ, 5, 128 + 4 * s);
      send_line(s, OP_WRITE, 5, 130, random.next());
      send_line(s, OP_DELETE, 5, 1, length_mask(31));
      send_line(s, OP_WRITE, 5, 64, random.next());
      send(s, OP_READ, 5, 60);
      send_line(s, OP_DELETE, 5, 7, length_mask(17));
      send_line(s, OP_INSERT, 5, 40, length_mask(17));
      send(s, OP_READ, 5, 100);
      send(s, OP_READ, 5, 0);
    end
    wait_idle();

    // Delete 8 bytes at offset 0 of a two-line window, then read line 1 and edit at once
    note("delete at the front of a two-line window");
    for (int s = 0; s < 8; s++) begin
      send_line(s, OP_DELETE, 6, 0, length_mask(8));
      send(s, OP_READ, 6, 32);
      send_line(s, OP_WRITE, 6, 32, random.next());
      send(s, OP_READ, 6, 24);
      send_line(s, OP_INSERT, 6, 30, length_mask(5));
      send(s, OP_READ, 6, 32);
      send_line(s, OP_DELETE, 6, 0, length_mask(8));
      send_line(s, OP_INSERT, 6, 2, length_mask(3));
      send(s, OP_READ, 6, 0);
      send(s, OP_READ, 6, 31);
    end
    wait_idle();

    // Delete at the front of a fresh two-line window, then at once an edit and a read of line 1
    note("delete, edit and read of line 1 back to back");
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 9, 0, 40);
      start_fill(s, 12, 0, 33 + s);
    end
    settle_fills();
    for (int s = 0; s < 8; s++) begin
      send_at(s, 0, OP_DELETE, 9, 0, length_mask(8));
      send_at(s, 1, OP_WRITE, 9, 32, random_mask());
      send_at(s, 1, OP_READ, 9, 32);
      send_at(s, 1, OP_READ, 9, 8);
    end
    check_trace("delete, write and read");
    for (int s = 0; s < 8; s++) begin
      send_at(s, 0, OP_DELETE, 12, 0, length_mask(8));
      send_at(s, 1, OP_INSERT, 12, 8 + s, length_mask(3));
      send_at(s, 1, OP_READ, 12, 32);
      send_at(s, 1, OP_READ, 12, 16);
    end
    check_trace("delete, insert and read");
    for (int s = 0; s < 8; s++) begin
      send_at(s, 0, OP_DELETE, 12, 0, length_mask(8));
      send_at(s, 1, OP_DELETE, 12, 4, length_mask(2));
      send_at(s, 1, OP_READ, 12, 32);
      send_at(s, 1, OP_READ, 12, 0);
    end
    check_trace("delete, delete and read");

    // Fill lines beside aligned reads that rotate over the four banks. A fill line finds a free bank within a
    // cycle, so no READ may wait for one. The lines come one every 7 cycles, so that each arrives to an idle
    // fill path.
    note("fill lines beside reads on rotating banks");
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 13, 0, 150);
    end
    settle_fills();
    latency_max = 0;
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 200; k++) begin
        send(s, OP_READ, 13, 32 * ((k + s) % 4), '0, '0, GROUP_LATENCY);
      end
      for (int t = 14; t < 20; t++) begin
        start_fill(s, t, (3 * t + s) % 32, 40 + (35 * (t - 14)) % 150, 1);
      end
    end
    while (held_fills.size() != 0) begin
      feed_held_lines();
      cycles(7);
    end
    settle_fills();
    if (latency_max != 7) begin
      fail($sformatf("a READ on rotating banks took %0d cycles beside fill lines, not 7", latency_max));
    end

    // A one-line COMMIT whose thread has a buffered edit, followed by READs of the same bank in every
    // cycle: the commit's stream waits for the edit's drain, which must not wait for the READs
    note("commit of an edited window beside reads of its bank");
    progress_max = 0;
    for (int phase = 0; phase < 10; phase++) begin
      for (int s = 0; s < 8; s++) begin
        start_fill(s, 21, 4, 20);
      end
      settle_fills();
      for (int s = 0; s < 8; s++) begin
        for (int k = 0; k < 30 + phase; k++) begin
          send(s, OP_READ, 13, 0);
        end
        send_line(s, OP_WRITE, 21, 8, random_mask());
        send(s, OP_COMMIT, 21, 0, '0, '0, GROUP_PROGRESS);
        for (int k = 0; k < 60; k++) begin
          send(s, OP_READ, 13, 0);
        end
      end
      wait_idle();
    end
    if (progress_max > PROGRESS_LIMIT) begin
      fail($sformatf("a COMMIT beside READs of its bank was answered after %0d cycles, over %0d", progress_max,
                     PROGRESS_LIMIT));
    end
    note($sformatf("a COMMIT beside READs of its bank was answered after at most %0d cycles", progress_max));

    // Back-to-back edits of one line and of neighbouring lines
    note("back-to-back edits of one line");
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 4; k++) begin
        send_line(s, OP_WRITE, 7, 160 + k, random_mask());
      end
      send(s, OP_READ, 7, 160);
      for (int k = 0; k < 4; k++) begin
        send_line(s, OP_INSERT, 7, 150, length_mask(1 + k));
      end
      send(s, OP_READ, 7, 140);
      for (int k = 0; k < 4; k++) begin
        send_line(s, OP_DELETE, 7, 149, length_mask(2));
      end
      send(s, OP_READ, 7, 150);
      send_line(s, OP_WRITE, 7, 60, 32'hffff_ffff);
      send_line(s, OP_INSERT, 7, 61, length_mask(9));
      send_line(s, OP_WRITE, 7, 62, 32'hffff_0000);
      send_line(s, OP_DELETE, 7, 63, length_mask(30));
      send(s, OP_READ, 7, 58);
      send(s, OP_READ, 7, 90);
    end
    wait_idle();

    // A six-line window grown to the end of the window, then shrunk again
    note("window grown to 256 bytes");
    for (int s = 0; s < 8; s++) begin
      send_line(s, OP_INSERT, 8, 31, length_mask(32));
      send_line(s, OP_INSERT, 8, 100, length_mask(32));
      send(s, OP_READ, 8, 224);
      send_line(s, OP_INSERT, 8, 100, length_mask(1));
      send_line(s, OP_DELETE, 8, 31, length_mask(32));
      send(s, OP_READ, 8, 220);
      send_line(s, OP_DELETE, 8, 200, length_mask(22));
      send(s, OP_READ, 8, 190);
    end
    wait_idle();

    // Dense edits on two threads of every slice
    note("dense traffic on two threads a slice");
    thread_base = 10;
    thread_span = 2;
    fill_percent = 100;
    held_percent = 0;
    set_mix(25, 28, 16, 16, 5, 4, 2, 1);
    run_traffic(450);
    wait_idle();
    finish_test();
  endtask

  // Commits at every tail alignment and shift after edits, checked byte for byte in the packet buffer
  task automatic test_commits();
    int          head_start;
    int          tail_start;
    int          shift;
    int          growth;
    int          extra;
    int          s;
    int          t;
    bit [31:0]   alignments;
    bit [31:0]   shifts;
    window_model window;
    edge_limit = 16000;
    set_backpressure(100, 80, 100, 0);

    note("commits at all 32 tail alignments");
    for (int a = 0; a < 32; a++) begin
      s = a % 8;
      t = 16 + a / 8;
      head_start = (7 * a + 3) % 32;
      tail_start = 32 * (2 + a % 4) + a;
      start_fill(s, t, head_start, tail_start);
    end
    settle_fills();
    alignments = '0;
    shifts = '0;
    for (int a = 0; a < 32; a++) begin
      s = a % 8;
      t = 16 + a / 8;
      window = shadow[s].windows[t];
      shift = (11 * a + 5) % 32;
      growth = (shift <= 16) ? -shift : 32 - shift;
      extra = random.below(11);
      alignments[32 - window.tail_count] = 1;
      if (growth >= 0) begin
        send_line(s, OP_INSERT, t, random.between(window.head_start, window.head_end), length_mask(growth + extra + 1));
        send_line(s, OP_DELETE, t, window.head_start + random.below(4), length_mask(extra + 1));
      end
      else begin
        send_line(s, OP_DELETE, t, random.between(window.head_start, window.head_end - extra - 1 + growth),
                  length_mask(extra + 1 - growth));
        send_line(s, OP_INSERT, t, random.between(window.head_start, window.head_end), length_mask(extra + 1));
      end
      if (random.chance(50)) begin
        send_line(s, OP_WRITE, t, window.head_end, random.next());
      end
      shifts[(32 - (window.head_end + window.tail_count) % 32) % 32] = 1;
      send(s, OP_COMMIT, t);
      phase[s][t] = PHASE_CLOSING;
    end
    wait_idle();
    if (alignments != '1 || shifts != '1) begin
      fail($sformatf("bench: alignments %08h and shifts %08h are not all covered", alignments, shifts));
    end

    // Six-line fills followed by 64 bytes of inserts
    note("six-line fills grown by 64 bytes");
    for (int s2 = 0; s2 < 8; s2++) begin
      start_fill(s2, 0, 5, 180);
      start_fill(s2, 1, 0, 191);
      start_fill(s2, 2, 31, 160);
      start_fill(s2, 3, 17 + s2, 175);
    end
    settle_fills();
    for (int s2 = 0; s2 < 8; s2++) begin
      for (int t2 = 0; t2 < 4; t2++) begin
        window = shadow[s2].windows[t2];
        send_line(s2, OP_INSERT, t2, window.head_start + 2 * t2, length_mask(32));
        send_line(s2, OP_INSERT, t2, window.head_end, length_mask(32));
        send_line(s2, OP_INSERT, t2, window.head_start, length_mask(1));
        send(s2, OP_READ, t2, 224);
        send_line(s2, OP_WRITE, t2, 250, 32'h0000_0f3f);
        send(s2, OP_COMMIT, t2);
        phase[s2][t2] = PHASE_CLOSING;
      end
    end
    wait_idle();

    // Packets from byte 28 of their line grown by two 32-byte inserts, so the first line written starts at byte 28
    // two lines further down. The packet-buffer model checks the bytes in front of each packet.
    note("packets from byte 28 grown by 64 bytes");
    for (int s2 = 0; s2 < 8; s2++) begin
      start_fill(s2, 9, 28, 28 + 19 * s2);
    end
    settle_fills();
    for (int s2 = 0; s2 < 8; s2++) begin
      send_line(s2, OP_INSERT, 9, 28, length_mask(32));
      send_line(s2, OP_INSERT, 9, 28 + 7 * s2, length_mask(32));
      send(s2, OP_COMMIT, 9);
      phase[s2][9] = PHASE_CLOSING;
    end
    wait_idle();

    // Empty headers, one-line windows and edits of the tail bytes
    note("empty headers and one-line windows");
    for (int s2 = 0; s2 < 8; s2++) begin
      start_fill(s2, 4, 10, 10);
      start_fill(s2, 5, 20 + s2, 20 + s2);
      start_fill(s2, 6, 0, 0);
      start_fill(s2, 7, 31, 31);
      start_fill(s2, 8, 0, 32 * (s2 % 6));
    end
    settle_fills();
    for (int s2 = 0; s2 < 8; s2++) begin
      send_line(s2, OP_INSERT, 4, 10, length_mask(5));
      send(s2, OP_COMMIT, 4);
      send(s2, OP_COMMIT, 5);
      send_line(s2, OP_WRITE, 6, 0, 32'hffff_ffff);
      send(s2, OP_COMMIT, 6);
      send_line(s2, OP_INSERT, 7, 31, length_mask(32));
      send_line(s2, OP_DELETE, 7, 31, length_mask(7));
      send(s2, OP_COMMIT, 7);
      send_line(s2, OP_WRITE, 8, 32 * (s2 % 6) + 3, random.next());
      send(s2, OP_COMMIT, 8);
      for (int t2 = 4; t2 <= 8; t2++) begin
        phase[s2][t2] = PHASE_CLOSING;
      end
    end
    wait_idle();

    insert_headroom();

    // Random fills, edits and commits with the write-back ports often not ready
    note("random commits");
    set_backpressure(90, 60, 100, 5);
    thread_base = 24;
    thread_span = 8;
    fill_percent = 60;
    held_percent = 0;
    set_mix(15, 20, 18, 18, 5, 15, 2, 1);
    run_traffic(220);
    finish_test();
  endtask

  // INSERT past the 64 bytes of headroom that the packet buffer keeps in front of a packet
  task automatic insert_headroom();
    int unsigned  tail_line [8];
    longint       headroom_start [8];
    logic [255:0] front [8][8];
    commit_record record [8];
    bit           waiting;
    int           offset;
    int           head_start;
    int           tail_start;
    int           thread;
    window_model  window;
    set_backpressure(100, 100, 100, 0);

    // Fill two-line windows from byte 26 with the tail from byte 55
    note("inserts up to the 64-byte headroom");
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 10, 26, 55);
    end
    settle_fills();

    // Keep the packet-buffer lines in front of each packet
    for (int s = 0; s < 8; s++) begin
      tail_line[s] = int'(shadow[s].windows[10].tail_line);
      headroom_start[s] = 32 * (longint'(tail_line[s]) - 1) + 26 - 64;
      for (int k = 0; k < 8; k++) begin
        front[s][k] = buffer.line_at(tail_line[s] - 8 + k);
      end
    end

    // Insert 32 bytes at head_end six times. Only the first two fit in the 64 bytes.
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 6; k++) begin
        offset = 55 + 32 * k;
        send_expect(s, OP_INSERT, 10, offset, 32, (k < 2) ? ST_OK : ST_BAD_ARG, -1,
                    $sformatf("INSERT %0d of 6 (32 bytes at offset %0d)", k + 1, offset));
        send_expect(s, OP_STATUS, 10, 0, 0, ST_OK, (k < 2) ? offset + 32 : 119,
                    $sformatf("STATUS after INSERT %0d of 6", k + 1));
      end
      send_expect(s, OP_INSERT, 10, 26, 1, ST_BAD_ARG, -1, "INSERT of 1 byte after 64 bytes of growth");
    end
    check_expected_seen();

    // Commit, then check the lines written and the bytes in front of the headroom
    for (int s = 0; s < 8; s++) begin
      send(s, OP_COMMIT, 10);
      phase[s][10] = PHASE_CLOSING;
      record[s] = null;
    end
    waiting = 1;
    while (waiting) begin
      @(sampled);
      waiting = 0;
      for (int s = 0; s < 8; s++) begin
        if (record[s] == null) begin
          record[s] = commit_of(s, 10);
        end
        if (record[s] == null) begin
          waiting = 1;
        end
      end
    end
    wait_idle();
    for (int s = 0; s < 8; s++) begin
      if (record[s].lines.size() != 4 || record[s].lines_seen != 4 || record[s].lines[0].addr != 24'(tail_line[s] - 3)
          || record[s].lines[0].mask != 32'hfc00_0000) begin
        fail($sformatf({"slice %0d: the commit wrote %0d lines from line %06h with mask %08h, ",
                        "expected 4 from line %06h (tail_line - 3) with mask fc000000"}, s, record[s].lines_seen,
                       record[s].lines[0].addr, record[s].lines[0].mask, tail_line[s] - 3));
      end
      for (int k = 0; k < 8; k++) begin
        logic [255:0] now;
        longint       line;
        line = longint'(tail_line[s]) - 8 + k;
        now = buffer.line_at(int'(line));
        for (int b = 0; b < 32; b++) begin
          if (32 * line + b < headroom_start[s] && now[8*b +: 8] !== front[s][k][8*b +: 8]) begin
            fail($sformatf("slice %0d: byte %0d of line %06h, in front of the 64 bytes of headroom, was written",
                           s, b, line));
          end
        end
      end
    end
    note("commits after refused inserts stay inside the headroom");

    // Grow by exactly 64 bytes, and try one byte more, at boundary lines 0 to 5
    note("growth of 64 bytes at boundary lines 0 to 5");
    for (int b = 0; b < 6; b++) begin
      for (int s = 0; s < 8; s++) begin
        head_start = (7 * b + 3 * s + 1) % 32;
        tail_start = 32 * b + (13 * b + 5 * s + 9) % 32;
        if (tail_start < head_start) begin
          tail_start = head_start;
        end
        start_fill(s, 11 + b, head_start, tail_start);
      end
    end
    settle_fills();
    for (int b = 0; b < 6; b++) begin
      for (int s = 0; s < 8; s++) begin
        thread = 11 + b;
        window = shadow[s].windows[thread];
        head_start = window.head_start;
        tail_start = window.head_end;
        send_expect(s, OP_INSERT, thread, tail_start, 31, ST_OK, -1,
                    $sformatf("boundary line %0d: INSERT of 31 bytes at head_end", b));
        send_expect(s, OP_INSERT, thread, head_start, 32, ST_OK, -1,
                    $sformatf("boundary line %0d: INSERT of 32 bytes at head_start", b));
        send_expect(s, OP_INSERT, thread, tail_start + 63, 2, ST_BAD_ARG, -1,
                    $sformatf("boundary line %0d: INSERT of 2 bytes after 63 bytes of growth", b));
        send_expect(s, OP_INSERT, thread, head_start + 1, 1, ST_OK, -1,
                    $sformatf("boundary line %0d: INSERT of 1 byte up to tail start + 64", b));
        send_expect(s, OP_STATUS, thread, 0, 0, ST_OK, tail_start + 64,
                    $sformatf("boundary line %0d: STATUS after 64 bytes of growth", b));
        send_expect(s, OP_INSERT, thread, head_start, 1, ST_BAD_ARG, -1,
                    $sformatf("boundary line %0d: INSERT of 1 byte past tail start + 64", b));
        send_expect(s, OP_DELETE, thread, head_start, 1, ST_OK, -1,
                    $sformatf("boundary line %0d: DELETE of 1 byte", b));
        send_expect(s, OP_INSERT, thread, tail_start + 63, 1, ST_OK, -1,
                    $sformatf("boundary line %0d: INSERT of 1 byte back to tail start + 64", b));
        send_expect(s, OP_STATUS, thread, 0, 0, ST_OK, tail_start + 64,
                    $sformatf("boundary line %0d: STATUS after the last INSERT", b));
        send(s, OP_COMMIT, thread);
        phase[s][thread] = PHASE_CLOSING;
      end
    end
    check_expected_seen();
    note("growth of 64 bytes: done");
  endtask

  // Write-back ports held not ready, at random, and while the slice is disabled
  task automatic test_writeback();
    int  stuck;
    real rate;
    edge_limit = 16000;
    set_backpressure(100, 100, 100, 0);

    // Same line alignment for every packet
    note("write-back at one alignment");
    for (int t = 0; t < 8; t++) begin
      for (int s = 0; s < 8; s++) begin
        start_fill(s, t, 0, 63);
      end
    end
    settle_fills();
    writeback_measuring = 1;
    writeback_edges.delete();
    writeback_slices.delete();
    commit_all();
    rate = real'(writeback_edges.size()) / real'(writeback_edges[writeback_edges.size() - 1] - writeback_edges[0] + 1);
    writeback_measuring = 0;
    note($sformatf("%0.3f lines per cycle from the first line to the last", rate));

    // One port held not ready while the others accept
    note("one write-back port held not ready");
    stuck = 0;
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < 8; s++) begin
        start_fill(s, 20, 3 + j, 170);
      end
      settle_fills();
      writeback_hold[j] = 1;
      for (int s = 0; s < 8; s++) begin
        send(s, OP_COMMIT, 20);
        phase[s][20] = PHASE_CLOSING;
      end
      cycles(80);
      if (pbw_valid[j] === 1'b1) begin
        stuck++;
      end
      writeback_hold[j] = 0;
      wait_idle();
    end
    note($sformatf("a line waited at the held port in %0d of 4 cases", stuck));

    // Two ports held, then released one at a time
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 21, 9, 150);
    end
    settle_fills();
    writeback_hold[1] = 1;
    writeback_hold[2] = 1;
    for (int s = 0; s < 8; s++) begin
      send(s, OP_COMMIT, 21);
      phase[s][21] = PHASE_CLOSING;
    end
    cycles(60);
    writeback_hold[2] = 0;
    cycles(30);
    writeback_hold[1] = 0;
    wait_idle();

    // A six-line commit with one write-back port held low while the others accept. Completion, as a COMMIT
    // response or a STATUS of EMPTY, must wait for the line held at that port.
    note("six-line commits with one write-back port held");
    for (int j = 0; j < 4; j++) begin
      start_fill((2 * j + 5) % 8, 24, 2 + 7 * j, 165 + j);
    end
    settle_fills();
    for (int j = 0; j < 4; j++) begin
      int           s;
      bit           waited;
      commit_record record;
      s = (2 * j + 5) % 8;
      writeback_hold[j] = 1;
      send(s, OP_COMMIT, 24);
      phase[s][24] = PHASE_CLOSING;
      while (commit_of(s, 24) == null) begin
        @(sampled);
      end
      record = commit_of(s, 24);
      if (record.lines.size() != 6) begin
        fail($sformatf("bench: the commit of slice %0d has %0d lines, not 6", s, record.lines.size()));
      end
      waited = 0;
      repeat (70) begin
        if (polls[s][24] == 0) begin
          send(s, OP_STATUS, 24);
        end
        @(sampled);
        if (pbw_valid[j] === 1'b1 && buffer.owner.exists(int'(pbw_addr[j]))) begin
          waited |= (buffer.owner[int'(pbw_addr[j])] == record);
        end
      end
      if (!waited || record.lines_seen == 0 || record.lines_seen == 6) begin
        fail($sformatf("bench: slice %0d: %0d of 6 lines taken, and %0s waited at held port %0d", s, record.lines_seen,
                       waited ? "one" : "none", j));
      end
      if (commit_wait[s].size() == 0) begin
        fail($sformatf("slice %0d answered its COMMIT while a line waited at held port %0d", s, j));
      end
      writeback_hold[j] = 0;
      wait_idle();
    end

    // Slices 0 and 1 commit through port 0, which takes a line every second cycle while the others are held.
    // Round-robin between the two slices must not keep one waiting for the other's whole stream. The first
    // lines are not judged, because the lanes to the held ports take some lines until they are full.
    note("round-robin between two slices at a half-rate port");
    for (int t = 25; t < 29; t++) begin
      start_fill(0, t, t - 25, 170);
      start_fill(1, t, t - 22, 175);
    end
    settle_fills();
    for (int j = 1; j < 4; j++) begin
      writeback_hold[j] = 1;
    end
    writeback_pace[0] = 2;
    port_order.delete();
    order_watch = 1;
    for (int t = 25; t < 29; t++) begin
      send(0, OP_COMMIT, t);
      send(1, OP_COMMIT, t);
      phase[0][t] = PHASE_CLOSING;
      phase[1][t] = PHASE_CLOSING;
    end
    cycles(160);
    order_watch = 0;
    begin
      int run;
      int longest;
      run = 1;
      longest = 0;
      for (int k = ORDER_SETTLE + 1; k < port_order.size(); k++) begin
        if (port_order[k] == port_order[k - 1]) begin
          run++;
        end
        else begin
          longest = (run > longest) ? run : longest;
          run = 1;
        end
      end

      if (port_order.size() < ORDER_SETTLE + 12) begin
        fail($sformatf("bench: port 0 took only %0d lines", port_order.size()));
      end
      if (longest == 0) begin
        longest = run;
      end
      note($sformatf("%0d lines at port 0, at most %0d in a row from one slice while the other waited", port_order.size(),
                     longest));
      if (longest > 4) begin
        fail($sformatf("port 0 took %0d lines in a row from one slice while the other slice of its group waited", longest));
      end
    end
    for (int j = 0; j < 4; j++) begin
      writeback_hold[j] = 0;
      writeback_pace[j] = 0;
    end
    wait_idle();

    // Commits and fills go on in a disabled slice
    note("commit and fill in a disabled slice");
    start_fill(3, 22, 4, 140);
    settle_fills();
    for (int j = 0; j < 4; j++) begin
      writeback_hold[j] = 1;
    end
    send(3, OP_COMMIT, 22);
    phase[3][22] = PHASE_CLOSING;
    while (commit_wait[3].size() == 0) begin
      @(sampled);
    end
    axi_write(12'h004, 32'h0000_00f7);
    start_fill(3, 23, 0, 100);
    cycles(60);
    for (int j = 0; j < 4; j++) begin
      writeback_hold[j] = 0;
    end
    while (commit_wait[3].size() != 0) begin
      @(sampled);
    end
    send(3, OP_STATUS, 23);
    cycles(40);
    if (offered[3] == null) begin
      fail("a request was accepted by a disabled slice");
    end
    axi_write(12'h004, 32'h0000_00ff);
    settle_fills();

    // Random readiness on every write-back port under commit-heavy traffic
    note("random write-back readiness");
    set_backpressure(95, 35, 100, 5);
    thread_base = 0;
    thread_span = 16;
    fill_percent = 60;
    held_percent = 0;
    set_mix(10, 15, 10, 10, 5, 25, 2, 1);
    run_traffic(260);
    finish_test();
  endtask

  // A read offered on every idle thread port and a descriptor on every idle read port
  function automatic void offer_probes();
    int          s;
    int          thread;
    int unsigned packet;
    logic [255:0] descriptor;
    beat_item    beat;
    for (int k = 0; k < 8; k++) begin
      if (offered[k] == null) begin
        probe_request[k] = new((k % 2 == 0) ? OP_STATUS : OP_READ, 29, random.below(256), '0, '0);
        probe_request[k].data = random.line();
        probe_request[k].mask = random.next();
        offered[k] = probe_request[k];
        in_flight[k][29]++;
        if (probe_request[k].op == OP_STATUS) begin
          polls[k][29]++;
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (fill_offered[j] == null) begin
        s = (j < 2) ? 0 : 7;
        thread = 24 + ((j - s) % 4 + 4) % 4;
        packet = buffer.new_packet();
        descriptor = '0;
        descriptor[15:8] = 8'd50;
        descriptor[39:16] = 24'(packet + 1);
        probe_beat[j] = new(s, thread, 0, KIND_DESCRIPTOR, descriptor);
        probe_rest[j] = new();
        probe_rest[j].slice = s;
        probe_rest[j].thread = thread;
        beat = new(s, thread, 0, KIND_HEADER, buffer.line_at(packet));
        probe_rest[j].beats.push_back(beat);
        beat = new(s, thread, 1, KIND_TAIL, buffer.line_at(packet + 1));
        probe_rest[j].beats.push_back(beat);
        fill_offered[j] = probe_beat[j];
        beats_waiting[s][thread]++;
      end
    end
  endfunction

  // Probe fills still offered after the reset continue as held fills
  function automatic void adopt_probes();
    for (int j = 0; j < 4; j++) begin
      if (probe_beat[j] != null) begin
        if (fill_offered[j] == probe_beat[j]) begin
          held_fills.push_back(probe_rest[j]);
          phase[probe_beat[j].slice][probe_beat[j].thread] = PHASE_HELD;
          void'(shadow[probe_beat[j].slice].windows[probe_beat[j].thread].fill(KIND_DESCRIPTOR, 0, probe_beat[j].data));
        end
      end
    end
  endfunction

  // Core reset in mid-traffic, with transfers offered on every port as it is asserted unless probes is 0
  task automatic core_reset(int length, bit probes = 1);
    int accepted;
    traffic_stop = 1;
    for (int s = 0; s < 8; s++) begin
      generating[s] = 0;
      request_queue[s].delete();
    end
    for (int j = 0; j < 4; j++) begin
      fill_queue[j].delete();
    end
    held_fills.delete();
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 32; t++) begin
        beats_waiting[s][t] = 0;
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (fill_offered[j] != null) begin
        beats_waiting[fill_offered[j].slice][fill_offered[j].thread]++;
      end
    end
    hold_requests = 1;
    for (int k = 0; k < 8; k++) begin
      probe_request[k] = null;
    end
    for (int j = 0; j < 4; j++) begin
      probe_beat[j] = null;
      probe_rest[j] = null;
    end
    @(sampled);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_flush = 1;
    core_assert_edge = edge_number + 1;
    core_release_edge = 64'h7fff_ffff_ffff_ffff;
    core_settled_edge = 64'h7fff_ffff_ffff_ffff;
    if (probes) begin
      offer_probes();
    end
    reset_reads = 0;
    fork
      read_in_reset();
    join_none
    note($sformatf("core reset asserted for %0d cycles", length));

    // Offer again where a probe was taken, in the last cycle before the edge that must refuse it
    while (edge_number < core_assert_edge + CORE_REFUSE_EDGE - 1) begin
      @(sampled);
    end
    accepted = 0;
    for (int k = 0; k < 8; k++) begin
      if (probe_request[k] != null) begin
        accepted += (offered[k] != probe_request[k]);
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (probe_beat[j] != null) begin
        accepted += (fill_offered[j] != probe_beat[j]);
      end
    end
    if (probes) begin
      offer_probes();
    end
    cycles(length - CORE_REFUSE_EDGE + 1);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_release_edge = edge_number + 1;
    while (core_flush) begin
      @(sampled);
    end
    note($sformatf("%0d transfers offered at the assertion were taken before edge %0d; %0d register reads checked in reset",
                   accepted, CORE_REFUSE_EDGE, reset_reads));

    // Every port holds a transfer, so each has an access in the first cycle after the reset
    adopt_probes();
    hold_requests = 0;
    while (core_rising) begin
      @(sampled);
    end
  endtask

  // STATUS and a counter, read while the core is held in reset
  task automatic read_in_reset();
    logic [31:0] data;
    cycles(CORE_CLEAR_EDGE + 4);
    axi_read(12'h008, data);
    axi_read(12'(12'h100 + 4 * axi_random.below(32)), data);
  endtask

  // Register traffic of another master, which every read checks
  task automatic axi_background();
    logic [31:0] data;
    while (axi_background_on) begin
      case (axi_random.below(7))
        0: begin
          data = axi_random.next();
          axi_write(12'h010, data, 4'(axi_random.between(1, 15)));
        end
        1: axi_read(12'h010, data);
        2: axi_read(12'h000, data);
        3: axi_read(12'h008, data);
        4: axi_read(12'(12'h100 + 4 * axi_random.below(32)), data);
        5: axi_read(12'h004, data);
        default: axi_read(12'(12'h200 + 4 * axi_random.below(5)), data);
      endcase
      cycles(axi_random.below(6));
    end
  endtask

  // Slice state left over from before a core reset. Thread 22 makes the last edit before the reset and is the
  // first fill after it, and thread 23 is filled before the reset only.
  task automatic reset_leftovers();
    set_backpressure(100, 100, 100, 0);
    interleave_fills = 0;
    settle_fills();
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 22, 0, 100);
      start_fill(s, 23, 0, 40);
    end
    settle_fills();
    for (int s = 0; s < 8; s++) begin
      send_line(s, OP_WRITE, 22, 0, 32'hffff_ffff);
    end
    wait_idle();

    // Reset with no transfer offered, so the WRITE stays the last request that each slice has seen
    core_reset(40, 0);
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 22, 0, 100);
    end
    for (int s = 0; s < 8; s++) begin
      while (beats_waiting[s][22] != 0) begin
        @(sampled);
      end
    end
    cycles(FILL_SETTLE);

    // A slice with no request in flight writes every fill line as soon as it arrives
    for (int s = 0; s < 8; s++) begin
      send(s, OP_STATUS, 22);
    end
    wait_idle();
    for (int s = 0; s < 8; s++) begin
      if (phase[s][22] != PHASE_ACTIVE) begin
        fail($sformatf("slice %0d: thread 22 is not READY %0d cycles after its tail line was taken, on an idle slice", s,
                       FILL_SETTLE));
      end
    end
    note("fill after a reset that followed an edit of its thread: done");

    // Two edits of bank 1, reads of banks 2 and 3, then a DELETE of the empty window of thread 23. Its tail_end was
    // cleared by the reset, so it reads line 0 in bank 0 and does not wait for bank 1's urgent drain.
    latency_max = 0;
    for (int s = 0; s < 8; s++) begin
      send_at(s, 0, OP_WRITE, 22, 32, 32'hffff_ffff);
      send_at(s, 1, OP_WRITE, 22, 160, 32'hffff_ffff);
      send_at(s, 1, OP_READ, 22, 64, '0, GROUP_LATENCY);
      send_at(s, 1, OP_READ, 22, 96, '0, GROUP_LATENCY);
      send_at(s, 1, OP_DELETE, 23, 0, length_mask(1));
      send_at(s, 1, OP_READ, 22, 64, '0, GROUP_LATENCY);
      send_at(s, 1, OP_READ, 22, 96, '0, GROUP_LATENCY);
    end
    check_trace("delete of a window emptied by reset");
    if (latency_max != 7) begin
      fail($sformatf("a READ among requests on different banks took %0d cycles, not 7", latency_max));
    end
  endtask

  task automatic test_reset_core();
    int reset_lengths [3] = '{2, 7, 12};
    edge_limit = 16000;
    set_backpressure(85, 80, 80, 10);
    thread_base = 0;
    thread_span = 12;
    fill_percent = 40;
    held_percent = 15;
    bad_beat_percent = 10;
    interleave_fills = 1;
    set_mix(26, 22, 12, 12, 8, 8, 4, 2);
    axi_background_on = 1;
    fork
      axi_background();
    join_none
    for (int round = 0; round < 3; round++) begin
      fork
        run_traffic(1000000);
      join_none
      cycles(350 + 60 * round);
      core_reset(40 + 17 * round);
      note("first accesses after the reset");
      settle_fills();
    end
    run_traffic(120);
    axi_background_on = 0;
    reset_leftovers();

    // Disable slices through short and long core resets, then enable every slice again
    note("CTRL across core resets");
    foreach (reset_lengths[k]) begin
      core_reset_disabled(8'h00, reset_lengths[k]);
    end
    foreach (reset_lengths[k]) begin
      core_reset_disabled(8'h5a, reset_lengths[k]);
    end
    axi_write(12'h004, 32'h0000_00ff);
    cycles(ENABLE_SETTLE);
    wait_idle();
    finish_test();
  endtask

  // Core reset alone with some slices disabled in CTRL. A STATUS is offered on every disabled port from before
  // the reset on, and on every enabled port once the reset has taken hold.
  task automatic core_reset_disabled(logic [7:0] enables, int length);
    request_item probe [8];
    axi_write(12'h004, {24'h0, enables});
    cycles(ENABLE_FOLLOW);
    for (int s = 0; s < 8; s++) begin
      if (req_ready[s] !== enables[s]) begin
        fail($sformatf("thr%0d_req_ready is %b %0d cycles after CTRL was written with %02h", s, req_ready[s],
                       ENABLE_FOLLOW, enables));
      end
    end

    // Offer on the disabled ports now and hold back the enabled ones
    for (int s = 0; s < 8; s++) begin
      if (!enables[s] && offered[s] == null && request_queue[s].size() == 0) begin
        send(s, OP_STATUS, 30);
      end
    end
    cycles(2);
    hold_requests = 1;
    for (int s = 0; s < 8; s++) begin
      if (enables[s]) begin
        send(s, OP_STATUS, 30);
      end
    end

    // Pull rst_n low for the given number of cycles, with axi_rst_n high
    @(sampled);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_flush = 1;
    core_assert_edge = edge_number + 1;
    core_release_edge = 64'h7fff_ffff_ffff_ffff;
    core_settled_edge = 64'h7fff_ffff_ffff_ffff;
    note($sformatf("CTRL %02h: core reset asserted for %0d cycles", enables, length));
    cycles(length);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_release_edge = edge_number + 1;
    while (core_flush) begin
      @(sampled);
    end

    // A request taken before the refusing edge would be lost in the reset. After a short pulse that edge comes
    // after the release, so the enabled ports wait for it.
    while (edge_number < core_assert_edge + CORE_REFUSE_EDGE - 1) begin
      @(sampled);
    end
    for (int s = 0; s < 8; s++) begin
      probe[s] = enables[s] ? request_queue[s][0] : offered[s];
    end
    hold_requests = 0;
    while (edge_number < core_release_edge + CORE_ACCEPT_EDGE + 40) begin
      @(sampled);
    end

    // Check that disabled ports took nothing and enabled ones took their STATUS as soon as ready rose
    for (int s = 0; s < 8; s++) begin
      if (!enables[s] && (offered[s] != probe[s] || last_accept[s] >= core_assert_edge)) begin
        fail($sformatf("slice %0d, disabled in CTRL, accepted a request across a core reset", s));
      end
      if (enables[s] && probe[s].accept_edge != core_release_edge + CORE_ACCEPT_EDGE) begin
        fail($sformatf("slice %0d took the STATUS offered after the core reset %0d edges after the release, not %0d", s,
                       probe[s].accept_edge - core_release_edge, CORE_ACCEPT_EDGE));
      end
    end
    axi_expect(12'h004, {24'h0, enables});
    note($sformatf("CTRL %02h: no request taken by a disabled slice in %0d cycles after the reset", enables,
                   edge_number - core_release_edge));
  endtask

  // AXI reset in mid-traffic, with a read offered as it is asserted
  task automatic axi_reset(int length);
    axi_access probe;
    axi_access lost;
    @(sampled);
    #(period_ns * 0.3);
    axi_rst_n = 1'b0;
    axi_flush = 1;
    axi_assert_edge = edge_number + ((axi_clken === 1'b1) ? 2 : 1);
    foreach (axi_writes[k]) begin
      axi_writes[k].lost = 1;
      axi_writes[k].done = 1;
    end
    foreach (axi_reads[k]) begin
      axi_reads[k].lost = 1;
      axi_reads[k].done = 1;
    end
    axi_writes.delete();
    axi_reads.delete();
    if (write_now != null) begin
      write_now.lost = 1;
      write_now.done = 1;
      write_now = null;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    if (read_now != null) begin
      read_now.lost = 1;
      read_now.done = 1;
    end
    probe = new(0, 12'h010);
    read_now = probe;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h010;
    note($sformatf("AXI reset asserted for %0d cycles", length));

    // Offer the read again if it was taken, in the last AXI cycle before the edge that must refuse it
    while (edge_number < axi_assert_edge + 2 * (AXI_REFUSE_EDGE - 1)) begin
      @(sampled);
    end
    if (probe.address_done) begin
      note("the read offered as the AXI reset was asserted was taken before its ready fell");
      probe.lost = 1;
      probe.done = 1;
      probe = new(0, 12'h010);
      read_now = probe;
    end
    cycles(length - 2 * (AXI_REFUSE_EDGE - 1));
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;
    axi_release_edge = edge_number + ((axi_clken === 1'b1) ? 2 : 1);
    while (edge_number < axi_release_edge) begin
      @(sampled);
    end
    axi_flush = 0;
    b_held = 0;
    r_held = 0;
    registers.reset_axi();
    enable_expect = 8'hff;
    enable_settle = edge_number + ENABLE_SETTLE;
    while (!probe.done) begin
      @(sampled);
    end
    if (probe.address_edge != axi_release_edge + 2 * AXI_ACCEPT_EDGE) begin
      fail($sformatf("the first AXI read after the reset was taken %0d edges after the release, not %0d",
                     probe.address_edge - axi_release_edge, 2 * AXI_ACCEPT_EDGE));
    end
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    edge_limit = 16000;
    set_backpressure(90, 85, 70, 10);
    thread_base = 0;
    thread_span = 10;
    fill_percent = 40;
    held_percent = 10;
    bad_beat_percent = 5;
    set_mix(26, 22, 12, 12, 8, 8, 4, 2);
    axi_random = new(seed + 99);

    // Disable two slices and mark the scratch register before the first reset
    axi_write(12'h010, 32'hcafe_f00d);
    axi_write(12'h004, 32'h0000_00bd);
    fork
      run_traffic(1000000);
    join_none
    cycles(300);
    axi_reset(20);
    note("first accesses after the AXI reset");
    axi_write(12'h010, 32'h1357_9bdf);
    axi_expect(12'h010, 32'h1357_9bdf);
    axi_expect(12'h004, 32'h0000_00ff);

    // Second reset with another master's register traffic in flight
    axi_background_on = 1;
    fork
      axi_background();
    join_none
    cycles(200);
    axi_reset(31);
    cycles(200);
    axi_background_on = 0;
    while (write_now != null || read_now != null || axi_writes.size() != 0 || axi_reads.size() != 0) begin
      @(sampled);
    end
    traffic_stop = 1;
    cycles(10);
    axi_expect(12'h000, 32'h4844_5243);
    finish_test();
  endtask

  // Random traffic with every port's handshake thinned out
  task automatic test_backpressure();
    edge_limit = 16000;
    set_backpressure(45, 40, 45, 25);
    thread_base = 0;
    thread_span = 10;
    fill_percent = 50;
    held_percent = 20;
    bad_beat_percent = 20;
    interleave_fills = 1;
    set_mix(26, 22, 12, 12, 8, 8, 4, 2);
    axi_random = new(seed + 7);
    axi_background_on = 1;
    fork
      axi_background();
    join_none
    run_traffic(330);
    axi_background_on = 0;
    drop_flood();
    finish_test();
  endtask

  // Dropped beats from all four read ports into the slice at the east end, with DROPS read while they drain
  task automatic drop_flood();
    logic [31:0] data;
    note("dropped beats from every read port into slice 7");
    wait_idle();
    set_backpressure(100, 100, 100, 0);
    for (int k = 0; k < 48; k++) begin
      for (int thread = 28; thread < 32; thread++) begin
        send_beat(7, thread, k % 8, 2'd3, random.line());
      end
    end
    while (fill_queue[0].size() + fill_queue[1].size() + fill_queue[2].size() + fill_queue[3].size() != 0) begin
      axi_read(12'h178, data);
    end
    repeat (4) begin
      axi_read(12'h178, data);
    end

    // The last transfer was a dropped beat, so DROPS must be exact 32 cycles after it
    check_counters();
  endtask

  task automatic test_random();
    edge_limit = 16000;
    set_backpressure(85, 85, 85, 10);
    thread_base = (seed % 2 == 0) ? 8 : 0;
    thread_span = 16;
    fill_percent = 40;
    held_percent = 10;
    bad_beat_percent = 10;
    interleave_fills = 1;
    set_mix(28, 22, 12, 12, 8, 6, 3, 2);
    axi_random = new(seed + 3);
    axi_background_on = 1;
    fork
      axi_background();
    join_none
    run_traffic(500);
    axi_background_on = 0;
    finish_test();
  endtask

  // The counterexamples of the protocol models, with 32-byte lines and at their exact spacing
  task automatic test_traces();
    edge_limit = 12000;
    set_backpressure(100, 100, 100, 0);
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 5, 0, 100);
      start_fill(s, 8, 0, 150);
      start_fill(s, 9, 0, 150 + s);
      start_fill(s, 10, 0, 40);
      start_fill(s, 11, 0, 40);
      start_fill(s, 12, 0, 40);
    end
    settle_fills();

    // Write past the last tail byte, delete at the front, read across the end and commit
    for (int s = 0; s < 8; s++) begin
      send_at(s, 0, OP_WRITE, 5, 128, 32'h0000_0001);
      send_at(s, 1, OP_DELETE, 5, 0, length_mask(1));
      send_at(s, 1, OP_READ, 5, 96);
      send_at(s, 1, OP_COMMIT, 5, 0);
      phase[s][5] = PHASE_CLOSING;
    end
    check_trace("write past the tail");

    // Two fills of one thread back to back on its port; the second is dropped whole
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 6, 0, 0);
      start_fill(s, 6, 0, 0);
    end
    settle_fills();
    for (int s = 0; s < 8; s++) begin
      send(s, OP_READ, 6, 0);
      send(s, OP_STATUS, 6);
    end
    wait_idle();

    // RELEASE during a fill, then a new fill of the thread on the same port
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 7, 1, 70, 1);
    end
    for (int s = 0; s < 8; s++) begin
      wait_filling(s, 7);
      send(s, OP_RELEASE, 7);
      phase[s][7] = PHASE_CLOSING;
    end
    wait_idle();
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 7, 2 + s, 50);
    end
    settle_fills();
    for (int s = 0; s < 8; s++) begin
      send(s, OP_STATUS, 7);
      send(s, OP_READ, 7, 40);
    end
    wait_idle();

    // Full-line WRITE at E and a READ of the same line at E + 3, idle around it
    for (int s = 0; s < 8; s++) begin
      send_at(s, 0, OP_WRITE, 8, 0, 32'hffff_ffff);
      send_at(s, 3, OP_READ, 8, 0);
    end
    check_trace("forward source in S4");

    // WRITE of line 0, reads of banks 1 and 2, then a READ of line 0 at E + 3 that must not wait
    latency_max = 0;
    for (int s = 0; s < 8; s++) begin
      send_at(s, 0, OP_WRITE, 9, 0, random.next() | 32'h1);
      send_at(s, 1, OP_READ, 9, 32, '0, GROUP_LATENCY);
      send_at(s, 1, OP_READ, 9, 64, '0, GROUP_LATENCY);
      send_at(s, 1, OP_READ, 9, 0, '0, GROUP_LATENCY);
    end
    check_trace("posted write");
    if (latency_max != 7) begin
      fail($sformatf("a READ behind a write of its bank took %0d cycles, not 7", latency_max));
    end

    // INSERT of 2 bytes at offset 1 over lines 0 to 2, then a READ and a masked WRITE of line 2 at once
    for (int s = 0; s < 8; s++) begin
      send_at(s, 0, OP_INSERT, 10, 1, length_mask(2));
      send_at(s, 1, OP_READ, 10, 64);
      send_at(s, 1, OP_WRITE, 10, 60, 32'h00ff_f0f0);
      send_at(s, 1, OP_READ, 10, 40);
    end
    check_trace("walk and slot hold");

    // DELETE of 1 byte in a two-line window, from line 0 and from line 1, read back at once
    for (int s = 0; s < 8; s++) begin
      send_at(s, 0, OP_DELETE, 11, 2, length_mask(1));
      send_at(s, 1, OP_READ, 11, 0);
      send_at(s, 1, OP_READ, 11, 32);
    end
    check_trace("delete walk from line 0");
    for (int s = 0; s < 8; s++) begin
      send_at(s, 0, OP_DELETE, 12, 32, length_mask(1));
      send_at(s, 1, OP_READ, 12, 32);
      send_at(s, 1, OP_READ, 12, 0);
    end
    check_trace("delete walk of line 1");
    finish_test();
  endtask

  // Send the next line of the first held fill of every slice
  function automatic void feed_held_lines();
    beat_item beats [$];
    bit       fed [8];
    foreach (fed[s]) begin
      fed[s] = 0;
    end
    for (int k = 0; k < held_fills.size(); k++) begin
      if (!fed[held_fills[k].slice]) begin
        fed[held_fills[k].slice] = 1;
        beats.delete();
        beats.push_back(held_fills[k].beats.pop_front());
        enqueue_beats(held_fills[k].slice, held_fills[k].thread, beats);
        if (held_fills[k].beats.size() == 0) begin
          phase[held_fills[k].slice][held_fills[k].thread] = PHASE_FILLING;
          held_fills.delete(k);
          k--;
        end
      end
    end
  endfunction

  // Wait until a held fill's descriptor is seen
  task automatic wait_filling(int s, int thread);
    while (!fill_seen[s][thread]) begin
      if (polls[s][thread] == 0) begin
        send(s, OP_STATUS, thread, 0);
      end
      @(sampled);
    end
    wait_slice(s);
  endtask

  function automatic void continue_fill(int s, int thread);
    int held;
    held = find_held(s, thread);
    enqueue_beats(s, thread, held_fills[held].beats);
    held_fills.delete(held);
    phase[s][thread] = PHASE_FILLING;
  endfunction

  function automatic void send_beat(int s, int thread, int line, logic [1:0] kind, logic [255:0] data);
    beat_item beats [$];
    beat_item beat;
    beat = new(s, thread, line, kind, data);
    beats.push_back(beat);
    enqueue_beats(s, thread, beats);
  endfunction

  function automatic logic [255:0] descriptor_of(int head_start, int tail_start, int unsigned tail_line);
    logic [255:0] descriptor;
    descriptor = '0;
    descriptor[7:0] = 8'(head_start);
    descriptor[15:8] = 8'(tail_start);
    descriptor[39:16] = 24'(tail_line);
    return descriptor;
  endfunction

  // Every op and status, fill drops, registers and counters
  task automatic test_ops();
    window_model window;
    int          accepted;
    int unsigned packet;
    logic [11:0] unused [12];
    edge_limit = 16000;
    set_backpressure(100, 100, 100, 0);

    // Register map after reset
    note("register map");
    axi_expect(12'h000, 32'h4844_5243);
    axi_expect(12'h004, 32'h0000_00ff);
    axi_expect(12'h008, 32'h0000_0000);
    axi_expect(12'h00c, 32'h0000_0000);
    axi_expect(12'h010, 32'h0000_0000);
    unused = '{12'h014, 12'h018, 12'h0fc, 12'h10c, 12'h17c, 12'h180, 12'h1fc, 12'h210, 12'h3f0, 12'h800, 12'hffc, 12'h0f0};
    for (int k = 0; k < 12; k++) begin
      axi_expect(unused[k], 32'h0);
    end

    // Byte strobes on the RW registers; writes elsewhere are ignored
    axi_write(12'h010, 32'ha5a5_1234);
    axi_write(12'h010, 32'h0000_ff00, 4'b0010);
    axi_expect(12'h010, 32'ha5a5_ff34);
    axi_write(12'h010, 32'hdead_beef, 4'b1001);
    axi_expect(12'h010, 32'hdea5_ffef);
    axi_write(12'h010, 32'h0bad_0bad, 4'b0000);
    axi_expect(12'h010, 32'hdea5_ffef);
    axi_write(12'h004, 32'hffff_ff3c);
    axi_expect(12'h004, 32'h0000_003c);
    axi_write(12'h004, 32'h0000_0000, 4'b1110);
    axi_expect(12'h004, 32'h0000_003c);
    axi_write(12'h004, 32'h0000_00ff);
    axi_write(12'h000, 32'h0);
    axi_write(12'h008, 32'hffff_ffff);
    axi_write(12'h100, 32'h1234);
    axi_write(12'h204, 32'h1234);
    axi_write(12'h014, 32'hffff_ffff);
    axi_expect(12'h000, 32'h4844_5243);
    axi_expect(12'h008, 32'h0);
    axi_expect(12'h014, 32'h0);
    axi_expect(12'h010, 32'hdea5_ffef);

    // Every op on an EMPTY window
    note("ops on empty, filling and ready windows");
    for (int s = 0; s < 8; s++) begin
      for (int op = 0; op < 8; op++) begin
        send_line(s, 3'(op), 3, 17 * op, (op == OP_INSERT) ? 32'h0000_0005 : random.next());
      end
    end
    wait_idle();

    // Every op on a FILLING window
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 3, 7 + s, 100 + 11 * s, 1);
    end
    for (int s = 0; s < 8; s++) begin
      wait_filling(s, 3);
    end
    for (int s = 0; s < 8; s++) begin
      for (int op = 0; op < 8; op++) begin
        if (op != OP_RELEASE) begin
          send_line(s, 3'(op), 3, 40, length_mask(3));
        end
      end
    end
    wait_idle();
    for (int s = 0; s < 8; s++) begin
      continue_fill(s, 3);
    end
    settle_fills();

    // Argument checks on a READY window
    for (int s = 0; s < 8; s++) begin
      window = shadow[s].windows[3];
      send(s, OP_STATUS, 3);
      send_line(s, OP_INSERT, 3, window.head_start, 32'h0);
      send_line(s, OP_INSERT, 3, window.head_start, 32'h0000_0006);
      send_line(s, OP_INSERT, 3, window.head_start, 32'h8000_0000);
      send_line(s, OP_INSERT, 3, window.head_start, 32'h7fff_fffe);
      send_line(s, OP_INSERT, 3, window.head_start - 1, length_mask(4));
      send_line(s, OP_INSERT, 3, window.head_end + 1, length_mask(4));
      send_line(s, OP_INSERT, 3, window.head_end, length_mask(4));
      send_line(s, OP_INSERT, 3, window.head_start, length_mask(32));
      send(s, OP_STATUS, 3);
      send_line(s, OP_DELETE, 3, window.head_start, 32'h0000_0101);
      send_line(s, OP_DELETE, 3, window.head_start - 1, length_mask(2));
      send_line(s, OP_DELETE, 3, window.head_end - 9, length_mask(10));
      send_line(s, OP_DELETE, 3, window.head_end - 10, length_mask(10));
      send_line(s, OP_DELETE, 3, window.head_start, length_mask(32));
      send(s, OP_STATUS, 3);
      send_line(s, OP_WRITE, 3, 250, 32'hffff_ffff);
      send(s, OP_READ, 3, 240);
      send(s, OP_READ, 3, 255);
      send_line(s, OP_WRITE, 3, 120, 32'h0);
      send_line(s, OP_WRITE, 3, 200 + s, 32'hf0f0_0ff0);
      send(s, OP_READ, 3, 198);
      send(s, OP_READ, 3, 0);
      send_line(s, 3'd7, 3, 0, random.next());
    end
    wait_idle();

    // Grow a window to exactly 256 bytes
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 4, 0, 191 - s);
    end
    settle_fills();
    for (int s = 0; s < 8; s++) begin
      window = shadow[s].windows[4];
      send_line(s, OP_INSERT, 4, 5, length_mask(32));
      send_line(s, OP_INSERT, 4, 6, length_mask(256 - window.window_end()));
      send_line(s, OP_INSERT, 4, 7, length_mask(1));
      send(s, OP_STATUS, 4);
      send(s, OP_READ, 4, 230);
    end
    wait_idle();

    // COMMIT while the write-back ports are held: the window shows COMMITTING and refuses every change
    note("requests during a commit");
    for (int j = 0; j < 4; j++) begin
      writeback_hold[j] = 1;
    end
    for (int s = 0; s < 8; s++) begin
      send(s, OP_COMMIT, 3);
      send(s, OP_STATUS, 3);
      send_line(s, OP_WRITE, 3, 10, random.next());
      send_line(s, OP_INSERT, 3, 10, length_mask(2));
      send_line(s, OP_DELETE, 3, 10, length_mask(2));
      send(s, OP_READ, 3, 10);
      send(s, OP_COMMIT, 3);
      send(s, OP_RELEASE, 3);
      send(s, OP_STATUS, 3);
      phase[s][3] = PHASE_CLOSING;
    end
    cycles(60);
    for (int j = 0; j < 4; j++) begin
      writeback_hold[j] = 0;
    end
    wait_idle();
    for (int s = 0; s < 8; s++) begin
      send(s, OP_STATUS, 3);
      send(s, OP_RELEASE, 4);
      send(s, OP_STATUS, 4);
      send(s, OP_RELEASE, 4);
      phase[s][4] = PHASE_EMPTY;
    end
    wait_idle();

    // A tail that ends a line reads back as tail_count 0
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 5, s, 32 * (1 + s % 5));
    end
    settle_fills();
    for (int s = 0; s < 8; s++) begin
      send(s, OP_STATUS, 5);
    end
    wait_idle();

    // Fill beats that break the rules are dropped and counted
    note("fill drops");
    cycles(DESCRIPTOR_GUARD);
    for (int s = 0; s < 8; s++) begin
      send_beat(s, 5, 0, KIND_DESCRIPTOR, descriptor_of(1, 40, 99));
      send_beat(s, 9, 0, KIND_DESCRIPTOR, descriptor_of(32, 40, 99));
      send_beat(s, 9, 0, KIND_DESCRIPTOR, descriptor_of(20, 19, 99));
      send_beat(s, 9, 0, KIND_DESCRIPTOR, descriptor_of(0, 192, 99));
      send_beat(s, 9, 0, KIND_DESCRIPTOR, descriptor_of(0, 255, 99));
      send_beat(s, 9, 1, KIND_HEADER, random.line());
      send_beat(s, 9, 2, KIND_TAIL, random.line());
      send_beat(s, 9, 3, 2'd3, random.line());
      send_beat(s, 5, 0, KIND_HEADER, random.line());
      send_beat(s, 5, 0, KIND_TAIL, random.line());
      send_beat(s, 5, 4, 2'd3, random.line());
    end
    cycles(DESCRIPTOR_GUARD);
    check_counters();
    for (int s = 0; s < 8; s++) begin
      packet = buffer.new_packet();
      send_beat(s, 10, 0, KIND_DESCRIPTOR, descriptor_of(4, 100, packet + 3));
      send_beat(s, 10, 3, KIND_HEADER, random.line());
      send_beat(s, 10, 5, KIND_HEADER, random.line());
      send_beat(s, 10, 2, KIND_TAIL, random.line());
      send_beat(s, 10, 6, KIND_TAIL, random.line());
      send_beat(s, 10, 1, 2'd3, random.line());
      send_beat(s, 10, 0, KIND_HEADER, random.line());
      send_beat(s, 10, 1, KIND_HEADER, random.line());
      send_beat(s, 10, 2, KIND_HEADER, random.line());
      send_beat(s, 10, 3, KIND_TAIL, random.line());
      send_beat(s, 10, 3, KIND_TAIL, random.line());
      send_beat(s, 10, 1, KIND_HEADER, random.line());
      send_beat(s, 10, 0, KIND_DESCRIPTOR, descriptor_of(4, 100, packet + 3));
      phase[s][10] = PHASE_FILLING;
    end
    settle_fills();
    for (int s = 0; s < 8; s++) begin
      send(s, OP_STATUS, 10);
      send(s, OP_READ, 10, 90);
    end
    wait_idle();

    // RELEASE during a fill drops the rest of it
    note("release during a fill");
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 11, 2, 130, 1);
    end
    for (int s = 0; s < 8; s++) begin
      wait_filling(s, 11);
      send(s, OP_RELEASE, 11);
      phase[s][11] = PHASE_CLOSING;
    end
    wait_idle();
    for (int s = 0; s < 8; s++) begin
      send(s, OP_STATUS, 11);
      send(s, OP_READ, 11, 0);
    end
    wait_idle();
    for (int s = 0; s < 8; s++) begin
      start_fill(s, 11, 9, 60);
    end
    settle_fills();

    // A disabled slice takes no request, but its fills go on
    note("slice enable");
    axi_write(12'h004, 32'h0000_00d7);
    cycles(ENABLE_SETTLE);
    send(3, OP_STATUS, 11);
    send(5, OP_READ, 11, 9);
    start_fill(3, 12, 0, 70);
    start_fill(5, 12, 1, 71);
    cycles(60);
    if (offered[3] == null || offered[5] == null) begin
      fail("a disabled slice accepted a request");
    end
    axi_write(12'h004, 32'h0000_00ff);
    settle_fills();

    // rsp_ready held low stops the request port after at most eight requests
    note("responses held back");
    response_ready_percent[4] = 0;
    for (int k = 0; k < 24; k++) begin
      send(4, OP_READ, 11, 7 * k);
    end
    cycles(80);
    accepted = 24 - request_queue[4].size() - (offered[4] != null);
    note($sformatf("%0d requests accepted with rsp_ready low", accepted));
    if (accepted == 0) begin
      fail("no request was accepted while rsp_ready was low");
    end
    response_ready_percent[4] = 100;
    wait_idle();

    // Pass every fill data bit both ways through both entries of each fill queue
    note("fill data through both queue entries");
    for (int s = 0; s < 8; s++) begin
      logic [255:0] pattern;
      pattern = random.line();
      packet = buffer.new_packet();
      send_beat(s, 14, 0, KIND_DESCRIPTOR, descriptor_of(0, 160, packet + 5));
      send_beat(s, 14, 0, KIND_HEADER, pattern);
      send_beat(s, 14, 1, KIND_HEADER, pattern);
      send_beat(s, 14, 2, KIND_HEADER, ~pattern);
      send_beat(s, 14, 3, KIND_HEADER, ~pattern);
      send_beat(s, 14, 4, KIND_HEADER, random.line());
      send_beat(s, 14, 5, KIND_TAIL, random.line());
      phase[s][14] = PHASE_FILLING;
    end
    settle_fills();
    for (int s = 0; s < 8; s++) begin
      for (int line = 0; line < 6; line++) begin
        send(s, OP_READ, 14, 32 * line);
      end
    end
    wait_idle();

    // CLEAR sets every counter to 0
    note("counters");
    check_counters();
    axi_write(12'h00c, 32'h0000_0001);
    check_counters();
    for (int s = 0; s < 8; s++) begin
      send(s, OP_COMMIT, 11);
      send(s, OP_COMMIT, 12);
      send(s, 3'd7, 0);
      send_beat(s, 13, 2, 2'd3, random.line());
      phase[s][11] = PHASE_CLOSING;
      phase[s][12] = PHASE_CLOSING;
    end
    check_counters();
    axi_write(12'h00c, 32'h0000_0000);
    check_counters();
    finish_test();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Start

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trace_slice=%d", trace_slice)) begin
      trace_slice = -1;
    end
    if (!$value$plusargs("trace_thread=%d", trace_thread)) begin
      trace_thread = -1;
    end
    random = new(seed);
    axi_random = new(seed + 1000);
    axi_background_on = 0;
    buffer = new(random);
    registers = new();
    for (int s = 0; s < 8; s++) begin
      model[s] = new(s);
      shadow[s] = new(s);
    end
    edge_number = 0;
    edge_limit = 20000;
    last_progress = 0;
    last_transfer = 0;
    quiet = 0;
    started = 0;
    axi_edge = 0;
    gap_percent = 0;
    fill_gap_percent = 0;
    interleave_fills = 0;
    hold_requests = 0;
    traffic_stop = 1;
    thread_base = 0;
    thread_span = 8;
    fill_percent = 30;
    held_percent = 10;
    bad_beat_percent = 0;
    fills_started = 0;
    commits_started = 0;
    axi_ready_percent = 100;
    write_now = null;
    read_now = null;
    write_order = 0;
    write_delay = 0;
    b_held = 0;
    r_held = 0;
    b_fields = '0;
    r_fields = '0;
    enable_expect = 8'hff;
    enable_settle = 0;
    overwritten_value = '{32'd0, 32'd0};
    overwritten_edge = '{-1, -1};
    core_flush = 0;
    core_rising = 0;
    core_assert_edge = -1;
    core_release_edge = -1;
    core_settled_edge = -1;
    axi_flush = 0;
    axi_assert_edge = -1;
    axi_release_edge = -1;
    latency_max = 0;
    pattern_measuring = 0;
    writeback_measuring = 0;
    drops_seen = 0;
    checks_done = 0;
    reset_reads = 0;
    set_mix(28, 22, 12, 12, 8, 6, 3, 2);
    for (int s = 0; s < 8; s++) begin
      offered[s] = null;
      response_ready_percent[s] = 100;
      response_held[s] = 0;
      response_fields[s] = '0;
      blocked_accepts[s] = 0;
      last_accept[s] = 0;
      generating[s] = 0;
      generate_left[s] = 0;
      thread_rise[s] = -1;
      for (int t = 0; t < 32; t++) begin
        phase[s][t] = PHASE_EMPTY;
        in_flight[s][t] = 0;
        polls[s][t] = 0;
        beats_waiting[s][t] = 0;
        fill_seen[s][t] = 0;
        descriptor_guard[s][t] = 0;
        packet_start[s][t] = -1;
      end
      req_valid[s] = 1'b0;
      req_op[s] = '0;
      req_thread[s] = '0;
      req_offset[s] = '0;
      req_data[s] = '0;
      req_mask[s] = '0;
      rsp_ready[s] = 1'b0;
    end
    order_watch = 0;
    for (int j = 0; j < 4; j++) begin
      fill_offered[j] = null;
      writeback_ready_percent[j] = 100;
      writeback_hold[j] = 0;
      writeback_pace[j] = 0;
      writeback_held[j] = 0;
      writeback_fields[j] = '0;
      fill_rise[j] = -1;
      pbr_valid[j] = 1'b0;
      pbr_data[j] = '0;
      pbr_slice[j] = '0;
      pbr_thread[j] = '0;
      pbr_line[j] = '0;
      pbr_kind[j] = '0;
      pbw_ready[j] = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    axi_clken = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    // Hold both resets, then wait for every port to come up
    @(posedge clk);
    $display("[0] %s: seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    repeat (19) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      bit up;
      @(sampled);
      up = 1;
      for (int s = 0; s < 8; s++) begin
        up &= (req_ready[s] === 1'b1);
      end
      for (int j = 0; j < 4; j++) begin
        up &= (pbr_ready[j] === 1'b1);
      end
      if (up) begin
        break;
      end
    end
    started = 1;
    note("out of reset");

    case (test_name)
      "workload": test_workload();
      "hazards": test_hazards();
      "commits": test_commits();
      "writeback": test_writeback();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "backpressure": test_backpressure();
      "ops": test_ops();
      "random": test_random();
      "traces": test_traces();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
