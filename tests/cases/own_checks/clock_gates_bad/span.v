// ============================================================================
// span.v : span with two of four flops behind a gate
// ============================================================================

module h2r_span(clk_core, rst_n, d, q);
  input clk_core;
  input rst_n;
  input [3:0] d;
  output [3:0] q;
  wire clk_buffered;
  wire clk_gated;
  wire \u_unit.clk_leaf ;
  sg13g2_buf_1 u_clock_buffer (
    .A(clk_core),
    .X(clk_buffered)
  );
  sg13g2_slgcp_1 \u_unit.u_gate  (
    .CLK(clk_buffered),
    .GATE(d[0]),
    .SCE(1'h0),
    .GCLK(clk_gated)
  );
  assign \u_unit.clk_leaf  = clk_gated;
  sg13g2_dfrbpq_1 \u_unit.q_reg[0]  (
    .CLK(\u_unit.clk_leaf ),
    .D(d[0]),
    .Q(q[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_unit.q_reg[1]  (
    .CLK(clk_gated),
    .D(d[1]),
    .Q(q[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \q_reg[2]  (
    .CLK(clk_buffered),
    .D(d[2]),
    .Q(q[2]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \q_reg[3]  (
    .CLK(clk_core),
    .D(d[3]),
    .Q(q[3]),
    .RESET_B(rst_n)
  );
endmodule
