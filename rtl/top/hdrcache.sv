// Header cache top

module hdrcache #(
  parameter int LINE_BYTES = 32
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         axi_clken,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Thread request 0
  input  logic         thr0_req_valid,
  output logic         thr0_req_ready,
  input  logic [2:0]   thr0_req_op,
  input  logic [4:0]   thr0_req_thread,
  input  logic [7:0]   thr0_req_offset,
  input  logic [255:0] thr0_req_data,
  input  logic [31:0]  thr0_req_mask,

  // Thread request 1
  input  logic         thr1_req_valid,
  output logic         thr1_req_ready,
  input  logic [2:0]   thr1_req_op,
  input  logic [4:0]   thr1_req_thread,
  input  logic [7:0]   thr1_req_offset,
  input  logic [255:0] thr1_req_data,
  input  logic [31:0]  thr1_req_mask,

  // Thread request 2
  input  logic         thr2_req_valid,
  output logic         thr2_req_ready,
  input  logic [2:0]   thr2_req_op,
  input  logic [4:0]   thr2_req_thread,
  input  logic [7:0]   thr2_req_offset,
  input  logic [255:0] thr2_req_data,
  input  logic [31:0]  thr2_req_mask,

  // Thread request 3
  input  logic         thr3_req_valid,
  output logic         thr3_req_ready,
  input  logic [2:0]   thr3_req_op,
  input  logic [4:0]   thr3_req_thread,
  input  logic [7:0]   thr3_req_offset,
  input  logic [255:0] thr3_req_data,
  input  logic [31:0]  thr3_req_mask,

  // Thread request 4
  input  logic         thr4_req_valid,
  output logic         thr4_req_ready,
  input  logic [2:0]   thr4_req_op,
  input  logic [4:0]   thr4_req_thread,
  input  logic [7:0]   thr4_req_offset,
  input  logic [255:0] thr4_req_data,
  input  logic [31:0]  thr4_req_mask,

  // Thread request 5
  input  logic         thr5_req_valid,
  output logic         thr5_req_ready,
  input  logic [2:0]   thr5_req_op,
  input  logic [4:0]   thr5_req_thread,
  input  logic [7:0]   thr5_req_offset,
  input  logic [255:0] thr5_req_data,
  input  logic [31:0]  thr5_req_mask,

  // Thread request 6
  input  logic         thr6_req_valid,
  output logic         thr6_req_ready,
  input  logic [2:0]   thr6_req_op,
  input  logic [4:0]   thr6_req_thread,
  input  logic [7:0]   thr6_req_offset,
  input  logic [255:0] thr6_req_data,
  input  logic [31:0]  thr6_req_mask,

  // Thread request 7
  input  logic         thr7_req_valid,
  output logic         thr7_req_ready,
  input  logic [2:0]   thr7_req_op,
  input  logic [4:0]   thr7_req_thread,
  input  logic [7:0]   thr7_req_offset,
  input  logic [255:0] thr7_req_data,
  input  logic [31:0]  thr7_req_mask,

  // Thread response 0
  output logic         thr0_rsp_valid,
  input  logic         thr0_rsp_ready,
  output logic [255:0] thr0_rsp_data,
  output logic [1:0]   thr0_rsp_status,
  output logic [4:0]   thr0_rsp_thread,
  output logic [2:0]   thr0_rsp_op,

  // Thread response 1
  output logic         thr1_rsp_valid,
  input  logic         thr1_rsp_ready,
  output logic [255:0] thr1_rsp_data,
  output logic [1:0]   thr1_rsp_status,
  output logic [4:0]   thr1_rsp_thread,
  output logic [2:0]   thr1_rsp_op,

  // Thread response 2
  output logic         thr2_rsp_valid,
  input  logic         thr2_rsp_ready,
  output logic [255:0] thr2_rsp_data,
  output logic [1:0]   thr2_rsp_status,
  output logic [4:0]   thr2_rsp_thread,
  output logic [2:0]   thr2_rsp_op,

  // Thread response 3
  output logic         thr3_rsp_valid,
  input  logic         thr3_rsp_ready,
  output logic [255:0] thr3_rsp_data,
  output logic [1:0]   thr3_rsp_status,
  output logic [4:0]   thr3_rsp_thread,
  output logic [2:0]   thr3_rsp_op,

  // Thread response 4
  output logic         thr4_rsp_valid,
  input  logic         thr4_rsp_ready,
  output logic [255:0] thr4_rsp_data,
  output logic [1:0]   thr4_rsp_status,
  output logic [4:0]   thr4_rsp_thread,
  output logic [2:0]   thr4_rsp_op,

  // Thread response 5
  output logic         thr5_rsp_valid,
  input  logic         thr5_rsp_ready,
  output logic [255:0] thr5_rsp_data,
  output logic [1:0]   thr5_rsp_status,
  output logic [4:0]   thr5_rsp_thread,
  output logic [2:0]   thr5_rsp_op,

  // Thread response 6
  output logic         thr6_rsp_valid,
  input  logic         thr6_rsp_ready,
  output logic [255:0] thr6_rsp_data,
  output logic [1:0]   thr6_rsp_status,
  output logic [4:0]   thr6_rsp_thread,
  output logic [2:0]   thr6_rsp_op,

  // Thread response 7
  output logic         thr7_rsp_valid,
  input  logic         thr7_rsp_ready,
  output logic [255:0] thr7_rsp_data,
  output logic [1:0]   thr7_rsp_status,
  output logic [4:0]   thr7_rsp_thread,
  output logic [2:0]   thr7_rsp_op,

  // Packet-buffer read 0
  input  logic         pbr0_valid,
  output logic         pbr0_ready,
  input  logic [255:0] pbr0_data,
  input  logic [2:0]   pbr0_slice,
  input  logic [4:0]   pbr0_thread,
  input  logic [2:0]   pbr0_line,
  input  logic [1:0]   pbr0_kind,

  // Packet-buffer read 1
  input  logic         pbr1_valid,
  output logic         pbr1_ready,
  input  logic [255:0] pbr1_data,
  input  logic [2:0]   pbr1_slice,
  input  logic [4:0]   pbr1_thread,
  input  logic [2:0]   pbr1_line,
  input  logic [1:0]   pbr1_kind,

  // Packet-buffer read 2
  input  logic         pbr2_valid,
  output logic         pbr2_ready,
  input  logic [255:0] pbr2_data,
  input  logic [2:0]   pbr2_slice,
  input  logic [4:0]   pbr2_thread,
  input  logic [2:0]   pbr2_line,
  input  logic [1:0]   pbr2_kind,

  // Packet-buffer read 3
  input  logic         pbr3_valid,
  output logic         pbr3_ready,
  input  logic [255:0] pbr3_data,
  input  logic [2:0]   pbr3_slice,
  input  logic [4:0]   pbr3_thread,
  input  logic [2:0]   pbr3_line,
  input  logic [1:0]   pbr3_kind,

  // Write-back 0
  output logic         pbw0_valid,
  input  logic         pbw0_ready,
  output logic [255:0] pbw0_data,
  output logic [23:0]  pbw0_addr,
  output logic [31:0]  pbw0_mask,

  // Write-back 1
  output logic         pbw1_valid,
  input  logic         pbw1_ready,
  output logic [255:0] pbw1_data,
  output logic [23:0]  pbw1_addr,
  output logic [31:0]  pbw1_mask,

  // Write-back 2
  output logic         pbw2_valid,
  input  logic         pbw2_ready,
  output logic [255:0] pbw2_data,
  output logic [23:0]  pbw2_addr,
  output logic [31:0]  pbw2_mask,

  // Write-back 3
  output logic         pbw3_valid,
  input  logic         pbw3_ready,
  output logic [255:0] pbw3_data,
  output logic [23:0]  pbw3_addr,
  output logic [31:0]  pbw3_mask,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  localparam int DATA_BITS = 8 * LINE_BYTES;
  localparam int FILL_BITS = DATA_BITS + 13;
  localparam int COMMIT_BITS = DATA_BITS + LINE_BYTES + 32;
  localparam int STAGE_BITS = COMMIT_BITS - 3;

  // Resets and configuration
  logic       core_reset;
  logic       axi_clk;
  logic       axi_reset;
  logic [7:0] slice_reset;
  logic [3:0] group_reset;
  logic [2:0] column_reset;
  logic       west_reset;
  logic [7:0] slice_enable;
  logic [7:0] pipe_enable;

  // Events
  logic [7:0] evt_request;
  logic [7:0] evt_line;
  logic [7:0] evt_drop;
  logic [7:0] slice_evt_line;
  logic [7:0] slice_evt_drop;
  logic [3:0] evt_wback;
  logic [7:0] count_request;
  logic [7:0] count_line;
  logic [7:0] count_drop;
  logic [3:0] count_wback;

  // Slice thread ports
  logic [7:0]                 slice_req_valid;
  logic [7:0]                 slice_req_ready;
  logic [7:0][2:0]            slice_req_op;
  logic [7:0][4:0]            slice_req_thread;
  logic [7:0][7:0]            slice_req_offset;
  logic [7:0][DATA_BITS-1:0]  slice_req_data;
  logic [7:0][LINE_BYTES-1:0] slice_req_mask;
  logic [7:0]                 slice_rsp_valid;
  logic [7:0]                 slice_rsp_ready;
  logic [7:0][DATA_BITS-1:0]  slice_rsp_data;
  logic [7:0][1:0]            slice_rsp_status;
  logic [7:0][4:0]            slice_rsp_thread;
  logic [7:0][2:0]            slice_rsp_op;

  // Slice fill and commit ports
  logic [7:0]                 fill_valid;
  logic [7:0]                 fill_ready;
  logic [7:0][DATA_BITS-1:0]  fill_data;
  logic [7:0][4:0]            fill_thread;
  logic [7:0][2:0]            fill_line;
  logic [7:0][1:0]            fill_kind;
  logic [7:0]                 cmt_valid;
  logic [7:0]                 cmt_ready;
  logic [7:0][DATA_BITS-1:0]  cmt_data;
  logic [7:0][23:0]           cmt_addr;
  logic [7:0][LINE_BYTES-1:0] cmt_mask;
  logic [7:0][4:0]            cmt_thread;
  logic [7:0][3:0]            ack_valid;
  logic [7:0][19:0]           ack_thread;

  // Crossbar sides of the slice port stages
  logic [7:0]                 beat_valid;
  logic [7:0]                 beat_ready;
  logic [7:0][DATA_BITS-1:0]  beat_data;
  logic [7:0][4:0]            beat_thread;
  logic [7:0][2:0]            beat_line;
  logic [7:0][1:0]            beat_kind;
  logic [7:0]                 stage_valid;
  logic [7:0][STAGE_BITS-1:0] stage_line;
  logic [7:0]                 stage_take;
  logic [7:0][3:0]            lane_ack_valid;
  logic [7:0][19:0]           lane_ack_thread;

  // Packet-buffer port stages
  logic [3:0]                  read_valid;
  logic [3:0][FILL_BITS-1:0]   read_beat;
  logic [3:0][2:0]             read_slice;
  logic [3:0]                  read_pop;
  logic [3:0]                  write_push;
  logic [3:0][COMMIT_BITS-1:0] write_line;
  logic [3:0]                  write_claim;
  logic [3:0]                  write_room_next;
  logic [3:0]                  port_ack_valid;
  logic [3:0][2:0]             port_ack_slice;
  logic [3:0][4:0]             port_ack_thread;

  // Scan chains through the slices
  logic [8:0][3:0] scan_chain;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .reset_n   (axi_rst_n),
    .test_mode (test_mode),
    .reset     (axi_reset)
  );

  // Reset, configuration and event pipelines
  strip_pipeline u_strip (
    .clk              (clk),
    .core_reset       (core_reset),
    .slice_enable     (slice_enable),
    .slice_reset      (slice_reset),
    .group_reset      (group_reset),
    .column_reset     (column_reset),
    .west_reset       (west_reset),
    .pipe_enable      (pipe_enable),
    .evt_request      (evt_request),
    .evt_line         (evt_line),
    .evt_drop         (evt_drop),
    .evt_wback        (evt_wback),
    .count_request    (count_request),
    .count_line       (count_line),
    .count_drop       (count_drop),
    .count_wback      (count_wback)
  );

  // AXI4-Lite registers and counters
  axil_regs u_axil_regs (
    .clk           (clk),
    .axi_clken     (axi_clken),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .axi_clk       (axi_clk),
    .axi_reset     (axi_reset),
    .west_reset    (west_reset),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .slice_enable  (slice_enable),
    .count_request (count_request),
    .count_line    (count_line),
    .count_drop    (count_drop),
    .count_wback   (count_wback)
  );

  // Thread port stages, one above each slice
  thr_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_thr_pipe0 (
    .clk              (clk),
    .reset            (slice_reset[0]),
    .enable           (pipe_enable[0]),
    .req_valid        (thr0_req_valid),
    .req_ready        (thr0_req_ready),
    .req_op           (thr0_req_op),
    .req_thread       (thr0_req_thread),
    .req_offset       (thr0_req_offset),
    .req_data         (thr0_req_data),
    .req_mask         (thr0_req_mask),
    .rsp_valid        (thr0_rsp_valid),
    .rsp_ready        (thr0_rsp_ready),
    .rsp_data         (thr0_rsp_data),
    .rsp_status       (thr0_rsp_status),
    .rsp_thread       (thr0_rsp_thread),
    .rsp_op           (thr0_rsp_op),
    .slice_req_valid  (slice_req_valid[0]),
    .slice_req_ready  (slice_req_ready[0]),
    .slice_req_op     (slice_req_op[0]),
    .slice_req_thread (slice_req_thread[0]),
    .slice_req_offset (slice_req_offset[0]),
    .slice_req_data   (slice_req_data[0]),
    .slice_req_mask   (slice_req_mask[0]),
    .slice_rsp_valid  (slice_rsp_valid[0]),
    .slice_rsp_ready  (slice_rsp_ready[0]),
    .slice_rsp_data   (slice_rsp_data[0]),
    .slice_rsp_status (slice_rsp_status[0]),
    .slice_rsp_thread (slice_rsp_thread[0]),
    .slice_rsp_op     (slice_rsp_op[0]),
    .evt_request      (evt_request[0])
  );

  thr_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_thr_pipe1 (
    .clk              (clk),
    .reset            (slice_reset[1]),
    .enable           (pipe_enable[1]),
    .req_valid        (thr1_req_valid),
    .req_ready        (thr1_req_ready),
    .req_op           (thr1_req_op),
    .req_thread       (thr1_req_thread),
    .req_offset       (thr1_req_offset),
    .req_data         (thr1_req_data),
    .req_mask         (thr1_req_mask),
    .rsp_valid        (thr1_rsp_valid),
    .rsp_ready        (thr1_rsp_ready),
    .rsp_data         (thr1_rsp_data),
    .rsp_status       (thr1_rsp_status),
    .rsp_thread       (thr1_rsp_thread),
    .rsp_op           (thr1_rsp_op),
    .slice_req_valid  (slice_req_valid[1]),
    .slice_req_ready  (slice_req_ready[1]),
    .slice_req_op     (slice_req_op[1]),
    .slice_req_thread (slice_req_thread[1]),
    .slice_req_offset (slice_req_offset[1]),
    .slice_req_data   (slice_req_data[1]),
    .slice_req_mask   (slice_req_mask[1]),
    .slice_rsp_valid  (slice_rsp_valid[1]),
    .slice_rsp_ready  (slice_rsp_ready[1]),
    .slice_rsp_data   (slice_rsp_data[1]),
    .slice_rsp_status (slice_rsp_status[1]),
    .slice_rsp_thread (slice_rsp_thread[1]),
    .slice_rsp_op     (slice_rsp_op[1]),
    .evt_request      (evt_request[1])
  );

  thr_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_thr_pipe2 (
    .clk              (clk),
    .reset            (slice_reset[2]),
    .enable           (pipe_enable[2]),
    .req_valid        (thr2_req_valid),
    .req_ready        (thr2_req_ready),
    .req_op           (thr2_req_op),
    .req_thread       (thr2_req_thread),
    .req_offset       (thr2_req_offset),
    .req_data         (thr2_req_data),
    .req_mask         (thr2_req_mask),
    .rsp_valid        (thr2_rsp_valid),
    .rsp_ready        (thr2_rsp_ready),
    .rsp_data         (thr2_rsp_data),
    .rsp_status       (thr2_rsp_status),
    .rsp_thread       (thr2_rsp_thread),
    .rsp_op           (thr2_rsp_op),
    .slice_req_valid  (slice_req_valid[2]),
    .slice_req_ready  (slice_req_ready[2]),
    .slice_req_op     (slice_req_op[2]),
    .slice_req_thread (slice_req_thread[2]),
    .slice_req_offset (slice_req_offset[2]),
    .slice_req_data   (slice_req_data[2]),
    .slice_req_mask   (slice_req_mask[2]),
    .slice_rsp_valid  (slice_rsp_valid[2]),
    .slice_rsp_ready  (slice_rsp_ready[2]),
    .slice_rsp_data   (slice_rsp_data[2]),
    .slice_rsp_status (slice_rsp_status[2]),
    .slice_rsp_thread (slice_rsp_thread[2]),
    .slice_rsp_op     (slice_rsp_op[2]),
    .evt_request      (evt_request[2])
  );

  thr_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_thr_pipe3 (
    .clk              (clk),
    .reset            (slice_reset[3]),
    .enable           (pipe_enable[3]),
    .req_valid        (thr3_req_valid),
    .req_ready        (thr3_req_ready),
    .req_op           (thr3_req_op),
    .req_thread       (thr3_req_thread),
    .req_offset       (thr3_req_offset),
    .req_data         (thr3_req_data),
    .req_mask         (thr3_req_mask),
    .rsp_valid        (thr3_rsp_valid),
    .rsp_ready        (thr3_rsp_ready),
    .rsp_data         (thr3_rsp_data),
    .rsp_status       (thr3_rsp_status),
    .rsp_thread       (thr3_rsp_thread),
    .rsp_op           (thr3_rsp_op),
    .slice_req_valid  (slice_req_valid[3]),
    .slice_req_ready  (slice_req_ready[3]),
    .slice_req_op     (slice_req_op[3]),
    .slice_req_thread (slice_req_thread[3]),
    .slice_req_offset (slice_req_offset[3]),
    .slice_req_data   (slice_req_data[3]),
    .slice_req_mask   (slice_req_mask[3]),
    .slice_rsp_valid  (slice_rsp_valid[3]),
    .slice_rsp_ready  (slice_rsp_ready[3]),
    .slice_rsp_data   (slice_rsp_data[3]),
    .slice_rsp_status (slice_rsp_status[3]),
    .slice_rsp_thread (slice_rsp_thread[3]),
    .slice_rsp_op     (slice_rsp_op[3]),
    .evt_request      (evt_request[3])
  );

  thr_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_thr_pipe4 (
    .clk              (clk),
    .reset            (slice_reset[4]),
    .enable           (pipe_enable[4]),
    .req_valid        (thr4_req_valid),
    .req_ready        (thr4_req_ready),
    .req_op           (thr4_req_op),
    .req_thread       (thr4_req_thread),
    .req_offset       (thr4_req_offset),
    .req_data         (thr4_req_data),
    .req_mask         (thr4_req_mask),
    .rsp_valid        (thr4_rsp_valid),
    .rsp_ready        (thr4_rsp_ready),
    .rsp_data         (thr4_rsp_data),
    .rsp_status       (thr4_rsp_status),
    .rsp_thread       (thr4_rsp_thread),
    .rsp_op           (thr4_rsp_op),
    .slice_req_valid  (slice_req_valid[4]),
    .slice_req_ready  (slice_req_ready[4]),
    .slice_req_op     (slice_req_op[4]),
    .slice_req_thread (slice_req_thread[4]),
    .slice_req_offset (slice_req_offset[4]),
    .slice_req_data   (slice_req_data[4]),
    .slice_req_mask   (slice_req_mask[4]),
    .slice_rsp_valid  (slice_rsp_valid[4]),
    .slice_rsp_ready  (slice_rsp_ready[4]),
    .slice_rsp_data   (slice_rsp_data[4]),
    .slice_rsp_status (slice_rsp_status[4]),
    .slice_rsp_thread (slice_rsp_thread[4]),
    .slice_rsp_op     (slice_rsp_op[4]),
    .evt_request      (evt_request[4])
  );

  thr_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_thr_pipe5 (
    .clk              (clk),
    .reset            (slice_reset[5]),
    .enable           (pipe_enable[5]),
    .req_valid        (thr5_req_valid),
    .req_ready        (thr5_req_ready),
    .req_op           (thr5_req_op),
    .req_thread       (thr5_req_thread),
    .req_offset       (thr5_req_offset),
    .req_data         (thr5_req_data),
    .req_mask         (thr5_req_mask),
    .rsp_valid        (thr5_rsp_valid),
    .rsp_ready        (thr5_rsp_ready),
    .rsp_data         (thr5_rsp_data),
    .rsp_status       (thr5_rsp_status),
    .rsp_thread       (thr5_rsp_thread),
    .rsp_op           (thr5_rsp_op),
    .slice_req_valid  (slice_req_valid[5]),
    .slice_req_ready  (slice_req_ready[5]),
    .slice_req_op     (slice_req_op[5]),
    .slice_req_thread (slice_req_thread[5]),
    .slice_req_offset (slice_req_offset[5]),
    .slice_req_data   (slice_req_data[5]),
    .slice_req_mask   (slice_req_mask[5]),
    .slice_rsp_valid  (slice_rsp_valid[5]),
    .slice_rsp_ready  (slice_rsp_ready[5]),
    .slice_rsp_data   (slice_rsp_data[5]),
    .slice_rsp_status (slice_rsp_status[5]),
    .slice_rsp_thread (slice_rsp_thread[5]),
    .slice_rsp_op     (slice_rsp_op[5]),
    .evt_request      (evt_request[5])
  );

  thr_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_thr_pipe6 (
    .clk              (clk),
    .reset            (slice_reset[6]),
    .enable           (pipe_enable[6]),
    .req_valid        (thr6_req_valid),
    .req_ready        (thr6_req_ready),
    .req_op           (thr6_req_op),
    .req_thread       (thr6_req_thread),
    .req_offset       (thr6_req_offset),
    .req_data         (thr6_req_data),
    .req_mask         (thr6_req_mask),
    .rsp_valid        (thr6_rsp_valid),
    .rsp_ready        (thr6_rsp_ready),
    .rsp_data         (thr6_rsp_data),
    .rsp_status       (thr6_rsp_status),
    .rsp_thread       (thr6_rsp_thread),
    .rsp_op           (thr6_rsp_op),
    .slice_req_valid  (slice_req_valid[6]),
    .slice_req_ready  (slice_req_ready[6]),
    .slice_req_op     (slice_req_op[6]),
    .slice_req_thread (slice_req_thread[6]),
    .slice_req_offset (slice_req_offset[6]),
    .slice_req_data   (slice_req_data[6]),
    .slice_req_mask   (slice_req_mask[6]),
    .slice_rsp_valid  (slice_rsp_valid[6]),
    .slice_rsp_ready  (slice_rsp_ready[6]),
    .slice_rsp_data   (slice_rsp_data[6]),
    .slice_rsp_status (slice_rsp_status[6]),
    .slice_rsp_thread (slice_rsp_thread[6]),
    .slice_rsp_op     (slice_rsp_op[6]),
    .evt_request      (evt_request[6])
  );

  thr_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_thr_pipe7 (
    .clk              (clk),
    .reset            (slice_reset[7]),
    .enable           (pipe_enable[7]),
    .req_valid        (thr7_req_valid),
    .req_ready        (thr7_req_ready),
    .req_op           (thr7_req_op),
    .req_thread       (thr7_req_thread),
    .req_offset       (thr7_req_offset),
    .req_data         (thr7_req_data),
    .req_mask         (thr7_req_mask),
    .rsp_valid        (thr7_rsp_valid),
    .rsp_ready        (thr7_rsp_ready),
    .rsp_data         (thr7_rsp_data),
    .rsp_status       (thr7_rsp_status),
    .rsp_thread       (thr7_rsp_thread),
    .rsp_op           (thr7_rsp_op),
    .slice_req_valid  (slice_req_valid[7]),
    .slice_req_ready  (slice_req_ready[7]),
    .slice_req_op     (slice_req_op[7]),
    .slice_req_thread (slice_req_thread[7]),
    .slice_req_offset (slice_req_offset[7]),
    .slice_req_data   (slice_req_data[7]),
    .slice_req_mask   (slice_req_mask[7]),
    .slice_rsp_valid  (slice_rsp_valid[7]),
    .slice_rsp_ready  (slice_rsp_ready[7]),
    .slice_rsp_data   (slice_rsp_data[7]),
    .slice_rsp_status (slice_rsp_status[7]),
    .slice_rsp_thread (slice_rsp_thread[7]),
    .slice_rsp_op     (slice_rsp_op[7]),
    .evt_request      (evt_request[7])
  );

  // Slices, west to east. Their scan ports are chained in this order. CTRL.slice_enable closes only
  // the thread-port stage, and each slice is held enabled so that it takes every request that the
  // stage has already accepted.
  assign scan_chain[0] = scan_in[3:0];

  hdr_slice u_slice0 (
    .clk         (clk),
    .reset       (slice_reset[0]),
    .cfg_enable  (1'b1),
    .req_valid   (slice_req_valid[0]),
    .req_ready   (slice_req_ready[0]),
    .req_op      (slice_req_op[0]),
    .req_thread  (slice_req_thread[0]),
    .req_offset  (slice_req_offset[0]),
    .req_data    (slice_req_data[0]),
    .req_mask    (slice_req_mask[0]),
    .rsp_valid   (slice_rsp_valid[0]),
    .rsp_ready   (slice_rsp_ready[0]),
    .rsp_data    (slice_rsp_data[0]),
    .rsp_status  (slice_rsp_status[0]),
    .rsp_thread  (slice_rsp_thread[0]),
    .rsp_op      (slice_rsp_op[0]),
    .fill_valid  (fill_valid[0]),
    .fill_ready  (fill_ready[0]),
    .fill_data   (fill_data[0]),
    .fill_thread (fill_thread[0]),
    .fill_line   (fill_line[0]),
    .fill_kind   (fill_kind[0]),
    .cmt_valid   (cmt_valid[0]),
    .cmt_ready   (cmt_ready[0]),
    .cmt_data    (cmt_data[0]),
    .cmt_addr    (cmt_addr[0]),
    .cmt_mask    (cmt_mask[0]),
    .cmt_thread  (cmt_thread[0]),
    .ack_valid   (ack_valid[0]),
    .ack_thread  (ack_thread[0]),
    .evt_request (),
    .evt_line    (slice_evt_line[0]),
    .evt_drop    (slice_evt_drop[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_chain[0]),
    .scan_out    (scan_chain[1])
  );

  hdr_slice u_slice1 (
    .clk         (clk),
    .reset       (slice_reset[1]),
    .cfg_enable  (1'b1),
    .req_valid   (slice_req_valid[1]),
    .req_ready   (slice_req_ready[1]),
    .req_op      (slice_req_op[1]),
    .req_thread  (slice_req_thread[1]),
    .req_offset  (slice_req_offset[1]),
    .req_data    (slice_req_data[1]),
    .req_mask    (slice_req_mask[1]),
    .rsp_valid   (slice_rsp_valid[1]),
    .rsp_ready   (slice_rsp_ready[1]),
    .rsp_data    (slice_rsp_data[1]),
    .rsp_status  (slice_rsp_status[1]),
    .rsp_thread  (slice_rsp_thread[1]),
    .rsp_op      (slice_rsp_op[1]),
    .fill_valid  (fill_valid[1]),
    .fill_ready  (fill_ready[1]),
    .fill_data   (fill_data[1]),
    .fill_thread (fill_thread[1]),
    .fill_line   (fill_line[1]),
    .fill_kind   (fill_kind[1]),
    .cmt_valid   (cmt_valid[1]),
    .cmt_ready   (cmt_ready[1]),
    .cmt_data    (cmt_data[1]),
    .cmt_addr    (cmt_addr[1]),
    .cmt_mask    (cmt_mask[1]),
    .cmt_thread  (cmt_thread[1]),
    .ack_valid   (ack_valid[1]),
    .ack_thread  (ack_thread[1]),
    .evt_request (),
    .evt_line    (slice_evt_line[1]),
    .evt_drop    (slice_evt_drop[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_chain[1]),
    .scan_out    (scan_chain[2])
  );

  hdr_slice u_slice2 (
    .clk         (clk),
    .reset       (slice_reset[2]),
    .cfg_enable  (1'b1),
    .req_valid   (slice_req_valid[2]),
    .req_ready   (slice_req_ready[2]),
    .req_op      (slice_req_op[2]),
    .req_thread  (slice_req_thread[2]),
    .req_offset  (slice_req_offset[2]),
    .req_data    (slice_req_data[2]),
    .req_mask    (slice_req_mask[2]),
    .rsp_valid   (slice_rsp_valid[2]),
    .rsp_ready   (slice_rsp_ready[2]),
    .rsp_data    (slice_rsp_data[2]),
    .rsp_status  (slice_rsp_status[2]),
    .rsp_thread  (slice_rsp_thread[2]),
    .rsp_op      (slice_rsp_op[2]),
    .fill_valid  (fill_valid[2]),
    .fill_ready  (fill_ready[2]),
    .fill_data   (fill_data[2]),
    .fill_thread (fill_thread[2]),
    .fill_line   (fill_line[2]),
    .fill_kind   (fill_kind[2]),
    .cmt_valid   (cmt_valid[2]),
    .cmt_ready   (cmt_ready[2]),
    .cmt_data    (cmt_data[2]),
    .cmt_addr    (cmt_addr[2]),
    .cmt_mask    (cmt_mask[2]),
    .cmt_thread  (cmt_thread[2]),
    .ack_valid   (ack_valid[2]),
    .ack_thread  (ack_thread[2]),
    .evt_request (),
    .evt_line    (slice_evt_line[2]),
    .evt_drop    (slice_evt_drop[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_chain[2]),
    .scan_out    (scan_chain[3])
  );

  hdr_slice u_slice3 (
    .clk         (clk),
    .reset       (slice_reset[3]),
    .cfg_enable  (1'b1),
    .req_valid   (slice_req_valid[3]),
    .req_ready   (slice_req_ready[3]),
    .req_op      (slice_req_op[3]),
    .req_thread  (slice_req_thread[3]),
    .req_offset  (slice_req_offset[3]),
    .req_data    (slice_req_data[3]),
    .req_mask    (slice_req_mask[3]),
    .rsp_valid   (slice_rsp_valid[3]),
    .rsp_ready   (slice_rsp_ready[3]),
    .rsp_data    (slice_rsp_data[3]),
    .rsp_status  (slice_rsp_status[3]),
    .rsp_thread  (slice_rsp_thread[3]),
    .rsp_op      (slice_rsp_op[3]),
    .fill_valid  (fill_valid[3]),
    .fill_ready  (fill_ready[3]),
    .fill_data   (fill_data[3]),
    .fill_thread (fill_thread[3]),
    .fill_line   (fill_line[3]),
    .fill_kind   (fill_kind[3]),
    .cmt_valid   (cmt_valid[3]),
    .cmt_ready   (cmt_ready[3]),
    .cmt_data    (cmt_data[3]),
    .cmt_addr    (cmt_addr[3]),
    .cmt_mask    (cmt_mask[3]),
    .cmt_thread  (cmt_thread[3]),
    .ack_valid   (ack_valid[3]),
    .ack_thread  (ack_thread[3]),
    .evt_request (),
    .evt_line    (slice_evt_line[3]),
    .evt_drop    (slice_evt_drop[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_chain[3]),
    .scan_out    (scan_chain[4])
  );

  hdr_slice u_slice4 (
    .clk         (clk),
    .reset       (slice_reset[4]),
    .cfg_enable  (1'b1),
    .req_valid   (slice_req_valid[4]),
    .req_ready   (slice_req_ready[4]),
    .req_op      (slice_req_op[4]),
    .req_thread  (slice_req_thread[4]),
    .req_offset  (slice_req_offset[4]),
    .req_data    (slice_req_data[4]),
    .req_mask    (slice_req_mask[4]),
    .rsp_valid   (slice_rsp_valid[4]),
    .rsp_ready   (slice_rsp_ready[4]),
    .rsp_data    (slice_rsp_data[4]),
    .rsp_status  (slice_rsp_status[4]),
    .rsp_thread  (slice_rsp_thread[4]),
    .rsp_op      (slice_rsp_op[4]),
    .fill_valid  (fill_valid[4]),
    .fill_ready  (fill_ready[4]),
    .fill_data   (fill_data[4]),
    .fill_thread (fill_thread[4]),
    .fill_line   (fill_line[4]),
    .fill_kind   (fill_kind[4]),
    .cmt_valid   (cmt_valid[4]),
    .cmt_ready   (cmt_ready[4]),
    .cmt_data    (cmt_data[4]),
    .cmt_addr    (cmt_addr[4]),
    .cmt_mask    (cmt_mask[4]),
    .cmt_thread  (cmt_thread[4]),
    .ack_valid   (ack_valid[4]),
    .ack_thread  (ack_thread[4]),
    .evt_request (),
    .evt_line    (slice_evt_line[4]),
    .evt_drop    (slice_evt_drop[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_chain[4]),
    .scan_out    (scan_chain[5])
  );

  hdr_slice u_slice5 (
    .clk         (clk),
    .reset       (slice_reset[5]),
    .cfg_enable  (1'b1),
    .req_valid   (slice_req_valid[5]),
    .req_ready   (slice_req_ready[5]),
    .req_op      (slice_req_op[5]),
    .req_thread  (slice_req_thread[5]),
    .req_offset  (slice_req_offset[5]),
    .req_data    (slice_req_data[5]),
    .req_mask    (slice_req_mask[5]),
    .rsp_valid   (slice_rsp_valid[5]),
    .rsp_ready   (slice_rsp_ready[5]),
    .rsp_data    (slice_rsp_data[5]),
    .rsp_status  (slice_rsp_status[5]),
    .rsp_thread  (slice_rsp_thread[5]),
    .rsp_op      (slice_rsp_op[5]),
    .fill_valid  (fill_valid[5]),
    .fill_ready  (fill_ready[5]),
    .fill_data   (fill_data[5]),
    .fill_thread (fill_thread[5]),
    .fill_line   (fill_line[5]),
    .fill_kind   (fill_kind[5]),
    .cmt_valid   (cmt_valid[5]),
    .cmt_ready   (cmt_ready[5]),
    .cmt_data    (cmt_data[5]),
    .cmt_addr    (cmt_addr[5]),
    .cmt_mask    (cmt_mask[5]),
    .cmt_thread  (cmt_thread[5]),
    .ack_valid   (ack_valid[5]),
    .ack_thread  (ack_thread[5]),
    .evt_request (),
    .evt_line    (slice_evt_line[5]),
    .evt_drop    (slice_evt_drop[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_chain[5]),
    .scan_out    (scan_chain[6])
  );

  hdr_slice u_slice6 (
    .clk         (clk),
    .reset       (slice_reset[6]),
    .cfg_enable  (1'b1),
    .req_valid   (slice_req_valid[6]),
    .req_ready   (slice_req_ready[6]),
    .req_op      (slice_req_op[6]),
    .req_thread  (slice_req_thread[6]),
    .req_offset  (slice_req_offset[6]),
    .req_data    (slice_req_data[6]),
    .req_mask    (slice_req_mask[6]),
    .rsp_valid   (slice_rsp_valid[6]),
    .rsp_ready   (slice_rsp_ready[6]),
    .rsp_data    (slice_rsp_data[6]),
    .rsp_status  (slice_rsp_status[6]),
    .rsp_thread  (slice_rsp_thread[6]),
    .rsp_op      (slice_rsp_op[6]),
    .fill_valid  (fill_valid[6]),
    .fill_ready  (fill_ready[6]),
    .fill_data   (fill_data[6]),
    .fill_thread (fill_thread[6]),
    .fill_line   (fill_line[6]),
    .fill_kind   (fill_kind[6]),
    .cmt_valid   (cmt_valid[6]),
    .cmt_ready   (cmt_ready[6]),
    .cmt_data    (cmt_data[6]),
    .cmt_addr    (cmt_addr[6]),
    .cmt_mask    (cmt_mask[6]),
    .cmt_thread  (cmt_thread[6]),
    .ack_valid   (ack_valid[6]),
    .ack_thread  (ack_thread[6]),
    .evt_request (),
    .evt_line    (slice_evt_line[6]),
    .evt_drop    (slice_evt_drop[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_chain[6]),
    .scan_out    (scan_chain[7])
  );

  hdr_slice u_slice7 (
    .clk         (clk),
    .reset       (slice_reset[7]),
    .cfg_enable  (1'b1),
    .req_valid   (slice_req_valid[7]),
    .req_ready   (slice_req_ready[7]),
    .req_op      (slice_req_op[7]),
    .req_thread  (slice_req_thread[7]),
    .req_offset  (slice_req_offset[7]),
    .req_data    (slice_req_data[7]),
    .req_mask    (slice_req_mask[7]),
    .rsp_valid   (slice_rsp_valid[7]),
    .rsp_ready   (slice_rsp_ready[7]),
    .rsp_data    (slice_rsp_data[7]),
    .rsp_status  (slice_rsp_status[7]),
    .rsp_thread  (slice_rsp_thread[7]),
    .rsp_op      (slice_rsp_op[7]),
    .fill_valid  (fill_valid[7]),
    .fill_ready  (fill_ready[7]),
    .fill_data   (fill_data[7]),
    .fill_thread (fill_thread[7]),
    .fill_line   (fill_line[7]),
    .fill_kind   (fill_kind[7]),
    .cmt_valid   (cmt_valid[7]),
    .cmt_ready   (cmt_ready[7]),
    .cmt_data    (cmt_data[7]),
    .cmt_addr    (cmt_addr[7]),
    .cmt_mask    (cmt_mask[7]),
    .cmt_thread  (cmt_thread[7]),
    .ack_valid   (ack_valid[7]),
    .ack_thread  (ack_thread[7]),
    .evt_request (),
    .evt_line    (slice_evt_line[7]),
    .evt_drop    (slice_evt_drop[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_chain[7]),
    .scan_out    (scan_chain[8])
  );

  // The top's own chains are stitched in the layout flow
  assign scan_out = {4'b0000, scan_chain[8]};

  // Fill, commit and acknowledgement stages under each slice
  slice_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_slice_pipe0 (
    .clk             (clk),
    .reset           (slice_reset[0]),
    .cmt_valid       (cmt_valid[0]),
    .cmt_ready       (cmt_ready[0]),
    .cmt_data        (cmt_data[0]),
    .cmt_addr        (cmt_addr[0]),
    .cmt_mask        (cmt_mask[0]),
    .cmt_thread      (cmt_thread[0]),
    .line_valid      (stage_valid[0]),
    .line_data       (stage_line[0]),
    .line_take       (stage_take[0]),
    .beat_valid      (beat_valid[0]),
    .beat_ready      (beat_ready[0]),
    .beat_data       ({beat_kind[0], beat_line[0], beat_thread[0], beat_data[0]}),
    .fill_valid      (fill_valid[0]),
    .fill_ready      (fill_ready[0]),
    .fill_data       (fill_data[0]),
    .fill_thread     (fill_thread[0]),
    .fill_line       (fill_line[0]),
    .fill_kind       (fill_kind[0]),
    .lane_ack_valid  (lane_ack_valid[0]),
    .lane_ack_thread (lane_ack_thread[0]),
    .ack_valid       (ack_valid[0]),
    .ack_thread      (ack_thread[0]),
    .slice_evt_line  (slice_evt_line[0]),
    .slice_evt_drop  (slice_evt_drop[0]),
    .evt_line        (evt_line[0]),
    .evt_drop        (evt_drop[0])
  );

  slice_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_slice_pipe1 (
    .clk             (clk),
    .reset           (slice_reset[1]),
    .cmt_valid       (cmt_valid[1]),
    .cmt_ready       (cmt_ready[1]),
    .cmt_data        (cmt_data[1]),
    .cmt_addr        (cmt_addr[1]),
    .cmt_mask        (cmt_mask[1]),
    .cmt_thread      (cmt_thread[1]),
    .line_valid      (stage_valid[1]),
    .line_data       (stage_line[1]),
    .line_take       (stage_take[1]),
    .beat_valid      (beat_valid[1]),
    .beat_ready      (beat_ready[1]),
    .beat_data       ({beat_kind[1], beat_line[1], beat_thread[1], beat_data[1]}),
    .fill_valid      (fill_valid[1]),
    .fill_ready      (fill_ready[1]),
    .fill_data       (fill_data[1]),
    .fill_thread     (fill_thread[1]),
    .fill_line       (fill_line[1]),
    .fill_kind       (fill_kind[1]),
    .lane_ack_valid  (lane_ack_valid[1]),
    .lane_ack_thread (lane_ack_thread[1]),
    .ack_valid       (ack_valid[1]),
    .ack_thread      (ack_thread[1]),
    .slice_evt_line  (slice_evt_line[1]),
    .slice_evt_drop  (slice_evt_drop[1]),
    .evt_line        (evt_line[1]),
    .evt_drop        (evt_drop[1])
  );

  slice_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_slice_pipe2 (
    .clk             (clk),
    .reset           (slice_reset[2]),
    .cmt_valid       (cmt_valid[2]),
    .cmt_ready       (cmt_ready[2]),
    .cmt_data        (cmt_data[2]),
    .cmt_addr        (cmt_addr[2]),
    .cmt_mask        (cmt_mask[2]),
    .cmt_thread      (cmt_thread[2]),
    .line_valid      (stage_valid[2]),
    .line_data       (stage_line[2]),
    .line_take       (stage_take[2]),
    .beat_valid      (beat_valid[2]),
    .beat_ready      (beat_ready[2]),
    .beat_data       ({beat_kind[2], beat_line[2], beat_thread[2], beat_data[2]}),
    .fill_valid      (fill_valid[2]),
    .fill_ready      (fill_ready[2]),
    .fill_data       (fill_data[2]),
    .fill_thread     (fill_thread[2]),
    .fill_line       (fill_line[2]),
    .fill_kind       (fill_kind[2]),
    .lane_ack_valid  (lane_ack_valid[2]),
    .lane_ack_thread (lane_ack_thread[2]),
    .ack_valid       (ack_valid[2]),
    .ack_thread      (ack_thread[2]),
    .slice_evt_line  (slice_evt_line[2]),
    .slice_evt_drop  (slice_evt_drop[2]),
    .evt_line        (evt_line[2]),
    .evt_drop        (evt_drop[2])
  );

  slice_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_slice_pipe3 (
    .clk             (clk),
    .reset           (slice_reset[3]),
    .cmt_valid       (cmt_valid[3]),
    .cmt_ready       (cmt_ready[3]),
    .cmt_data        (cmt_data[3]),
    .cmt_addr        (cmt_addr[3]),
    .cmt_mask        (cmt_mask[3]),
    .cmt_thread      (cmt_thread[3]),
    .line_valid      (stage_valid[3]),
    .line_data       (stage_line[3]),
    .line_take       (stage_take[3]),
    .beat_valid      (beat_valid[3]),
    .beat_ready      (beat_ready[3]),
    .beat_data       ({beat_kind[3], beat_line[3], beat_thread[3], beat_data[3]}),
    .fill_valid      (fill_valid[3]),
    .fill_ready      (fill_ready[3]),
    .fill_data       (fill_data[3]),
    .fill_thread     (fill_thread[3]),
    .fill_line       (fill_line[3]),
    .fill_kind       (fill_kind[3]),
    .lane_ack_valid  (lane_ack_valid[3]),
    .lane_ack_thread (lane_ack_thread[3]),
    .ack_valid       (ack_valid[3]),
    .ack_thread      (ack_thread[3]),
    .slice_evt_line  (slice_evt_line[3]),
    .slice_evt_drop  (slice_evt_drop[3]),
    .evt_line        (evt_line[3]),
    .evt_drop        (evt_drop[3])
  );

  slice_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_slice_pipe4 (
    .clk             (clk),
    .reset           (slice_reset[4]),
    .cmt_valid       (cmt_valid[4]),
    .cmt_ready       (cmt_ready[4]),
    .cmt_data        (cmt_data[4]),
    .cmt_addr        (cmt_addr[4]),
    .cmt_mask        (cmt_mask[4]),
    .cmt_thread      (cmt_thread[4]),
    .line_valid      (stage_valid[4]),
    .line_data       (stage_line[4]),
    .line_take       (stage_take[4]),
    .beat_valid      (beat_valid[4]),
    .beat_ready      (beat_ready[4]),
    .beat_data       ({beat_kind[4], beat_line[4], beat_thread[4], beat_data[4]}),
    .fill_valid      (fill_valid[4]),
    .fill_ready      (fill_ready[4]),
    .fill_data       (fill_data[4]),
    .fill_thread     (fill_thread[4]),
    .fill_line       (fill_line[4]),
    .fill_kind       (fill_kind[4]),
    .lane_ack_valid  (lane_ack_valid[4]),
    .lane_ack_thread (lane_ack_thread[4]),
    .ack_valid       (ack_valid[4]),
    .ack_thread      (ack_thread[4]),
    .slice_evt_line  (slice_evt_line[4]),
    .slice_evt_drop  (slice_evt_drop[4]),
    .evt_line        (evt_line[4]),
    .evt_drop        (evt_drop[4])
  );

  slice_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_slice_pipe5 (
    .clk             (clk),
    .reset           (slice_reset[5]),
    .cmt_valid       (cmt_valid[5]),
    .cmt_ready       (cmt_ready[5]),
    .cmt_data        (cmt_data[5]),
    .cmt_addr        (cmt_addr[5]),
    .cmt_mask        (cmt_mask[5]),
    .cmt_thread      (cmt_thread[5]),
    .line_valid      (stage_valid[5]),
    .line_data       (stage_line[5]),
    .line_take       (stage_take[5]),
    .beat_valid      (beat_valid[5]),
    .beat_ready      (beat_ready[5]),
    .beat_data       ({beat_kind[5], beat_line[5], beat_thread[5], beat_data[5]}),
    .fill_valid      (fill_valid[5]),
    .fill_ready      (fill_ready[5]),
    .fill_data       (fill_data[5]),
    .fill_thread     (fill_thread[5]),
    .fill_line       (fill_line[5]),
    .fill_kind       (fill_kind[5]),
    .lane_ack_valid  (lane_ack_valid[5]),
    .lane_ack_thread (lane_ack_thread[5]),
    .ack_valid       (ack_valid[5]),
    .ack_thread      (ack_thread[5]),
    .slice_evt_line  (slice_evt_line[5]),
    .slice_evt_drop  (slice_evt_drop[5]),
    .evt_line        (evt_line[5]),
    .evt_drop        (evt_drop[5])
  );

  slice_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_slice_pipe6 (
    .clk             (clk),
    .reset           (slice_reset[6]),
    .cmt_valid       (cmt_valid[6]),
    .cmt_ready       (cmt_ready[6]),
    .cmt_data        (cmt_data[6]),
    .cmt_addr        (cmt_addr[6]),
    .cmt_mask        (cmt_mask[6]),
    .cmt_thread      (cmt_thread[6]),
    .line_valid      (stage_valid[6]),
    .line_data       (stage_line[6]),
    .line_take       (stage_take[6]),
    .beat_valid      (beat_valid[6]),
    .beat_ready      (beat_ready[6]),
    .beat_data       ({beat_kind[6], beat_line[6], beat_thread[6], beat_data[6]}),
    .fill_valid      (fill_valid[6]),
    .fill_ready      (fill_ready[6]),
    .fill_data       (fill_data[6]),
    .fill_thread     (fill_thread[6]),
    .fill_line       (fill_line[6]),
    .fill_kind       (fill_kind[6]),
    .lane_ack_valid  (lane_ack_valid[6]),
    .lane_ack_thread (lane_ack_thread[6]),
    .ack_valid       (ack_valid[6]),
    .ack_thread      (ack_thread[6]),
    .slice_evt_line  (slice_evt_line[6]),
    .slice_evt_drop  (slice_evt_drop[6]),
    .evt_line        (evt_line[6]),
    .evt_drop        (evt_drop[6])
  );

  slice_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_slice_pipe7 (
    .clk             (clk),
    .reset           (slice_reset[7]),
    .cmt_valid       (cmt_valid[7]),
    .cmt_ready       (cmt_ready[7]),
    .cmt_data        (cmt_data[7]),
    .cmt_addr        (cmt_addr[7]),
    .cmt_mask        (cmt_mask[7]),
    .cmt_thread      (cmt_thread[7]),
    .line_valid      (stage_valid[7]),
    .line_data       (stage_line[7]),
    .line_take       (stage_take[7]),
    .beat_valid      (beat_valid[7]),
    .beat_ready      (beat_ready[7]),
    .beat_data       ({beat_kind[7], beat_line[7], beat_thread[7], beat_data[7]}),
    .fill_valid      (fill_valid[7]),
    .fill_ready      (fill_ready[7]),
    .fill_data       (fill_data[7]),
    .fill_thread     (fill_thread[7]),
    .fill_line       (fill_line[7]),
    .fill_kind       (fill_kind[7]),
    .lane_ack_valid  (lane_ack_valid[7]),
    .lane_ack_thread (lane_ack_thread[7]),
    .ack_valid       (ack_valid[7]),
    .ack_thread      (ack_thread[7]),
    .slice_evt_line  (slice_evt_line[7]),
    .slice_evt_drop  (slice_evt_drop[7]),
    .evt_line        (evt_line[7]),
    .evt_drop        (evt_drop[7])
  );

  // Packet-buffer port stages, one under each pair of slices
  pb_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_pb_pipe0 (
    .clk             (clk),
    .reset           (group_reset[0]),
    .pbr_valid       (pbr0_valid),
    .pbr_ready       (pbr0_ready),
    .pbr_data        (pbr0_data),
    .pbr_slice       (pbr0_slice),
    .pbr_thread      (pbr0_thread),
    .pbr_line        (pbr0_line),
    .pbr_kind        (pbr0_kind),
    .pbw_valid       (pbw0_valid),
    .pbw_ready       (pbw0_ready),
    .pbw_data        (pbw0_data),
    .pbw_addr        (pbw0_addr),
    .pbw_mask        (pbw0_mask),
    .read_valid      (read_valid[0]),
    .read_beat       (read_beat[0]),
    .read_slice      (read_slice[0]),
    .read_pop        (read_pop[0]),
    .write_push      (write_push[0]),
    .write_line      (write_line[0]),
    .write_claim     (write_claim[0]),
    .write_room_next (write_room_next[0]),
    .ack_valid       (port_ack_valid[0]),
    .ack_slice       (port_ack_slice[0]),
    .ack_thread      (port_ack_thread[0]),
    .evt_wback       (evt_wback[0])
  );

  pb_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_pb_pipe1 (
    .clk             (clk),
    .reset           (group_reset[1]),
    .pbr_valid       (pbr1_valid),
    .pbr_ready       (pbr1_ready),
    .pbr_data        (pbr1_data),
    .pbr_slice       (pbr1_slice),
    .pbr_thread      (pbr1_thread),
    .pbr_line        (pbr1_line),
    .pbr_kind        (pbr1_kind),
    .pbw_valid       (pbw1_valid),
    .pbw_ready       (pbw1_ready),
    .pbw_data        (pbw1_data),
    .pbw_addr        (pbw1_addr),
    .pbw_mask        (pbw1_mask),
    .read_valid      (read_valid[1]),
    .read_beat       (read_beat[1]),
    .read_slice      (read_slice[1]),
    .read_pop        (read_pop[1]),
    .write_push      (write_push[1]),
    .write_line      (write_line[1]),
    .write_claim     (write_claim[1]),
    .write_room_next (write_room_next[1]),
    .ack_valid       (port_ack_valid[1]),
    .ack_slice       (port_ack_slice[1]),
    .ack_thread      (port_ack_thread[1]),
    .evt_wback       (evt_wback[1])
  );

  pb_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_pb_pipe2 (
    .clk             (clk),
    .reset           (group_reset[2]),
    .pbr_valid       (pbr2_valid),
    .pbr_ready       (pbr2_ready),
    .pbr_data        (pbr2_data),
    .pbr_slice       (pbr2_slice),
    .pbr_thread      (pbr2_thread),
    .pbr_line        (pbr2_line),
    .pbr_kind        (pbr2_kind),
    .pbw_valid       (pbw2_valid),
    .pbw_ready       (pbw2_ready),
    .pbw_data        (pbw2_data),
    .pbw_addr        (pbw2_addr),
    .pbw_mask        (pbw2_mask),
    .read_valid      (read_valid[2]),
    .read_beat       (read_beat[2]),
    .read_slice      (read_slice[2]),
    .read_pop        (read_pop[2]),
    .write_push      (write_push[2]),
    .write_line      (write_line[2]),
    .write_claim     (write_claim[2]),
    .write_room_next (write_room_next[2]),
    .ack_valid       (port_ack_valid[2]),
    .ack_slice       (port_ack_slice[2]),
    .ack_thread      (port_ack_thread[2]),
    .evt_wback       (evt_wback[2])
  );

  pb_port_pipe #(
    .LINE_BYTES (LINE_BYTES)
  ) u_pb_pipe3 (
    .clk             (clk),
    .reset           (group_reset[3]),
    .pbr_valid       (pbr3_valid),
    .pbr_ready       (pbr3_ready),
    .pbr_data        (pbr3_data),
    .pbr_slice       (pbr3_slice),
    .pbr_thread      (pbr3_thread),
    .pbr_line        (pbr3_line),
    .pbr_kind        (pbr3_kind),
    .pbw_valid       (pbw3_valid),
    .pbw_ready       (pbw3_ready),
    .pbw_data        (pbw3_data),
    .pbw_addr        (pbw3_addr),
    .pbw_mask        (pbw3_mask),
    .read_valid      (read_valid[3]),
    .read_beat       (read_beat[3]),
    .read_slice      (read_slice[3]),
    .read_pop        (read_pop[3]),
    .write_push      (write_push[3]),
    .write_line      (write_line[3]),
    .write_claim     (write_claim[3]),
    .write_room_next (write_room_next[3]),
    .ack_valid       (port_ack_valid[3]),
    .ack_slice       (port_ack_slice[3]),
    .ack_thread      (port_ack_thread[3]),
    .evt_wback       (evt_wback[3])
  );

  // Fill crossbar
  fill_xbar #(
    .LINE_BYTES (LINE_BYTES)
  ) u_fill_xbar (
    .clk          (clk),
    .group_reset  (group_reset),
    .column_reset (column_reset),
    .read_valid   (read_valid),
    .read_beat    (read_beat),
    .read_slice   (read_slice),
    .read_pop     (read_pop),
    .fill_valid   (beat_valid),
    .fill_ready   (beat_ready),
    .fill_data    (beat_data),
    .fill_thread  (beat_thread),
    .fill_line    (beat_line),
    .fill_kind    (beat_kind)
  );

  // Commit crossbar
  commit_xbar #(
    .LINE_BYTES (LINE_BYTES)
  ) u_commit_xbar (
    .clk             (clk),
    .group_reset     (group_reset),
    .column_reset    (column_reset),
    .stage_valid     (stage_valid),
    .stage_line      (stage_line),
    .stage_take      (stage_take),
    .ack_valid       (lane_ack_valid),
    .ack_thread      (lane_ack_thread),
    .write_push      (write_push),
    .write_line      (write_line),
    .write_claim     (write_claim),
    .write_room_next (write_room_next),
    .port_ack_valid  (port_ack_valid),
    .port_ack_slice  (port_ack_slice),
    .port_ack_thread (port_ack_thread)
  );

endmodule
