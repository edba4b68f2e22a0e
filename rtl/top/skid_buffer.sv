// Lane buffer

module skid_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room,
  output logic             head_valid_next,
  output logic             room_next
);

  // A push is allowed only while room is high and a pop only while head_valid is high.
  // DEPTH 2 keeps a lane at one entry per cycle with registered handshakes; DEPTH 1 halves it.
  if (DEPTH == 1) begin : g_single

    logic valid;

    assign head_valid_next = push | (valid & !pop);

    always_ff @(posedge clk) begin
      if (clear) begin
        valid <= 1'b0;
      end
      else begin
        valid <= head_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        head_data <= push_data;
      end
    end

    assign head_valid = valid;
    assign room = !valid;
    assign room_next = !head_valid_next;

  end
  else begin : g_double

    logic             main_valid;
    logic             skid_valid;
    logic             skid_valid_next;
    logic             main_load;
    logic             skid_load;
    logic [WIDTH-1:0] skid_data;

    // Refill the head from the skid entry first
    assign head_valid_next = skid_valid | push | (main_valid & !pop);
    assign skid_valid_next = main_valid & !pop & (skid_valid | push);
    assign main_load = (pop | !main_valid) & (skid_valid | push);
    assign skid_load = main_valid & !pop & push;

    always_ff @(posedge clk) begin
      if (clear) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
      end
      else begin
        main_valid <= head_valid_next;
        skid_valid <= skid_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (main_load) begin
        head_data <= skid_valid ? skid_data : push_data;
      end
    end

    always_ff @(posedge clk) begin
      if (skid_load) begin
        skid_data <= push_data;
      end
    end

    assign head_valid = main_valid;
    assign room = !skid_valid;
    assign room_next = !skid_valid_next;

  end

endmodule
