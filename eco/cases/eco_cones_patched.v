// ==========================================================================
// eco_cones_patched.v
// Patched netlist of the cone tool's cases
// ==========================================================================

module eco_case (clk, a_in, c_out);
  input clk;
  input a_in;
  output c_out;
  wire a_qn, b_qn, b_d, n_d, n_qn, c_d, c_qn;
  DFFHQNx1_ASAP7_75t_R \a_q$_DFF_P_  (.CLK(clk), .D(a_in), .QN(a_qn));
  INVx1_ASAP7_75t_R inv_b (.A(a_qn), .Y(b_d));
  DFFHQNx1_ASAP7_75t_R \b_q$_DFF_P_  (.CLK(clk), .D(b_d), .QN(b_qn));
  INVx1_ASAP7_75t_R inv_n (.A(b_qn), .Y(n_d));
  DFFHQNx1_ASAP7_75t_R \n_q$_DFF_P_  (.CLK(clk), .D(n_d), .QN(n_qn));
  INVx1_ASAP7_75t_R inv_c (.A(n_qn), .Y(c_d));
  DFFHQNx1_ASAP7_75t_R \c_q$_DFF_P_  (.CLK(clk), .D(c_d), .QN(c_qn));
  INVx1_ASAP7_75t_R inv_out (.A(c_qn), .Y(c_out));
endmodule
