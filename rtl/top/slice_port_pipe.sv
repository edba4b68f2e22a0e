// Slice south-edge stages

module slice_port_pipe #(
  parameter int LINE_BYTES = 32
) (
  input  logic                     clk,
  input  logic                     reset,

  // Slice commit output
  input  logic                     cmt_valid,
  output logic                     cmt_ready,
  input  logic [8*LINE_BYTES-1:0]  cmt_data,
  input  logic [23:0]              cmt_addr,
  input  logic [LINE_BYTES-1:0]    cmt_mask,
  input  logic [4:0]               cmt_thread,

  // Commit crossbar side
  output logic                     line_valid,
  output logic [9*LINE_BYTES+28:0] line_data,
  input  logic                     line_take,

  // Fill crossbar side
  input  logic                     beat_valid,
  output logic                     beat_ready,
  input  logic [8*LINE_BYTES+9:0]  beat_data,

  // Slice fill input
  output logic                     fill_valid,
  input  logic                     fill_ready,
  output logic [8*LINE_BYTES-1:0]  fill_data,
  output logic [4:0]               fill_thread,
  output logic [2:0]               fill_line,
  output logic [1:0]               fill_kind,

  // Acknowledgements
  input  logic [3:0]               lane_ack_valid,
  input  logic [19:0]              lane_ack_thread,
  output logic [3:0]               ack_valid,
  output logic [19:0]              ack_thread,

  // Event pulses
  input  logic                     slice_evt_line,
  input  logic                     slice_evt_drop,
  output logic                     evt_line,
  output logic                     evt_drop
);

  localparam int LINE_BITS = 9 * LINE_BYTES + 29;
  localparam int BEAT_BITS = 8 * LINE_BYTES + 10;

  // The read selects are copied for every 64 bits, so that no register drives a whole line
  localparam int GROUP_BITS = 64;
  localparam int COPIES = (LINE_BITS + GROUP_BITS - 1) / GROUP_BITS;
  localparam int BEAT_COPIES = (BEAT_BITS + GROUP_BITS - 1) / GROUP_BITS;

  logic                      reset_q1;
  logic                      reset_q2;
  logic                      reset_any;
  logic                      cmt_push;
  logic                      cmt_pop;
  logic [1:0]                held;
  logic [1:0]                held_next;
  logic                      write_slot;
  logic [COPIES-1:0]         read_slot;
  logic [1:0][LINE_BITS-1:0] entry;
  logic                      load_ready;
  logic                      beat_push;
  logic                      beat_pop;
  logic [1:0]                beats;
  logic [1:0]                beats_next;
  logic                      beat_write_slot;
  logic [BEAT_COPIES-1:0]    beat_read_slot;
  logic [1:0][BEAT_BITS-1:0] beat_entry;
  logic [BEAT_BITS-1:0]      beat_head;
  logic                      relay_valid;
  logic                      relay_ready;
  logic [BEAT_BITS-1:0]      relay_data;

  // Register the reset twice. The second register clears the stages.
  always_ff @(posedge clk) begin
    reset_q1 <= reset;
    reset_q2 <= reset_q1;
  end

  assign reset_any = reset | reset_q1 | reset_q2;

  // Commit lines wait here for a grant. Two entries let cmt_ready come from a register and
  // still take a line in every cycle, because with a line taken out in every cycle only one
  // entry is in use.
  assign cmt_push = cmt_valid & cmt_ready;
  assign cmt_pop = line_take & line_valid;
  assign held_next = held + 2'(cmt_push) - 2'(cmt_pop);

  // Load the free entry whenever cmt_ready is high, with or without a line. cmt_ready is only
  // high while that entry is free, and a load enable from registers alone can be clock-gated.
  always_ff @(posedge clk) begin
    if (load_ready) begin
      entry[write_slot] <= {cmt_thread, cmt_mask, cmt_addr, cmt_data};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q2) begin
      held <= 2'd0;
      line_valid <= 1'b0;
      write_slot <= 1'b0;
      read_slot <= '0;
    end
    else begin
      held <= held_next;
      line_valid <= held_next != 2'd0;
      write_slot <= write_slot ^ cmt_push;
      read_slot <= read_slot ^ {COPIES{cmt_pop}};
    end
  end

  // Keep a copy of cmt_ready for the entry enables, so that the register at the slice pin
  // drives nothing else and can sit next to the pin
  always_ff @(posedge clk) begin
    cmt_ready <= !reset_any && held_next <= 2'd1;
    load_ready <= !reset_any && held_next <= 2'd1;
  end

  always_comb begin
    for (int b = 0; b < LINE_BITS; b++) begin
      line_data[b] = entry[read_slot[b / GROUP_BITS]][b];
    end
  end

  // A relay stage by the fill crossbar, so that the fill queue can stand by the slice and each
  // long wire between the slice and its crossbar group starts and ends at a register
  port_relay #(
    .WIDTH      (BEAT_BITS),
    .GROUP_BITS (GROUP_BITS)
  ) u_beat_relay (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   (beat_data),
    .out_valid (relay_valid),
    .out_data  (relay_data),
    .out_take  (relay_ready)
  );

  // Fill beats wait here for the slice in a queue of two, like the commit lines, so that the
  // relay sees a registered ready and the slice's fill_ready stays next to the slice
  assign beat_push = relay_valid & relay_ready;
  assign beat_pop = fill_valid & fill_ready;
  assign beats_next = beats + 2'(beat_push) - 2'(beat_pop);

  always_ff @(posedge clk) begin
    if (relay_ready) begin
      beat_entry[beat_write_slot] <= relay_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q2) begin
      beats <= 2'd0;
      fill_valid <= 1'b0;
      beat_write_slot <= 1'b0;
      beat_read_slot <= '0;
    end
    else begin
      beats <= beats_next;
      fill_valid <= beats_next != 2'd0;
      beat_write_slot <= beat_write_slot ^ beat_push;
      beat_read_slot <= beat_read_slot ^ {BEAT_COPIES{beat_pop}};
    end
  end

  always_ff @(posedge clk) begin
    relay_ready <= !reset_any && beats_next <= 2'd1;
  end

  // The slice's fill pins take the head entry through one multiplexer whose select is a
  // register beside it
  always_comb begin
    for (int b = 0; b < BEAT_BITS; b++) begin
      beat_head[b] = beat_entry[beat_read_slot[b / GROUP_BITS]][b];
    end
  end

  assign {fill_kind, fill_line, fill_thread, fill_data} = beat_head;

  // Pass the acknowledgements on
  always_ff @(posedge clk) begin
    if (reset_q2) begin
      ack_valid <= 4'b0000;
    end
    else begin
      ack_valid <= lane_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (lane_ack_valid[k]) begin
        ack_thread[5*k+:5] <= lane_ack_thread[5*k+:5];
      end
    end
  end

  // Take the event pulses in next to the slice
  always_ff @(posedge clk) begin
    evt_line <= slice_evt_line;
    evt_drop <= slice_evt_drop;
  end

endmodule
