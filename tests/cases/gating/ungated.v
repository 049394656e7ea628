// Netlist with six of ten flip-flops behind a clock gate
module gating_bad(clk, enable, scan_en, rst_n, d, q);
  input clk;
  input enable;
  input scan_en;
  input rst_n;
  input [9:0] d;
  output [9:0] q;
  wire clk;
  wire enable;
  wire scan_en;
  wire rst_n;
  wire [9:0] d;
  wire [9:0] q;
  wire gated_clk;
  wire gated_clk_buffered;

  sg13g2_slgcp_1 gate_reg_group (
    .CLK(clk),
    .GATE(enable),
    .GCLK(gated_clk),
    .SCE(scan_en)
  );
  sg13g2_buf_1 gated_clk_buffer (
    .A(gated_clk),
    .X(gated_clk_buffered)
  );
  sg13g2_dfrbpq_1 \data_reg[0]  (
    .CLK(gated_clk_buffered),
    .D(d[0]),
    .Q(q[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \data_reg[1]  (
    .CLK(gated_clk_buffered),
    .D(d[1]),
    .Q(q[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \data_reg[2]  (
    .CLK(gated_clk_buffered),
    .D(d[2]),
    .Q(q[2]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \data_reg[3]  (
    .CLK(gated_clk_buffered),
    .D(d[3]),
    .Q(q[3]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \data_reg[4]  (
    .CLK(gated_clk_buffered),
    .D(d[4]),
    .Q(q[4]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \data_reg[5]  (
    .CLK(gated_clk_buffered),
    .D(d[5]),
    .Q(q[5]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \data_reg[6]  (
    .CLK(clk),
    .D(d[6]),
    .Q(q[6]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \data_reg[7]  (
    .CLK(clk),
    .D(d[7]),
    .Q(q[7]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \data_reg[8]  (
    .CLK(clk),
    .D(d[8]),
    .Q(q[8]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \data_reg[9]  (
    .CLK(clk),
    .D(d[9]),
    .Q(q[9]),
    .RESET_B(rst_n)
  );
endmodule
