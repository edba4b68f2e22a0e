// Packet-buffer port stages

module pb_port_pipe #(
  parameter int LINE_BYTES = 32
) (
  input  logic                     clk,
  input  logic                     reset,

  // Read pins
  input  logic                     pbr_valid,
  output logic                     pbr_ready,
  input  logic [8*LINE_BYTES-1:0]  pbr_data,
  input  logic [2:0]               pbr_slice,
  input  logic [4:0]               pbr_thread,
  input  logic [2:0]               pbr_line,
  input  logic [1:0]               pbr_kind,

  // Write-back pins
  output logic                     pbw_valid,
  input  logic                     pbw_ready,
  output logic [8*LINE_BYTES-1:0]  pbw_data,
  output logic [23:0]              pbw_addr,
  output logic [LINE_BYTES-1:0]    pbw_mask,

  // Fill crossbar side
  output logic                     read_valid,
  output logic [8*LINE_BYTES+12:0] read_beat,
  input  logic                     read_pop,

  // Commit crossbar side
  input  logic                     write_push,
  input  logic [9*LINE_BYTES+31:0] write_line,
  output logic                     write_room_next,

  // Acknowledgement and event
  output logic                     ack_valid,
  output logic [2:0]               ack_slice,
  output logic [4:0]               ack_thread,
  output logic                     evt_wback
);

  localparam int DATA_BITS = 8 * LINE_BYTES;
  localparam int FILL_BITS = DATA_BITS + 13;
  localparam int COMMIT_BITS = DATA_BITS + LINE_BYTES + 32;

  logic                   reset_q1;
  logic                   reset_q2;
  logic                   reset_any;
  logic                   read_push;
  logic                   read_room_next;
  logic                   write_pop;
  logic [COMMIT_BITS-1:0] write_head;
  logic [2:0]             write_slice;
  logic [4:0]             write_thread;

  // Register the reset twice. The second register clears the stages.
  always_ff @(posedge clk) begin
    reset_q1 <= reset;
    reset_q2 <= reset_q1;
  end

  assign reset_any = reset | reset_q1 | reset_q2;

  // Read stage
  assign read_push = pbr_valid & pbr_ready;

  skid_buffer #(
    .WIDTH (FILL_BITS),
    .DEPTH (2)
  ) u_read (
    .clk             (clk),
    .clear           (reset_q2),
    .push            (read_push),
    .push_data       ({pbr_slice, pbr_kind, pbr_line, pbr_thread, pbr_data}),
    .pop             (read_pop),
    .head_valid      (read_valid),
    .head_data       (read_beat),
    .room            (),
    .head_valid_next (),
    .room_next       (read_room_next)
  );

  always_ff @(posedge clk) begin
    pbr_ready <= !reset_any && read_room_next;
  end

  // Write-back stage
  assign write_pop = pbw_valid & pbw_ready;

  skid_buffer #(
    .WIDTH (COMMIT_BITS),
    .DEPTH (2)
  ) u_write (
    .clk             (clk),
    .clear           (reset_q2),
    .push            (write_push),
    .push_data       (write_line),
    .pop             (write_pop),
    .head_valid      (pbw_valid),
    .head_data       (write_head),
    .room            (),
    .head_valid_next (),
    .room_next       (write_room_next)
  );

  assign {write_slice, write_thread, pbw_mask, pbw_addr, pbw_data} = write_head;

  // Acknowledge every line taken at the pins
  always_ff @(posedge clk) begin
    if (reset_q2) begin
      ack_valid <= 1'b0;
      evt_wback <= 1'b0;
    end
    else begin
      ack_valid <= write_pop;
      evt_wback <= write_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pop) begin
      ack_slice <= write_slice;
      ack_thread <= write_thread;
    end
  end

endmodule
