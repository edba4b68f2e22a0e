// Four-state check of the control outputs
`timescale 1ns/1ps

// Thread port i, idle
`define THREAD_PORT(i) \
  logic         thr``i``_req_valid = 1'b0; \
  wire          thr``i``_req_ready; \
  logic [2:0]   thr``i``_req_op = '0; \
  logic [4:0]   thr``i``_req_thread = '0; \
  logic [7:0]   thr``i``_req_offset = '0; \
  logic [255:0] thr``i``_req_data = '0; \
  logic [31:0]  thr``i``_req_mask = '0; \
  wire          thr``i``_rsp_valid; \
  logic         thr``i``_rsp_ready = 1'b1; \
  wire  [255:0] thr``i``_rsp_data; \
  wire  [1:0]   thr``i``_rsp_status; \
  wire  [4:0]   thr``i``_rsp_thread; \
  wire  [2:0]   thr``i``_rsp_op;

// Packet-buffer ports j, idle
`define BUFFER_PORT(j) \
  logic         pbr``j``_valid = 1'b0; \
  wire          pbr``j``_ready; \
  logic [255:0] pbr``j``_data = '0; \
  logic [2:0]   pbr``j``_slice = '0; \
  logic [4:0]   pbr``j``_thread = '0; \
  logic [2:0]   pbr``j``_line = '0; \
  logic [1:0]   pbr``j``_kind = '0; \
  wire          pbw``j``_valid; \
  logic         pbw``j``_ready = 1'b1; \
  wire  [255:0] pbw``j``_data; \
  wire  [23:0]  pbw``j``_addr; \
  wire  [31:0]  pbw``j``_mask;

`define CHECK(signal) \
  if ($isunknown(signal)) begin \
    if (errors < 20) begin \
      $display("four_state_tb: %s is %b in cycle %0d", `"signal`", signal, cycle); \
    end \
    errors++; \
  end

`define CHECK_THREAD(i) \
  `CHECK(thr``i``_req_ready) \
  `CHECK(thr``i``_rsp_valid)

`define CHECK_BUFFER(j) \
  `CHECK(pbr``j``_ready) \
  `CHECK(pbw``j``_valid)

module four_state_tb;

  localparam int CYCLES = 400;

  // Power-up resets, at the shortest that the integration notes allow unless given
  int core_reset_cycles = 8;
  int axi_reset_cycles = 4;
  int clken_phase = 0;
  int check_from;

  // Clocks, resets and test inputs
  logic clk = 1'b0;
  logic axi_clken = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  `THREAD_PORT(0)
  `THREAD_PORT(1)
  `THREAD_PORT(2)
  `THREAD_PORT(3)
  `THREAD_PORT(4)
  `THREAD_PORT(5)
  `THREAD_PORT(6)
  `THREAD_PORT(7)
  `BUFFER_PORT(0)
  `BUFFER_PORT(1)
  `BUFFER_PORT(2)
  `BUFFER_PORT(3)

  // AXI4-Lite port, idle
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  hdrcache dut (.*);

  always #0.37 clk = ~clk;

  int cycle;
  int errors;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    void'($value$plusargs("clken_phase=%d", clken_phase));

    // Start checking once the later reset is released and the AXI reset, which passes four registers
    // on the half-rate clock before it clears the AXI outputs, has reached them
    check_from = (core_reset_cycles > axi_reset_cycles ? core_reset_cycles : axi_reset_cycles) + 8;
    $display("four_state_tb: rst_n low for %0d cycles and axi_rst_n for %0d from power-up, axi_clken in phase %0d, checks from cycle %0d to %0d",
             core_reset_cycles, axi_reset_cycles, clken_phase, check_from, CYCLES);
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Release each reset after its own length, and open the AXI clock in every second cycle
      rst_n = (cycle >= core_reset_cycles);
      axi_rst_n = (cycle >= axi_reset_cycles);
      axi_clken = cycle[0] ^ clken_phase[0];

      if (cycle >= check_from) begin
        `CHECK_THREAD(0)
        `CHECK_THREAD(1)
        `CHECK_THREAD(2)
        `CHECK_THREAD(3)
        `CHECK_THREAD(4)
        `CHECK_THREAD(5)
        `CHECK_THREAD(6)
        `CHECK_THREAD(7)
        `CHECK_BUFFER(0)
        `CHECK_BUFFER(1)
        `CHECK_BUFFER(2)
        `CHECK_BUFFER(3)
        `CHECK(s_axi_awready)
        `CHECK(s_axi_wready)
        `CHECK(s_axi_bvalid)
        `CHECK(s_axi_bresp)
        `CHECK(s_axi_arready)
        `CHECK(s_axi_rvalid)
        `CHECK(s_axi_rresp)
      end
      if (cycle % 100 == 0) begin
        $display("four_state_tb: cycle %0d, %0d unknown values so far", cycle, errors);
      end
    end

    $display("four_state_tb: %0d unknown values on control outputs in %0d cycles", errors, CYCLES - check_from);
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end
    else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
