// Register chain

module delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    stage[0] <= in;
    for (int n = 1; n < DEPTH; n++) begin
      stage[n] <= stage[n-1];
    end
  end

  assign out = stage[DEPTH-1];

endmodule
