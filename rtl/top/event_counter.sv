// Segmented event counter

module event_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [31:0] count
);

  logic [3:0][7:0] part;
  logic [3:0][7:0] part_next;
  logic [3:0]      step;
  logic [2:0]      full_next;
  logic [3:0]      below_full;

  // Count in four bytes. A byte steps at the event that wraps every byte below it, which a flag
  // registered one cycle ahead tells, so no carry runs through more than one byte in a cycle
  // and a read never sees the bytes apart.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      step[k] = event_pulse && below_full[k];
      part_next[k] = part[k] + 8'(step[k]);
    end
    for (int k = 0; k < 3; k++) begin
      full_next[k] = part_next[k] == 8'hff;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      part <= '0;
      below_full <= 4'b0001;
    end
    else begin
      part <= part_next;
      below_full[0] <= 1'b1;
      below_full[1] <= full_next[0];
      below_full[2] <= full_next[0] && full_next[1];
      below_full[3] <= full_next[0] && full_next[1] && full_next[2];
    end
  end

  assign count = part;

endmodule
