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

  // Select and load enables are copied for every 32 bits, so that no register drives a whole bus
  localparam int GROUP_BITS = 32;
  localparam int REQUEST_GROUPS = (REQUEST_BITS + GROUP_BITS - 1) / GROUP_BITS;
  localparam int RESPONSE_GROUPS = (RESPONSE_BITS + GROUP_BITS - 1) / GROUP_BITS;

  logic                       reset_q1;
  logic                       reset_q2;
  logic                       reset_any;
  logic                       enable_q;

  logic                       input_valid;
  logic                       input_valid_held;
  logic [REQUEST_BITS-1:0]    input_data;
  logic                       skid_valid;
  logic                       skid_valid_next;
  logic [REQUEST_GROUPS-1:0]  skid_select;
  logic [REQUEST_BITS-1:0]    skid_data;
  logic [REQUEST_BITS-1:0]    request_head;
  logic                       request_pop;
  logic                       request_room;
  logic                       accepted;

  logic                       response_push;
  logic                       response_taken;
  logic                       hold_valid;
  logic                       hold_valid_next;
  logic [RESPONSE_GROUPS-1:0] hold_select;
  logic [RESPONSE_BITS-1:0]   hold_data;
  logic [RESPONSE_GROUPS-1:0] output_valid;
  logic [RESPONSE_BITS-1:0]   output_data;
  logic [RESPONSE_BITS-1:0]   slice_response;

  logic [3:0]                 owed;
  logic [3:0]                 owed_worst;
  logic                       credit_ok;

  // Register the reset twice. The second register clears the stages.
  always_ff @(posedge clk) begin
    reset_q1 <= reset;
    reset_q2 <= reset_q1;
  end

  assign reset_any = reset | reset_q1 | reset_q2;

  always_ff @(posedge clk) begin
    enable_q <= enable;
  end

  // Capture the request pins at every edge at which ready is high
  always_ff @(posedge clk) begin
    if (req_ready) begin
      input_data <= {req_op, req_thread, req_offset, req_mask, req_data};
    end
  end

  assign request_pop = slice_req_valid & slice_req_ready;
  assign input_valid_held = input_valid & !(request_pop & !skid_valid);

  // Move a request that the slice did not take into the skid register, which the slice sees first
  always_ff @(posedge clk) begin
    if (req_ready && input_valid) begin
      skid_data <= input_data;
    end
  end

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !request_pop | (req_ready & input_valid);
    end
    else begin
      skid_valid_next = req_ready & input_valid & !request_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q2) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= '0;
      accepted <= 1'b0;
    end
    else begin
      input_valid <= req_ready ? req_valid : input_valid_held;
      skid_valid <= skid_valid_next;
      skid_select <= {REQUEST_GROUPS{skid_valid_next}};
      accepted <= req_valid & req_ready;
    end
  end

  always_comb begin
    for (int b = 0; b < REQUEST_BITS; b++) begin
      request_head[b] = skid_select[b / GROUP_BITS] ? skid_data[b] : input_data[b];
    end
  end

  assign slice_req_valid = skid_valid | input_valid;
  assign {slice_req_op, slice_req_thread, slice_req_offset, slice_req_mask, slice_req_data} = request_head;

  // While ready is high a request may arrive at every edge, so the skid register must be free
  // after this edge whatever the pins do.
  assign request_room = req_ready ? !skid_valid_next : !(skid_valid_next & input_valid_held);

  // Response stage. The pin register loads when it is empty or taken, from the hold register first.
  assign slice_response = {slice_rsp_status, slice_rsp_thread, slice_rsp_op, slice_rsp_data};
  assign response_push = slice_rsp_valid & slice_rsp_ready;
  assign response_taken = rsp_valid & rsp_ready;

  always_ff @(posedge clk) begin
    if (response_push) begin
      hold_data <= slice_response;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < RESPONSE_BITS; b++) begin
      if (rsp_ready || !output_valid[b / GROUP_BITS]) begin
        output_data[b] <= hold_select[b / GROUP_BITS] ? hold_data[b] : slice_response[b];
      end
    end
  end

  assign {rsp_status, rsp_thread, rsp_op, rsp_data} = output_data;

  always_comb begin
    if (hold_valid) begin
      hold_valid_next = !rsp_ready | response_push;
    end
    else begin
      hold_valid_next = response_push & rsp_valid & !rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q2) begin
      rsp_valid <= 1'b0;
      output_valid <= '0;
      hold_valid <= 1'b0;
      hold_select <= '0;
    end
    else begin
      rsp_valid <= (rsp_valid & !rsp_ready) | hold_valid | response_push;
      output_valid <= {RESPONSE_GROUPS{(rsp_valid & !rsp_ready) | hold_valid | response_push}};
      hold_valid <= hold_valid_next;
      hold_select <= {RESPONSE_GROUPS{hold_valid_next}};
    end
  end

  // Count the responses owed at the pins. The count lags the pins by one edge for requests and
  // none for responses, so a request at this edge is assumed whenever ready is high.
  always_ff @(posedge clk) begin
    if (reset_q2) begin
      owed <= 4'd0;
    end
    else begin
      owed <= owed + 4'(accepted) - 4'(response_taken);
    end
  end

  assign owed_worst = owed + 4'(accepted) + 4'(req_ready);
  assign credit_ok = owed_worst < 4'(CREDITS) || (owed_worst == 4'(CREDITS) && response_taken);

  // Load the ready outputs
  always_ff @(posedge clk) begin
    req_ready <= !reset_any && enable_q && request_room && credit_ok;
    slice_rsp_ready <= !reset_any && !hold_valid_next;
  end

  assign evt_request = accepted;

endmodule
