// Commit crossbar

module commit_xbar #(
  parameter int LINE_BYTES = 32
) (
  input  logic                          clk,
  input  logic [3:0]                    group_reset,
  input  logic [2:0]                    column_reset,

  // Slice commit stages
  input  logic [7:0]                    stage_valid,
  input  logic [7:0][9*LINE_BYTES+28:0] stage_line,
  output logic [7:0]                    stage_take,
  output logic [7:0][3:0]               ack_valid,
  output logic [7:0][19:0]              ack_thread,

  // Write-back port stages
  output logic [3:0]                    write_push,
  output logic [3:0][9*LINE_BYTES+31:0] write_line,
  output logic [3:0]                    write_claim,
  input  logic [3:0]                    write_room_next,
  input  logic [3:0]                    port_ack_valid,
  input  logic [3:0][2:0]               port_ack_slice,
  input  logic [3:0][4:0]               port_ack_thread
);

  localparam int COMMIT_BITS = 9 * LINE_BYTES + 32;

  // Each lane crosses a column in a one-entry buffer, so a lane carries a line every second cycle.
  // Every group's own port runs at full rate.
  localparam int LANE_DEPTH = 1;

  logic [2:0]                             column_q1;
  logic [2:0]                             column_q2;

  // Per group and slot
  logic [3:0][3:0]                        room;
  logic [3:0][3:0][1:0]                   up_next;
  logic [3:0][3:0][1:0]                   up_valid;
  logic [3:0][3:0][1:0][COMMIT_BITS-1:0]  up_line;
  logic [3:0][3:0][1:0]                   up_pop;
  logic [3:0][3:0]                        push;
  logic [3:0][3:0]                        claim;
  logic [3:0][3:0][COMMIT_BITS-1:0]       push_line;
  logic [3:0][3:0]                        lane_ack_valid;
  logic [3:0][3:0][2:0]                   lane_ack_slice;
  logic [3:0][3:0][4:0]                   lane_ack_thread;

  // Per column and port
  logic [2:0][3:0]                        lane_push;
  logic [2:0][3:0]                        lane_claim;
  logic [2:0][3:0][COMMIT_BITS-1:0]       lane_push_line;
  logic [2:0][3:0]                        lane_pop;
  logic [2:0][3:0]                        lane_next;
  logic [2:0][3:0]                        lane_valid;
  logic [2:0][3:0][COMMIT_BITS-1:0]       lane_line;
  logic [2:0][3:0]                        lane_room_next;
  logic [2:0][3:0]                        column_ack_valid;
  logic [2:0][3:0][2:0]                   column_ack_slice;
  logic [2:0][3:0][4:0]                   column_ack_thread;

  // Register the column resets twice
  always_ff @(posedge clk) begin
    column_q1 <= column_reset;
    column_q2 <= column_q1;
  end

  // Lane buffers. At column c the lane to port j runs east when j > c. Each side sees the lane
  // through registers of the other side only: the next group counts a granted push as a line,
  // and the pushing group counts it as taking the room, whether or not a line then moves.
  for (genvar c = 0; c < 3; c++) begin : g_column
    for (genvar j = 0; j < 4; j++) begin : g_port
      if (j > c) begin : g_east
        assign lane_push[c][j] = push[c][j];
        assign lane_claim[c][j] = claim[c][j];
        assign lane_push_line[c][j] = push_line[c][j];
        assign lane_pop[c][j] = up_pop[c+1][j][0];
      end
      else begin : g_west
        assign lane_push[c][j] = push[c+1][j];
        assign lane_claim[c][j] = claim[c+1][j];
        assign lane_push_line[c][j] = push_line[c+1][j];
        assign lane_pop[c][j] = j == c ? up_pop[c][j][1] : up_pop[c][j][0];
      end

      skid_buffer #(
        .WIDTH (COMMIT_BITS),
        .DEPTH (LANE_DEPTH)
      ) u_lane (
        .clk             (clk),
        .clear           (column_q2[c]),
        .push            (lane_push[c][j]),
        .push_data       (lane_push_line[c][j]),
        .pop             (lane_pop[c][j]),
        .head_valid      (lane_valid[c][j]),
        .head_data       (lane_line[c][j]),
        .room            (),
        .head_valid_next (),
        .room_next       ()
      );

      assign lane_next[c][j] = lane_claim[c][j] | (lane_valid[c][j] & !lane_pop[c][j]);
      assign lane_room_next[c][j] = !lane_next[c][j];
    end
  end

  // Slots of each group: the port's own stage, or the lane toward another port
  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar j = 0; j < 4; j++) begin : g_slot
      if (j == g) begin : g_own
        assign room[g][j] = write_room_next[j];
        assign write_push[j] = push[g][j];
        assign write_line[j] = push_line[g][j];
        assign write_claim[j] = claim[g][j];
      end
      else if (j > g) begin : g_toward_east
        assign room[g][j] = lane_room_next[g][j];
      end
      else begin : g_toward_west
        assign room[g][j] = lane_room_next[g-1][j];
      end

      // Lane from the west
      if (g > 0 && j >= g) begin : g_up_west
        assign up_next[g][j][0] = lane_next[g-1][j];
        assign up_valid[g][j][0] = lane_valid[g-1][j];
        assign up_line[g][j][0] = lane_line[g-1][j];
      end
      else if (g < 3 && j < g) begin : g_up_east_only
        assign up_next[g][j][0] = lane_next[g][j];
        assign up_valid[g][j][0] = lane_valid[g][j];
        assign up_line[g][j][0] = lane_line[g][j];
      end
      else begin : g_up_none
        assign up_next[g][j][0] = 1'b0;
        assign up_valid[g][j][0] = 1'b0;
        assign up_line[g][j][0] = '0;
      end

      // Second lane into the port's own stage, from the east
      if (j == g && g < 3) begin : g_up_east
        assign up_next[g][j][1] = lane_next[g][j];
        assign up_valid[g][j][1] = lane_valid[g][j];
        assign up_line[g][j][1] = lane_line[g][j];
      end
      else begin : g_up_single
        assign up_next[g][j][1] = 1'b0;
        assign up_valid[g][j][1] = 1'b0;
        assign up_line[g][j][1] = '0;
      end

      // Acknowledgement lane of port j as seen in group g
      if (j == g) begin : g_ack_own
        assign lane_ack_valid[g][j] = port_ack_valid[j];
        assign lane_ack_slice[g][j] = port_ack_slice[j];
        assign lane_ack_thread[g][j] = port_ack_thread[j];
      end
      else if (j < g) begin : g_ack_west
        assign lane_ack_valid[g][j] = column_ack_valid[g-1][j];
        assign lane_ack_slice[g][j] = column_ack_slice[g-1][j];
        assign lane_ack_thread[g][j] = column_ack_thread[g-1][j];
      end
      else begin : g_ack_east
        assign lane_ack_valid[g][j] = column_ack_valid[g][j];
        assign lane_ack_slice[g][j] = column_ack_slice[g][j];
        assign lane_ack_thread[g][j] = column_ack_thread[g][j];
      end
    end

    commit_group #(
      .LINE_BYTES (LINE_BYTES),
      .GROUP      (g)
    ) u_group (
      .clk             (clk),
      .reset           (group_reset[g]),
      .stage_valid     (stage_valid[2*g+1:2*g]),
      .stage_line      (stage_line[2*g+1:2*g]),
      .stage_take      (stage_take[2*g+1:2*g]),
      .room            (room[g]),
      .up_next         (up_next[g]),
      .up_valid        (up_valid[g]),
      .up_line         (up_line[g]),
      .up_pop          (up_pop[g]),
      .claim           (claim[g]),
      .push            (push[g]),
      .push_line       (push_line[g]),
      .lane_ack_valid  (lane_ack_valid[g]),
      .lane_ack_slice  (lane_ack_slice[g]),
      .lane_ack_thread (lane_ack_thread[g]),
      .ack_valid       (ack_valid[2*g+1:2*g]),
      .ack_thread      (ack_thread[2*g+1:2*g])
    );
  end

  // Carry each port's acknowledgements away from it, one column a cycle
  for (genvar c = 0; c < 3; c++) begin : g_ack_column
    for (genvar j = 0; j < 4; j++) begin : g_port
      logic       source_valid;
      logic [2:0] source_slice;
      logic [4:0] source_thread;

      if (j == c || j == c + 1) begin : g_from_port
        assign source_valid = port_ack_valid[j];
        assign source_slice = port_ack_slice[j];
        assign source_thread = port_ack_thread[j];
      end
      else if (j < c) begin : g_from_west
        assign source_valid = column_ack_valid[c-1][j];
        assign source_slice = column_ack_slice[c-1][j];
        assign source_thread = column_ack_thread[c-1][j];
      end
      else begin : g_from_east
        assign source_valid = column_ack_valid[c+1][j];
        assign source_slice = column_ack_slice[c+1][j];
        assign source_thread = column_ack_thread[c+1][j];
      end

      always_ff @(posedge clk) begin
        if (column_q2[c]) begin
          column_ack_valid[c][j] <= 1'b0;
        end
        else begin
          column_ack_valid[c][j] <= source_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (source_valid) begin
          column_ack_slice[c][j] <= source_slice;
          column_ack_thread[c][j] <= source_thread;
        end
      end
    end
  end

endmodule
