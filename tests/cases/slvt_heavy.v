// Netlist with too many SLVT cells
module slvt_heavy (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire stage0, stage1, stage2;

  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(data_in), .QN(stage0));
  INVx1_ASAP7_75t_SL invert (.A(stage0), .Y(stage1));
  BUFx2_ASAP7_75t_SL drive (.A(stage1), .Y(stage2));
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(stage2), .QN(data_out));
endmodule
