// Fill crossbar group

module fill_group #(
  parameter int LINE_BYTES = 32,
  parameter int GROUP = 0
) (
  input  logic                          clk,
  input  logic                          reset,

  // Beats at the head of each port's lane, by port
  input  logic [3:0]                    src_valid,
  input  logic [3:0][8*LINE_BYTES+12:0] src_beat,
  input  logic [3:0][2:0]               src_slice,
  output logic [3:0]                    src_pop,

  // Onward lanes, by port
  input  logic [3:0]                    room_east,
  input  logic [3:0]                    room_west,
  output logic [3:0]                    push_east,
  output logic [3:0]                    push_west,

  // Slices 2*GROUP and 2*GROUP+1
  output logic [1:0]                    fill_valid,
  input  logic [1:0]                    fill_ready,
  output logic [1:0][8*LINE_BYTES-1:0]  fill_data,
  output logic [1:0][4:0]               fill_thread,
  output logic [1:0][2:0]               fill_line,
  output logic [1:0][1:0]               fill_kind
);

  localparam int DATA_BITS = 8 * LINE_BYTES;

  logic             reset_q1;
  logic             reset_q2;
  logic [3:0][1:0]  dest_group;
  logic [3:0]       dest_slice;
  logic [3:0]       local_beat;
  logic [3:0]       to_east;
  logic [3:0]       to_west;
  logic [1:0][3:0]  candidate;
  logic [1:0][3:0]  grant;
  logic [1:0]       slice_free;
  logic [1:0]       slice_load;
  logic [1:0][3:0]  high;
  logic [1:0][3:0]  priority_q;
  logic [1:0][DATA_BITS+9:0] selected;

  // Register the reset twice. The second register clears the group.
  always_ff @(posedge clk) begin
    reset_q1 <= reset;
    reset_q2 <= reset_q1;
  end

  // Sort the heads into local and onward beats
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      dest_group[j] = src_slice[j][2:1];
      dest_slice[j] = src_slice[j][0];
      local_beat[j] = src_valid[j] && dest_group[j] == 2'(GROUP);
      push_east[j] = src_valid[j] && to_east[j] && room_east[j];
      push_west[j] = src_valid[j] && to_west[j] && room_west[j];
    end
  end

  // Beats leave the end groups in one direction only
  for (genvar j = 0; j < 4; j++) begin : g_direction
    if (GROUP < 3) begin : g_east
      assign to_east[j] = dest_group[j] > 2'(GROUP);
    end
    else begin : g_no_east
      assign to_east[j] = 1'b0;
    end
    if (GROUP > 0) begin : g_west
      assign to_west[j] = dest_group[j] < 2'(GROUP);
    end
    else begin : g_no_west
      assign to_west[j] = 1'b0;
    end
  end

  // Pick a port for each slice, round-robin from the port after the last one served. priority_q
  // marks the ports after that one, so the choice is the first marked candidate, or else the first.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slice_free[k] = !fill_valid[k] || fill_ready[k];
      for (int j = 0; j < 4; j++) begin
        candidate[k][j] = local_beat[j] && dest_slice[j] == 1'(k);
      end
      high[k] = candidate[k] & priority_q[k];
      if (high[k] != 4'b0000) begin
        grant[k] = high[k] & (~high[k] + 4'd1);
      end
      else begin
        grant[k] = candidate[k] & (~candidate[k] + 4'd1);
      end
      slice_load[k] = slice_free[k] && candidate[k] != 4'b0000;
    end
  end

  assign src_pop = push_east | push_west | (slice_load[0] ? grant[0] : 4'b0000) | (slice_load[1] ? grant[1] : 4'b0000);

  // Select the granted beat
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      selected[k] = '0;
      for (int j = 0; j < 4; j++) begin
        if (grant[k][j]) begin
          selected[k] = selected[k] | src_beat[j][DATA_BITS+9:0];
        end
      end
    end
  end

  // Slice input registers
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (reset_q2) begin
        fill_valid[k] <= 1'b0;
        priority_q[k] <= 4'b1111;
      end
      else begin
        if (slice_free[k]) begin
          fill_valid[k] <= slice_load[k];
        end
        if (slice_load[k]) begin
          priority_q[k] <= ~4'({1'b0, grant[k], 1'b0} - 6'd1);
        end
      end
    end
  end

  // Load the data whenever the register is free, so that its enable does not wait for the
  // arbiter. With no beat granted the register takes zeros and stays invalid.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (slice_free[k]) begin
        {fill_kind[k], fill_line[k], fill_thread[k], fill_data[k]} <= selected[k];
      end
    end
  end

endmodule
