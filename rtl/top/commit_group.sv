// Commit crossbar group

module commit_group #(
  parameter int LINE_BYTES = 32,
  parameter int GROUP = 0
) (
  input  logic                                clk,
  input  logic                                reset,

  // Slices 2*GROUP and 2*GROUP+1
  input  logic [1:0]                          cmt_valid,
  output logic [1:0]                          cmt_ready,
  input  logic [1:0][8*LINE_BYTES-1:0]        cmt_data,
  input  logic [1:0][23:0]                    cmt_addr,
  input  logic [1:0][LINE_BYTES-1:0]          cmt_mask,
  input  logic [1:0][4:0]                     cmt_thread,

  // One slot per write-back port
  input  logic [3:0]                          room,
  input  logic [3:0][1:0]                     up_next,
  input  logic [3:0][1:0][9*LINE_BYTES+31:0]  up_line,
  output logic [3:0][1:0]                     up_pop,
  output logic [3:0]                          push,
  output logic [3:0][9*LINE_BYTES+31:0]       push_line,

  // Acknowledgement lanes
  input  logic [3:0]                          lane_ack_valid,
  input  logic [3:0][2:0]                     lane_ack_slice,
  input  logic [3:0][4:0]                     lane_ack_thread,
  output logic [1:0][3:0]                     ack_valid,
  output logic [1:0][19:0]                    ack_thread
);

  localparam int COMMIT_BITS = 9 * LINE_BYTES + 32;

  // The line multiplexer takes its selects from a copy of the grants for every 64 bits, so that
  // no grant register drives the whole line.
  localparam int GROUP_BITS = 64;
  localparam int COPIES = (COMMIT_BITS + GROUP_BITS - 1) / GROUP_BITS;

  logic                        reset_q1;
  logic                        reset_q2;
  logic [1:0][COMMIT_BITS-1:0] slice_line;
  logic [1:0]                  certain;
  logic [1:0]                  speculative;
  logic [1:0]                  assigned;
  logic [3:0]                  up_any;
  logic [3:0]                  open;
  logic [3:0]                  taken;
  logic [3:0][3:0]             select_next;
  logic [3:0][3:0]             select_q;
  logic [COPIES-1:0][3:0][3:0] select_copy;
  logic [3:0]                  turn_q;
  logic [3:0]                  up_pick_q;
  logic                        first_q;
  logic [1:0]                  pointer_q;

  // Register the reset twice. The second register clears the group.
  always_ff @(posedge clk) begin
    reset_q1 <= reset;
    reset_q2 <= reset_q1;
  end

  // Tag each line with its slice
  for (genvar k = 0; k < 2; k++) begin : g_slice
    assign slice_line[k] = {3'(2 * GROUP + k), cmt_thread[k], cmt_mask[k], cmt_addr[k], cmt_data[k]};
  end

  // Grants are made one cycle ahead, because cmt_ready comes from a register. A slice whose line
  // leaves at this edge may have none at the next, so it is granted only after the slices that
  // are sure to have one.
  always_comb begin
    certain = cmt_valid & ~cmt_ready;
    speculative = cmt_valid & cmt_ready;
    assigned = 2'b00;
    taken = 4'b0000;
    select_next = '0;

    // Open a slot to the slices unless its lane has the turn and a line
    for (int s = 0; s < 4; s++) begin
      up_any[s] = up_next[s] != 2'b00;
      open[s] = room[s] && !(up_any[s] && turn_q[s]);
    end

    // Give each slice the first open slot from the rotating pointer
    for (int pass = 0; pass < 2; pass++) begin
      for (int order = 0; order < 2; order++) begin
        int k;
        int choice;
        k = order ^ int'(first_q);
        choice = -1;
        if ((pass == 0 ? certain[k] : speculative[k]) && !assigned[k]) begin
          for (int n = 3; n >= 0; n--) begin
            if (open[(32'(pointer_q) + n) % 4] && !taken[(32'(pointer_q) + n) % 4]) begin
              choice = (32'(pointer_q) + n) % 4;
            end
          end
        end
        if (choice >= 0) begin
          assigned[k] = 1'b1;
          taken[choice] = 1'b1;
          select_next[choice][2+k] = 1'b1;
        end
      end
    end

    // Give the remaining slots to their lanes
    for (int s = 0; s < 4; s++) begin
      if (!taken[s] && room[s] && up_any[s]) begin
        if (up_next[s] == 2'b11) begin
          select_next[s][1:0] = up_pick_q[s] ? 2'b10 : 2'b01;
        end
        else begin
          select_next[s][1:0] = up_next[s];
        end
      end
    end
  end

  // Grant registers
  always_ff @(posedge clk) begin
    if (reset_q2) begin
      select_q <= '0;
      select_copy <= '0;
      cmt_ready <= 2'b00;
      turn_q <= 4'b0000;
      up_pick_q <= 4'b0000;
      first_q <= 1'b0;
      pointer_q <= 2'd0;
    end
    else begin
      select_q <= select_next;
      select_copy <= {COPIES{select_next}};
      pointer_q <= pointer_q + 2'd1;
      if (assigned != 2'b00) begin
        first_q <= !first_q;
      end
      for (int k = 0; k < 2; k++) begin
        cmt_ready[k] <= select_next[0][2+k] | select_next[1][2+k] | select_next[2][2+k] | select_next[3][2+k];
      end
      for (int s = 0; s < 4; s++) begin
        if (select_next[s][1:0] != 2'b00) begin
          turn_q[s] <= 1'b0;
          up_pick_q[s] <= select_next[s][0];
        end
        else if (select_next[s][3:2] != 2'b00) begin
          turn_q[s] <= 1'b1;
        end
      end
    end
  end

  // Move the granted lines
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      up_pop[s] = select_q[s][1:0];
      push[s] = select_q[s][0] | select_q[s][1] | (select_q[s][2] & cmt_valid[0]) | (select_q[s][3] & cmt_valid[1]);
      for (int b = 0; b < COMMIT_BITS; b++) begin
        push_line[s][b] = (select_copy[b / GROUP_BITS][s][0] & up_line[s][0][b])
                        | (select_copy[b / GROUP_BITS][s][1] & up_line[s][1][b])
                        | (select_copy[b / GROUP_BITS][s][2] & slice_line[0][b])
                        | (select_copy[b / GROUP_BITS][s][3] & slice_line[1][b]);
      end
    end
  end

  // Pick out this group's acknowledgements
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (reset_q2) begin
          ack_valid[k][j] <= 1'b0;
        end
        else begin
          ack_valid[k][j] <= lane_ack_valid[j] && lane_ack_slice[j] == 3'(2 * GROUP + k);
        end
        if (lane_ack_valid[j]) begin
          ack_thread[k][5*j+:5] <= lane_ack_thread[j];
        end
      end
    end
  end

endmodule
