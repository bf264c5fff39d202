module small (clk, x, y, z, w);
  input clk;
  input x;
  input y;
  input z;
  output w;
  wire qa, qb, qc, qo, both, next;
  DFFHQNx1_ASAP7_75t_R \a_reg$_DFF_P_  (.CLK(clk), .D(x), .QN(qa));
  DFFHQNx1_ASAP7_75t_R \b_reg$_DFF_P_  (.CLK(clk), .D(y), .QN(qb));
  DFFHQNx1_ASAP7_75t_R \c_reg$_DFF_P_  (.CLK(clk), .D(z), .QN(qc));
  NOR2x1_ASAP7_75t_R g1 (.A(qa), .B(qb), .Y(both));
  OR2x2_ASAP7_75t_R g3 (.A(both), .B(qc), .Y(next));
  DFFHQNx1_ASAP7_75t_R \out_reg$_DFF_P_  (.CLK(clk), .D(next), .QN(qo));
  INVx1_ASAP7_75t_R g2 (.A(qo), .Y(w));
endmodule
