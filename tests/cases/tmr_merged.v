// Netlist in which synthesis kept two copies of the POC state and merged the third.
module frgw_tmr_reg_w4 (input clk, output [3:0] q);
  sg13g2_dfrbpq_1 \q_reg[0] (.CLK(clk), .Q(q[0]));
  sg13g2_dfrbpq_1 \q_reg[1] (.CLK(clk), .Q(q[1]));
  sg13g2_dfrbpq_1 \q_reg[2] (.CLK(clk), .Q(q[2]));
  sg13g2_sdfrbpq_1 \q_reg[3] (.CLK(clk), .Q(q[3]));
endmodule
module frgw (input clk);
  frgw_tmr_reg_w4 \u_pe.u_poc.u_tmr_state_0 (.clk(clk));
  frgw_tmr_reg_w4 \u_pe.u_poc.u_tmr_state_1 (.clk(clk));
  sg13g2_dfrbpq_1 \u_pe.u_poc.u_tmr_state_2.q_reg[0] (.CLK(clk));
endmodule
