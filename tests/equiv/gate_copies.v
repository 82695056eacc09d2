module top (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input [1:0] d;
  output [1:0] q;
  wire gclk;
  wire gclk_1;
  wire enable_buffered;
  sg13g2_buf_2 enable_buffer (.A(enable),
    .X(enable_buffered));
  sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(enable),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(gclk));
  sg13g2_slgcp_1 \u_gate.u_cell_1  (.GATE(enable_buffered),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(gclk_1));
  sg13g2_dfrbpq_1 \q_reg[0]  (.D(d[0]),
    .RESET_B(1'b1),
    .CLK(gclk),
    .Q(q[0]));
  sg13g2_dfrbpq_1 \q_reg[1]  (.D(d[1]),
    .RESET_B(1'b1),
    .CLK(gclk_1),
    .Q(q[1]));
endmodule
