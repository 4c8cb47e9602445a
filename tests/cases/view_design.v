// Small partition for the view checks
module view_design (clk, din, dout);
  input clk;
  input [1:0] din;
  output [1:0] dout;

  wire clk_root;
  wire data0;
  wire data1;
  wire q0;
  wire q1;

  BUFx4_ASAP7_75t_R clkbuf_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R in_buffer0 (.A(din[0]), .Y(data0));
  BUFx2_ASAP7_75t_R in_buffer1 (.A(din[1]), .Y(data1));
  DFFHQNx1_ASAP7_75t_R data_reg0 (.CLK(clk_root), .D(data0), .QN(q0));
  DFFHQNx1_ASAP7_75t_R data_reg1 (.CLK(clk_root), .D(data1), .QN(q1));
  BUFx2_ASAP7_75t_R out_buffer0 (.A(q0), .Y(dout[0]));
  BUFx2_ASAP7_75t_R out_buffer1 (.A(q1), .Y(dout[1]));
endmodule
