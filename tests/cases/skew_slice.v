// Partition with a registered input and output
module skew_slice (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire middle;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data_in), .QN(middle));
  DFFHQNx1_ASAP7_75t_R last (.CLK(clk), .D(middle), .QN(data_out));
endmodule
