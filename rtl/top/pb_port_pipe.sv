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
  output logic [2:0]               read_slice,
  input  logic                     read_pop,

  // Commit crossbar side
  input  logic                     write_push,
  input  logic [9*LINE_BYTES+31:0] write_line,
  input  logic                     write_claim,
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

  // Select and load enables are copied for every 32 bits, so that no register drives a whole bus
  localparam int GROUP_BITS = 32;
  localparam int FILL_GROUPS = (FILL_BITS + GROUP_BITS - 1) / GROUP_BITS;
  localparam int COMMIT_GROUPS = (COMMIT_BITS + GROUP_BITS - 1) / GROUP_BITS;

  logic                     reset_q1;
  logic                     reset_q2;
  logic                     reset_any;

  logic                     input_valid;
  logic                     input_valid_held;
  logic [FILL_BITS-1:0]     input_data;
  logic                     skid_valid;
  logic                     skid_valid_next;
  logic [FILL_GROUPS-1:0]   skid_select;
  logic [FILL_BITS-1:0]     skid_data;
  logic                     read_room;

  logic [1:0][COMMIT_BITS-1:0] ring;
  logic [1:0]               write_pointer;
  logic [1:0]               read_pointer;
  logic [1:0]               read_pointer_next;
  logic [1:0]               write_pointer_next;
  logic                     pbw_valid_next;
  logic [1:0]               held;
  logic                     line_waiting;
  logic                     select_if_advance;
  logic                     select_if_stay;
  logic                     advance_if_ready;
  logic                     advance_if_not_ready;
  logic                     select_if_ready;
  logic                     select_if_not_ready;
  logic                     slot_if_ready;
  logic                     slot_if_not_ready;
  logic [2:0]               held_sum;
  logic [1:0]               ring_count;
  logic                     ring_any;
  logic                     output_load;
  logic                     output_advance;
  logic [COMMIT_GROUPS-1:0] output_valid;
  logic [COMMIT_GROUPS-1:0] ring_select;
  logic [COMMIT_GROUPS-1:0] ring_slot;
  logic [COMMIT_BITS-1:0]   output_data;
  logic [2:0]               write_slice;
  logic [4:0]               write_thread;

  logic                     relay_valid;
  logic [FILL_BITS-1:0]     relay_data;
  logic                     read_ready;

  // Register the reset twice. The second register clears the stages.
  always_ff @(posedge clk) begin
    reset_q1 <= reset;
    reset_q2 <= reset_q1;
  end

  assign reset_any = reset | reset_q1 | reset_q2;

  // A relay stage at the read pins, so that the input register and its skid register can stand
  // by the fill crossbar and each long wire between the pins and the crossbar group starts and
  // ends at a register. pbr_ready is the relay's register.
  port_relay #(
    .WIDTH      (FILL_BITS),
    .GROUP_BITS (GROUP_BITS)
  ) u_read_relay (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (pbr_valid),
    .in_ready  (pbr_ready),
    .in_data   ({pbr_slice, pbr_kind, pbr_line, pbr_thread, pbr_data}),
    .out_valid (relay_valid),
    .out_data  (relay_data),
    .out_take  (read_ready)
  );

  // Capture the relay's head at every edge at which ready is high
  always_ff @(posedge clk) begin
    if (read_ready) begin
      input_data <= relay_data;
    end
  end

  assign input_valid_held = input_valid & !(read_pop & !skid_valid);

  // Move a beat that the crossbar did not take into the skid register, which the crossbar sees first
  always_ff @(posedge clk) begin
    if (read_ready && input_valid) begin
      skid_data <= input_data;
    end
  end

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !read_pop | (read_ready & input_valid);
    end
    else begin
      skid_valid_next = read_ready & input_valid & !read_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q2) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= '0;
    end
    else begin
      input_valid <= read_ready ? relay_valid : input_valid_held;
      skid_valid <= skid_valid_next;
      skid_select <= {FILL_GROUPS{skid_valid_next}};
    end
  end

  always_comb begin
    for (int b = 0; b < FILL_BITS; b++) begin
      read_beat[b] = skid_select[b / GROUP_BITS] ? skid_data[b] : input_data[b];
    end
  end

  assign read_valid = skid_valid | input_valid;

  // Keep the head's slice field in a register of its own as well, because the crossbar's
  // arbiter decodes it ahead of the 269-bit multiplexer
  always_ff @(posedge clk) begin
    if (skid_valid_next) begin
      read_slice <= (read_ready && input_valid) ? input_data[FILL_BITS-1-:3] : skid_data[FILL_BITS-1-:3];
    end
    else begin
      read_slice <= read_ready ? relay_data[FILL_BITS-1-:3] : input_data[FILL_BITS-1-:3];
    end
  end

  // While ready is high a beat may arrive at every edge, so the skid register must be free
  // after this edge whatever the relay does.
  assign read_room = read_ready ? !skid_valid_next : !(skid_valid_next & input_valid_held);

  always_ff @(posedge clk) begin
    read_ready <= !reset_any && read_room;
  end

  // Write-back stage: the pin register and a ring of two lines behind it. Every pushed line is
  // written into the ring, and the pin register takes the oldest line that it has not yet shown.
  assign ring_count = write_pointer - read_pointer;
  assign ring_any = ring_count != 2'd0;
  assign output_load = !pbw_valid | pbw_ready;
  assign output_advance = output_load & (ring_any | write_push);
  assign read_pointer_next = read_pointer + {1'b0, output_advance};

  always_ff @(posedge clk) begin
    if (write_push) begin
      ring[write_pointer[0]] <= write_line;
    end
  end

  assign write_pointer_next = write_pointer + {1'b0, write_push};
  assign pbw_valid_next = !output_load | ring_any | write_push;
  assign held_sum = 3'(held) + 3'(write_push);

  // pbw_ready arrives late from the pins, so the pointer state is worked out for both of its
  // values and pbw_ready picks one at the last gate
  assign line_waiting = ring_any | write_push;
  assign select_if_advance = write_pointer_next != read_pointer + 2'd1;
  assign select_if_stay = write_pointer_next != read_pointer;
  assign advance_if_ready = line_waiting;
  assign advance_if_not_ready = !pbw_valid & line_waiting;
  assign select_if_ready = advance_if_ready ? select_if_advance : select_if_stay;
  assign select_if_not_ready = advance_if_not_ready ? select_if_advance : select_if_stay;
  assign slot_if_ready = read_pointer[0] ^ advance_if_ready;
  assign slot_if_not_ready = read_pointer[0] ^ advance_if_not_ready;

  always_ff @(posedge clk) begin
    if (reset_q2) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      pbw_valid <= 1'b0;
      held <= 2'd0;
      output_valid <= '0;
      ring_select <= '0;
      ring_slot <= '0;
    end
    else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      pbw_valid <= pbw_valid_next;
      held <= 2'(pbw_valid & pbw_ready ? held_sum - 3'd1 : held_sum);
      output_valid <= {COMMIT_GROUPS{!output_load | ring_any | write_push}};
      ring_select <= {COMMIT_GROUPS{pbw_ready ? select_if_ready : select_if_not_ready}};
      ring_slot <= {COMMIT_GROUPS{pbw_ready ? slot_if_ready : slot_if_not_ready}};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < COMMIT_BITS; b++) begin
      if (pbw_ready || !output_valid[b / GROUP_BITS]) begin
        if (ring_select[b / GROUP_BITS]) begin
          output_data[b] <= ring[ring_slot[b / GROUP_BITS]][b];
        end
        else begin
          output_data[b] <= write_line[b];
        end
      end
    end
  end

  assign {write_slice, write_thread, pbw_mask, pbw_addr, pbw_data} = output_data;

  // Room for a push at the next edge even if no line leaves at this edge: at most two lines
  // held, counting a granted push whether or not a line comes. The lines held are counted in
  // a register of their own, so that room is two gates from the crossbar's grant registers.
  assign write_room_next = held != 2'd3 && !(held == 2'd2 && write_claim);

  // Acknowledge every line taken at the pins
  always_ff @(posedge clk) begin
    if (reset_q2) begin
      ack_valid <= 1'b0;
    end
    else begin
      ack_valid <= pbw_valid & pbw_ready;
    end
  end

  always_ff @(posedge clk) begin
    ack_slice <= write_slice;
    ack_thread <= write_thread;
  end

  assign evt_wback = ack_valid;

endmodule
