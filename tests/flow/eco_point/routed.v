module small (clk, x, y, z, w);
  input clk;
  input x;
  input y;
  input z;
  output w;
  wire qa, qb, qc, qo, both;
  DFFHQNx1_ASAP7_75t_R \a_reg$_DFF_P_  (.CLK(clk), .D(x), .QN(qa));
  DFFHQNx1_ASAP7_75t_R \b_reg$_DFF_P_  (.CLK(clk), .D(y), .QN(qb));
  DFFHQNx1_ASAP7_75t_R \c_reg$_DFF_P_  (.CLK(clk), .D(z), .QN(qc));
  NOR2x1_ASAP7_75t_R g1 (.A(qa), .B(qb), .Y(both));
  DFFHQNx1_ASAP7_75t_R \out_reg$_DFF_P_  (.CLK(clk), .D(both), .QN(qo));
  INVx1_ASAP7_75t_R g2 (.A(qo), .Y(w));
endmodule
