// Relay register stage between a port stage and a crossbar group

module port_relay #(
  parameter int WIDTH = 64,
  parameter int GROUP_BITS = 64
) (
  input  logic             clk,
  input  logic             reset,

  // Upstream: a line moves at every edge at which in_valid and in_ready are both high
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Downstream: the head leaves at every edge at which out_valid and out_take are both high
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  // The read select is copied for every GROUP_BITS bits, so that no register drives a whole line
  localparam int COPIES = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  logic                  reset_q1;
  logic                  reset_q2;
  logic                  reset_any;
  logic                  push;
  logic                  pop;
  logic [1:0]            held;
  logic [1:0]            held_next;
  logic                  write_slot;
  logic [COPIES-1:0]     read_slot;
  logic                  load_ready;
  logic [1:0][WIDTH-1:0] entry;

  // Register the reset twice. The second register clears the stage, and in_ready falls with the
  // ready registers of the port stage that shares the reset input.
  always_ff @(posedge clk) begin
    reset_q1 <= reset;
    reset_q2 <= reset_q1;
  end

  assign reset_any = reset | reset_q1 | reset_q2;

  // Two entries let in_ready come from a register and still pass a line in every cycle, because
  // with a line taken out in every cycle only one entry is in use
  assign push = in_valid & in_ready;
  assign pop = out_take & out_valid;
  assign held_next = held + 2'(push) - 2'(pop);

  // Load the free entry whenever in_ready is high, with or without a line, so that the load
  // enable comes from registers alone and can be clock-gated
  always_ff @(posedge clk) begin
    if (load_ready) begin
      entry[write_slot] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q2) begin
      held <= 2'd0;
      out_valid <= 1'b0;
      write_slot <= 1'b0;
      read_slot <= '0;
    end
    else begin
      held <= held_next;
      out_valid <= held_next != 2'd0;
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ {COPIES{pop}};
    end
  end

  // in_ready has a twin register for the entry enables, so that the register on the
  // handshake drives nothing else
  always_ff @(posedge clk) begin
    in_ready <= !reset_any && held_next <= 2'd1;
    load_ready <= !reset_any && held_next <= 2'd1;
  end

  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      out_data[b] = entry[read_slot[b / GROUP_BITS]][b];
    end
  end

endmodule
