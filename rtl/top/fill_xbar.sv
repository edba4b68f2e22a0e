// Fill crossbar

module fill_xbar #(
  parameter int LINE_BYTES = 32
) (
  input  logic                          clk,
  input  logic [3:0]                    group_reset,
  input  logic [2:0]                    column_reset,

  // Read port stages
  input  logic [3:0]                    read_valid,
  input  logic [3:0][8*LINE_BYTES+12:0] read_beat,
  input  logic [3:0][2:0]               read_slice,
  output logic [3:0]                    read_pop,

  // Slices
  output logic [7:0]                    fill_valid,
  input  logic [7:0]                    fill_ready,
  output logic [7:0][8*LINE_BYTES-1:0]  fill_data,
  output logic [7:0][4:0]               fill_thread,
  output logic [7:0][2:0]               fill_line,
  output logic [7:0][1:0]               fill_kind
);

  localparam int FILL_BITS = 8 * LINE_BYTES + 13;

  // Each lane crosses a column in a one-entry buffer, so a lane carries a beat every second cycle.
  // Its head stands by the group that pops it, and the pushing group keeps a copy of its room.
  // Every group's own port runs at full rate. A depth of 2 gives full rate on the lanes for about
  // 8,000 more cells.
  localparam int LANE_DEPTH = 1;

  logic [2:0]                     column_q1;
  logic [2:0]                     column_q2;

  // Per group and port
  logic [3:0][3:0]                src_valid;
  logic [3:0][3:0][FILL_BITS-1:0] src_beat;
  logic [3:0][3:0][2:0]           src_slice;
  logic [3:0][3:0]                src_pop;
  logic [3:0][3:0]                room_east;
  logic [3:0][3:0]                room_west;
  logic [3:0][3:0]                push_east;
  logic [3:0][3:0]                push_west;

  // Per column and port
  logic [2:0][3:0]                lane_push;
  logic [2:0][3:0][FILL_BITS-1:0] lane_push_beat;
  logic [2:0][3:0]                lane_pop;
  logic [2:0][3:0]                lane_valid;
  logic [2:0][3:0][FILL_BITS-1:0] lane_beat;
  logic [2:0][3:0]                lane_room;
  logic [2:0][3:0]                lane_room_local;

  // Register the column resets twice
  always_ff @(posedge clk) begin
    column_q1 <= column_reset;
    column_q2 <= column_q1;
  end

  // Lane buffers. At column c the lane of port j runs east when j <= c.
  for (genvar c = 0; c < 3; c++) begin : g_column
    for (genvar j = 0; j < 4; j++) begin : g_port
      if (j <= c) begin : g_east
        assign lane_push[c][j] = push_east[c][j];
        assign lane_push_beat[c][j] = src_beat[c][j];
        assign lane_pop[c][j] = src_pop[c+1][j];
      end
      else begin : g_west
        assign lane_push[c][j] = push_west[c+1][j];
        assign lane_push_beat[c][j] = src_beat[c+1][j];
        assign lane_pop[c][j] = src_pop[c][j];
      end

      skid_buffer #(
        .WIDTH (FILL_BITS),
        .DEPTH (LANE_DEPTH)
      ) u_lane (
        .clk             (clk),
        .clear           (column_q2[c]),
        .push            (lane_push[c][j]),
        .push_data       (lane_push_beat[c][j]),
        .pop             (lane_pop[c][j]),
        .head_valid      (lane_valid[c][j]),
        .head_data       (lane_beat[c][j]),
        .room            (lane_room[c][j]),
        .head_valid_next (),
        .room_next       ()
      );

      // The pushing group sees the lane's room through registers of its own side: the lane is
      // taken by its push and freed by its pop, which reaches this side one cycle later. The
      // lane's valid equals busy_q & !pop_q at every edge after a clear: the clear empties all
      // three, and since a push needs room and a pop a valid head, the two never meet in one
      // cycle, so (push | valid) & !pop, the copy's next value, is push | (valid & !pop), the
      // lane's. The copy therefore equals the lane's own room. The lane itself stands by the
      // group that pops it, and no handshake crosses the column both ways in one cycle.
      logic busy_q;
      logic pop_q;

      always_ff @(posedge clk) begin
        if (column_q2[c]) begin
          busy_q <= 1'b0;
          pop_q <= 1'b0;
        end
        else begin
          busy_q <= lane_push[c][j] | (busy_q & !pop_q);
          pop_q <= lane_pop[c][j];
        end
      end

      assign lane_room_local[c][j] = !busy_q | pop_q;
    end
  end

  // Sources and onward lanes of each group
  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar j = 0; j < 4; j++) begin : g_port
      if (j == g) begin : g_own
        assign src_valid[g][j] = read_valid[j];
        assign src_beat[g][j] = read_beat[j];
        assign src_slice[g][j] = read_slice[j];
        assign read_pop[j] = src_pop[g][j];
      end
      else if (j < g) begin : g_from_west
        assign src_valid[g][j] = lane_valid[g-1][j];
        assign src_beat[g][j] = lane_beat[g-1][j];
        assign src_slice[g][j] = lane_beat[g-1][j][FILL_BITS-1-:3];
      end
      else begin : g_from_east
        assign src_valid[g][j] = lane_valid[g][j];
        assign src_beat[g][j] = lane_beat[g][j];
        assign src_slice[g][j] = lane_beat[g][j][FILL_BITS-1-:3];
      end

      if (g < 3 && j <= g) begin : g_east_room
        assign room_east[g][j] = lane_room_local[g][j];
      end
      else begin : g_no_east
        assign room_east[g][j] = 1'b0;
      end

      if (g > 0 && j >= g) begin : g_west_room
        assign room_west[g][j] = lane_room_local[g-1][j];
      end
      else begin : g_no_west
        assign room_west[g][j] = 1'b0;
      end
    end

    fill_group #(
      .LINE_BYTES (LINE_BYTES),
      .GROUP      (g)
    ) u_group (
      .clk         (clk),
      .reset       (group_reset[g]),
      .src_valid   (src_valid[g]),
      .src_beat    (src_beat[g]),
      .src_slice   (src_slice[g]),
      .src_pop     (src_pop[g]),
      .room_east   (room_east[g]),
      .room_west   (room_west[g]),
      .push_east   (push_east[g]),
      .push_west   (push_west[g]),
      .fill_valid  (fill_valid[2*g+1:2*g]),
      .fill_ready  (fill_ready[2*g+1:2*g]),
      .fill_data   (fill_data[2*g+1:2*g]),
      .fill_thread (fill_thread[2*g+1:2*g]),
      .fill_line   (fill_line[2*g+1:2*g]),
      .fill_kind   (fill_kind[2*g+1:2*g])
    );
  end

endmodule
