// Reset, configuration and event pipelines

module strip_pipeline (
  input  logic       clk,
  input  logic       core_reset,
  input  logic [7:0] slice_enable,

  // Reset leaves
  output logic [7:0] slice_reset,
  output logic [3:0] group_reset,
  output logic [2:0] column_reset,
  output logic       west_reset,

  // Configuration leaves
  output logic [7:0] pipe_enable,

  // Events, from their sources to the counters
  input  logic [7:0] evt_request,
  input  logic [7:0] evt_line,
  input  logic [7:0] evt_drop,
  input  logic [3:0] evt_wback,
  output logic [7:0] count_request,
  output logic [7:0] count_line,
  output logic [7:0] count_drop,
  output logic [3:0] count_wback
);

  localparam int EVENT_DEPTH = 5;

  // Column k sits at x = 40 + 300 k um. Each column holds the reset and the configuration
  // three registers after the synchronizer, so every leaf below is the fourth register.
  logic [3:0]      chain_reset;
  logic [3:0][7:0] chain_enable;
  logic [2:0]      west_pad_reset;
  logic [2:0][7:0] west_pad_enable;
  logic [1:0]      column1_pad_reset;
  logic [1:0][7:0] column1_pad_enable;
  logic            column2_pad_reset;
  logic [7:0]      column2_pad_enable;
  logic [3:0]      tap_reset;
  logic [3:0][7:0] tap_enable;
  logic [7:0]      leaf_enable;

  // Main chain, one register per column
  assign chain_reset[0] = core_reset;

  always_ff @(posedge clk) begin
    for (int k = 1; k < 4; k++) begin
      chain_reset[k] <= chain_reset[k-1];
    end
  end

  assign chain_enable[0] = slice_enable;

  // The configuration is not reset here: the core's copy of CTRL keeps its value across a core
  // reset, and these registers pass it on as they do at any other time.
  always_ff @(posedge clk) begin
    for (int k = 1; k < 4; k++) begin
      chain_enable[k] <= chain_enable[k-1];
    end
  end

  // Pad the western columns to the same depth
  always_ff @(posedge clk) begin
    west_pad_reset[0] <= chain_reset[0];
    west_pad_reset[1] <= west_pad_reset[0];
    west_pad_reset[2] <= west_pad_reset[1];
    column1_pad_reset[0] <= chain_reset[1];
    column1_pad_reset[1] <= column1_pad_reset[0];
    column2_pad_reset <= chain_reset[2];
  end

  always_ff @(posedge clk) begin
    west_pad_enable[0] <= chain_enable[0];
    west_pad_enable[1] <= west_pad_enable[0];
    west_pad_enable[2] <= west_pad_enable[1];
    column1_pad_enable[0] <= chain_enable[1];
    column1_pad_enable[1] <= column1_pad_enable[0];
    column2_pad_enable <= chain_enable[2];
  end

  assign tap_reset = {chain_reset[3], column2_pad_reset, column1_pad_reset[1], west_pad_reset[2]};
  assign tap_enable = {chain_enable[3], column2_pad_enable, column1_pad_enable[1], west_pad_enable[2]};

  // Leaf registers: slice i takes column (i+1)/2, group g column g, lane column c column c+1
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      slice_reset[i] <= tap_reset[(i + 1) / 2 > 3 ? 3 : (i + 1) / 2];
    end
    for (int g = 0; g < 4; g++) begin
      group_reset[g] <= tap_reset[g];
    end
    for (int c = 0; c < 3; c++) begin
      column_reset[c] <= tap_reset[c+1];
    end
    west_reset <= tap_reset[0];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      leaf_enable[i] <= tap_enable[(i + 1) / 2 > 3 ? 3 : (i + 1) / 2][i];
    end
  end

  assign pipe_enable = leaf_enable;

  // Event pipelines. The slice port stages hold the first register of the slices' own events.
  // These take two registers less than the others, because a dropped fill beat reaches its
  // slice only after the lanes and the port stage, and must still be counted soon after its
  // transfer at the pins. Three registers still cover the strip at about 300 um each.
  delay_line #(
    .WIDTH (12),
    .DEPTH (EVENT_DEPTH)
  ) u_events (
    .clk (clk),
    .in  ({evt_wback, evt_request}),
    .out ({count_wback, count_request})
  );

  delay_line #(
    .WIDTH (16),
    .DEPTH (EVENT_DEPTH - 3)
  ) u_slice_events (
    .clk (clk),
    .in  ({evt_drop, evt_line}),
    .out ({count_drop, count_line})
  );

endmodule
