// ============================================================================
// good.v : eight flops on one chain, the good twin of the cases below
// ============================================================================
// Written by make_scan_bad.py in this folder; edit that script instead.

module h2r_span (clk_core, enable, irq, rst_n, scan_en, scan_in, scan_mode, scan_out);
 input clk_core;
 input enable;
 output irq;
 input rst_n;
 input scan_en;
 input scan_in;
 input scan_mode;
 output scan_out;

 wire clk_root;
 wire clk_gated;
 wire q3_n;
 wire d1;
 wire d2;
 wire d4;
 wire d5;
 wire d7;
 wire f6_reset;
 wire floating;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire q7;

 sg13g2_buf_8 clkbuf_root (.A(clk_core), .X(clk_root));
 sg13g2_slgcp_1 clk_gate (.CLK(clk_root), .GATE(q0), .SCE(scan_en), .GCLK(clk_gated));
 sg13g2_xor2_1 u_d1 (.A(q0), .B(q1), .X(d1));
 sg13g2_nand2_1 u_d2 (.A(q1), .B(q2), .Y(d2));
 sg13g2_inv_1 u_d4 (.A(q4), .Y(d4));
 sg13g2_xor2_1 u_d5 (.A(q5), .B(q4), .X(d5));
 sg13g2_nor2_1 u_d7 (.A(q6), .B(q3), .Y(d7));
 sg13g2_inv_1 u_q3_n (.A(q3), .Y(q3_n));
 sg13g2_buf_1 u_irq (.A(q7), .X(irq));
 sg13g2_and2_1 u_scan_out (.A(q7), .B(scan_mode), .X(scan_out));
 sg13g2_buf_1 u_f6_reset (.A(rst_n), .X(f6_reset));
 sg13g2_sdfrbpq_1 f0 (.CLK(clk_root), .D(enable), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(q0));
 sg13g2_sdfrbpq_1 f1 (.CLK(clk_root), .D(d1), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_sdfrbpq_1 f2 (.CLK(clk_root), .D(d2), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en), .Q(q2));
 sg13g2_sdfrbpq_1 f3 (.CLK(clk_root), .D(q2), .RESET_B(rst_n), .SCD(q2), .SCE(scan_en), .Q(q3));
 sg13g2_sdfrbpq_1 f4 (.CLK(clk_gated), .D(d4), .RESET_B(rst_n), .SCD(q3_n), .SCE(scan_en), .Q(q4));
 sg13g2_sdfrbpq_1 f5 (.CLK(clk_gated), .D(d5), .RESET_B(rst_n), .SCD(q4), .SCE(scan_en), .Q(q5));
 sg13g2_sdfrbpq_1 f6 (.CLK(clk_gated), .D(q5), .RESET_B(f6_reset), .SCD(q5), .SCE(scan_en), .Q(q6));
 sg13g2_sdfrbpq_1 f7 (.CLK(clk_gated), .D(d7), .RESET_B(rst_n), .SCD(q6), .SCE(scan_en), .Q(q7));
endmodule
