// Commit crossbar group

module commit_group #(
  parameter int LINE_BYTES = 32,
  parameter int GROUP = 0
) (
  input  logic                                clk,
  input  logic                                reset,

  // Commit stages of slices 2*GROUP and 2*GROUP+1
  input  logic [1:0]                          stage_valid,
  input  logic [1:0][9*LINE_BYTES+28:0]       stage_line,
  output logic [1:0]                          stage_take,

  // One slot per write-back port
  input  logic [3:0]                          room,
  input  logic [3:0][1:0]                     up_next,
  input  logic [3:0][1:0]                     up_valid,
  input  logic [3:0][1:0][9*LINE_BYTES+31:0]  up_line,
  output logic [3:0][1:0]                     up_pop,
  output logic [3:0]                          claim,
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
  logic                        lead;
  logic [3:0]                  up_any;
  logic [3:0]                  open;
  logic [3:0]                  rotated;
  logic [3:0]                  rotated_up;
  logic [3:0]                  rotated_down;
  logic [3:0]                  first_up;
  logic [3:0]                  first_down;
  logic [1:0][3:0]             slot;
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
    assign slice_line[k] = {3'(2 * GROUP + k), stage_line[k]};
  end

  // Open a slot to the slices unless its lane has the turn and a line
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      up_any[s] = up_next[s] != 2'b00;
      open[s] = room[s] && !(up_any[s] && turn_q[s]);
    end
  end

  // Find the first open slot from the pointer upward and the first from the pointer downward.
  // The two searches run side by side and differ unless a single slot is open.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      rotated[n] = open[(32'(pointer_q) + n) % 4];
    end
    rotated_up = rotated & (~rotated + 4'd1);
    rotated_down = 4'b0000;
    for (int n = 0; n < 4; n++) begin
      if (rotated[n] && (rotated >> (n + 1)) == 4'b0000) begin
        rotated_down[n] = 1'b1;
      end
    end
    // Rotate both back by the pointer, as whole vectors: an assignment to a bit at a computed
    // index reads to some tools as a loop through the vector
    first_up = 4'({rotated_up, rotated_up} << pointer_q >> 4);
    first_down = 4'({rotated_down, rotated_down} << pointer_q >> 4);
  end

  // Grants are made one cycle ahead, because stage_take comes from a register. A slice whose
  // line leaves at this edge may have none at the next, so a slice that is sure to hold a line
  // leads. With two slices granted, the leader takes the upward slot and the other the downward
  // one, and a single open slot goes to the leader alone.
  always_comb begin
    certain = stage_valid & ~stage_take;
    if (certain[0] != certain[1]) begin
      lead = certain[1];
    end
    else begin
      lead = first_q;
    end

    for (int k = 0; k < 2; k++) begin
      if (!stage_valid[k]) begin
        slot[k] = 4'b0000;
      end
      else if (!stage_valid[1-k] || lead == 1'(k)) begin
        slot[k] = first_up;
      end
      else if (first_up == first_down) begin
        slot[k] = 4'b0000;
      end
      else begin
        slot[k] = first_down;
      end
    end
    taken = slot[0] | slot[1];

    // Give the remaining slots to their lanes
    for (int s = 0; s < 4; s++) begin
      select_next[s] = {slot[1][s], slot[0][s], 2'b00};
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
      claim <= 4'b0000;
      stage_take <= 2'b00;
      turn_q <= 4'b0000;
      up_pick_q <= 4'b0000;
      first_q <= 1'b0;
      pointer_q <= 2'd0;
    end
    else begin
      select_q <= select_next;
      select_copy <= {COPIES{select_next}};
      pointer_q <= pointer_q + 2'd1;
      if (taken != 4'b0000) begin
        first_q <= !first_q;
      end
      for (int k = 0; k < 2; k++) begin
        stage_take[k] <= slot[k] != 4'b0000;
      end
      for (int s = 0; s < 4; s++) begin
        claim[s] <= select_next[s] != 4'b0000;
        if (select_next[s][1:0] != 2'b00) begin
          turn_q[s] <= 1'b0;
        end
        else if (select_next[s][3:2] != 2'b00) begin
          turn_q[s] <= 1'b1;
        end

        // Alternate the two lanes from the registered grant, a cycle late, to keep this
        // update off the arbiter's path
        if (select_q[s][1:0] != 2'b00) begin
          up_pick_q[s] <= select_q[s][0];
        end
      end
    end
  end

  // Move the granted lines. A grant whose source turns out empty moves nothing.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      up_pop[s] = select_q[s][1:0] & up_valid[s];
      push[s] = (up_pop[s] != 2'b00) | (select_q[s][2] & stage_valid[0]) | (select_q[s][3] & stage_valid[1]);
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
