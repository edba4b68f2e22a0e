// Thread port stages

module thr_port_pipe #(
  parameter int LINE_BYTES = 32
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    enable,

  // Request pins
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [2:0]              req_op,
  input  logic [4:0]              req_thread,
  input  logic [7:0]              req_offset,
  input  logic [8*LINE_BYTES-1:0] req_data,
  input  logic [LINE_BYTES-1:0]   req_mask,

  // Response pins
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [8*LINE_BYTES-1:0] rsp_data,
  output logic [1:0]              rsp_status,
  output logic [4:0]              rsp_thread,
  output logic [2:0]              rsp_op,

  // Slice request
  output logic                    slice_req_valid,
  input  logic                    slice_req_ready,
  output logic [2:0]              slice_req_op,
  output logic [4:0]              slice_req_thread,
  output logic [7:0]              slice_req_offset,
  output logic [8*LINE_BYTES-1:0] slice_req_data,
  output logic [LINE_BYTES-1:0]   slice_req_mask,

  // Slice response
  input  logic                    slice_rsp_valid,
  output logic                    slice_rsp_ready,
  input  logic [8*LINE_BYTES-1:0] slice_rsp_data,
  input  logic [1:0]              slice_rsp_status,
  input  logic [4:0]              slice_rsp_thread,
  input  logic [2:0]              slice_rsp_op,

  output logic                    evt_request
);

  localparam int DATA_BITS = 8 * LINE_BYTES;
  localparam int REQUEST_BITS = DATA_BITS + LINE_BYTES + 16;
  localparam int RESPONSE_BITS = DATA_BITS + 10;
  localparam int CREDITS = 8;

  logic                     reset_q1;
  logic                     reset_q2;
  logic                     reset_any;
  logic                     enable_q;

  logic                     request_push;
  logic                     request_pop;
  logic                     request_room_next;
  logic [REQUEST_BITS-1:0]  request_head;

  logic                     response_push;
  logic                     response_pop;
  logic                     response_room_next;
  logic [RESPONSE_BITS-1:0] response_head;

  logic [3:0]               credits_used;
  logic [3:0]               credits_next;

  // Register the reset twice. The second register clears the stages.
  always_ff @(posedge clk) begin
    reset_q1 <= reset;
    reset_q2 <= reset_q1;
  end

  assign reset_any = reset | reset_q1 | reset_q2;

  always_ff @(posedge clk) begin
    enable_q <= enable;
  end

  // Request stage
  assign request_push = req_valid & req_ready;
  assign request_pop = slice_req_valid & slice_req_ready;

  skid_buffer #(
    .WIDTH (REQUEST_BITS),
    .DEPTH (2)
  ) u_request (
    .clk             (clk),
    .clear           (reset_q2),
    .push            (request_push),
    .push_data       ({req_op, req_thread, req_offset, req_mask, req_data}),
    .pop             (request_pop),
    .head_valid      (slice_req_valid),
    .head_data       (request_head),
    .room            (),
    .head_valid_next (),
    .room_next       (request_room_next)
  );

  assign {slice_req_op, slice_req_thread, slice_req_offset, slice_req_mask, slice_req_data} = request_head;

  // Response stage
  assign response_push = slice_rsp_valid & slice_rsp_ready;
  assign response_pop = rsp_valid & rsp_ready;

  skid_buffer #(
    .WIDTH (RESPONSE_BITS),
    .DEPTH (2)
  ) u_response (
    .clk             (clk),
    .clear           (reset_q2),
    .push            (response_push),
    .push_data       ({slice_rsp_status, slice_rsp_thread, slice_rsp_op, slice_rsp_data}),
    .pop             (response_pop),
    .head_valid      (rsp_valid),
    .head_data       (response_head),
    .room            (),
    .head_valid_next (),
    .room_next       (response_room_next)
  );

  assign {rsp_status, rsp_thread, rsp_op, rsp_data} = response_head;

  // Count responses owed at the pins
  assign credits_next = credits_used + {3'b000, request_push} - {3'b000, response_pop};

  always_ff @(posedge clk) begin
    if (reset_q2) begin
      credits_used <= 4'd0;
    end
    else begin
      credits_used <= credits_next;
    end
  end

  // Load the ready outputs
  always_ff @(posedge clk) begin
    req_ready <= !reset_any && enable_q && request_room_next && credits_next < 4'(CREDITS);
    slice_rsp_ready <= !reset_any && response_room_next;
  end

  // Count accepted requests
  always_ff @(posedge clk) begin
    if (reset_q2) begin
      evt_request <= 1'b0;
    end
    else begin
      evt_request <= request_push;
    end
  end

endmodule
