// Shifting queue

module hdr_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [DEPTH-1:0] valid,
  output logic [DEPTH-1:0] valid_next
);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] base_valid;
  logic [DEPTH-1:0] slot;

  // Entries fill from entry 0 up, so the valid bits form a thermometer code.
  // Remove the head on a pop
  assign base_valid = pop ? (valid >> 1) : valid;

  // Place a push in the first free entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        slot[i] = push & ~base_valid[i];
      end
      else begin
        slot[i] = push & ~base_valid[i] & base_valid[i-1];
      end
    end
  end

  assign valid_next = base_valid | slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end
    else begin
      valid <= valid_next;
    end
  end

  // Shift and load the entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (slot[i]) begin
        entries[i] <= push_data;
      end
      else if (pop && i < DEPTH - 1) begin
        entries[i] <= entries[(i + 1) % DEPTH];
      end
    end
  end

  assign head = entries[0];

endmodule
