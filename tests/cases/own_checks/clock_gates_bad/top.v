// ============================================================================
// top.v : top with both spans on the ungated clock
// ============================================================================

module h2r_top(clk_core, rst_n, d, q);
  input clk_core;
  input rst_n;
  input [3:0] d;
  output [1:0] q;
  wire clk_inverted;
  wire [3:0] q_a;
  wire [3:0] q_b;
  sg13g2_inv_1 u_clock_inverter (
    .A(clk_core),
    .Y(clk_inverted)
  );
  h2r_span u_span_a (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .d(d),
    .q(q_a)
  );
  h2r_span u_span_b (
    .clk_core(clk_inverted),
    .rst_n(rst_n),
    .d(d),
    .q(q_b)
  );
  sg13g2_dfrbpq_1 \q_reg[0]  (
    .CLK(clk_core),
    .D(q_a[0]),
    .Q(q[0]),
    .RESET_B(rst_n)
  );
  sg13g2_sdfrbpq_1 \q_reg[1]  (
    .CLK(clk_inverted),
    .D(q_b[0]),
    .Q(q[1]),
    .RESET_B(rst_n),
    .SCD(1'h0),
    .SCE(1'h0)
  );
endmodule
