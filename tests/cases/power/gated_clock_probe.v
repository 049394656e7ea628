// Clock gate probe for the power check
module gated_clock_probe (
  input  clk,
  input  enable_d,
  input  scan_en,
  input  rst_n,
  input  d,
  output q_gated,
  output q_free
);

  wire gclk;
  wire enable;

  sg13g2_dfrbpq_1 u_enable (.CLK(clk), .D(enable_d), .RESET_B(rst_n), .Q(enable));
  sg13g2_slgcp_1 u_gate (.GATE(enable), .SCE(scan_en), .CLK(clk), .GCLK(gclk));
  sg13g2_dfrbpq_1 u_gated (.CLK(gclk), .D(d), .RESET_B(rst_n), .Q(q_gated));
  sg13g2_dfrbpq_1 u_free (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(q_free));

endmodule
