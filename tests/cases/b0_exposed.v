// Level with short hold margins and a slow net
module b0_exposed (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire q0, q1, clk_late0, clk_late, long_wire;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(data_in), .QN(q0));
  BUFx2_ASAP7_75t_R clock_delay0 (.A(clk), .Y(clk_late0));
  BUFx2_ASAP7_75t_R clock_delay1 (.A(clk_late0), .Y(clk_late));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_late), .D(q0), .QN(q1));
  BUFx2_ASAP7_75t_R weak_driver (.A(q1), .Y(long_wire));
  DFFHQNx1_ASAP7_75t_R far (.CLK(clk), .D(long_wire), .QN(data_out));
endmodule
