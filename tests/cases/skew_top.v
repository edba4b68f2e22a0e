// Top whose last partition is clocked late
module skew_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire chain0, chain1, chain2, chain3, chain4, chain5, chain6, chain7, chain8, clock_late0, clock_late1, clock_late2, clock_late3, clock_late4, clock_late5;

  DFFHQNx1_ASAP7_75t_R entry (.CLK(clk), .D(data_in), .QN(chain0));
  BUFx2_ASAP7_75t_R clock_delay0 (.A(clk), .Y(clock_late0));
  BUFx2_ASAP7_75t_R clock_delay1 (.A(clock_late0), .Y(clock_late1));
  BUFx2_ASAP7_75t_R clock_delay2 (.A(clock_late1), .Y(clock_late2));
  BUFx2_ASAP7_75t_R clock_delay3 (.A(clock_late2), .Y(clock_late3));
  BUFx2_ASAP7_75t_R clock_delay4 (.A(clock_late3), .Y(clock_late4));
  BUFx2_ASAP7_75t_R clock_delay5 (.A(clock_late4), .Y(clock_late5));
  skew_slice u_slice0 (.clk(clk), .data_in(chain0), .data_out(chain1));
  skew_slice u_slice1 (.clk(clk), .data_in(chain1), .data_out(chain2));
  skew_slice u_slice2 (.clk(clk), .data_in(chain2), .data_out(chain3));
  skew_slice u_slice3 (.clk(clk), .data_in(chain3), .data_out(chain4));
  skew_slice u_slice4 (.clk(clk), .data_in(chain4), .data_out(chain5));
  skew_slice u_slice5 (.clk(clk), .data_in(chain5), .data_out(chain6));
  skew_slice u_slice6 (.clk(clk), .data_in(chain6), .data_out(chain7));
  skew_slice u_slice7 (.clk(clock_late5), .data_in(chain7), .data_out(chain8));
  DFFHQNx1_ASAP7_75t_R exit (.CLK(clk), .D(chain8), .QN(data_out));
endmodule
