// Tiny level for the power split test
module tiny (clk,
    rst_n,
    scan_en,
    din,
    dout);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] din;
 output dout;

 wire clk_root;
 wire clk_leaf_a;
 wire clk_leaf_b;
 wire clk_leaf_m;
 wire clk_beta;
 wire next_0;
 wire tie_low;
 wire \u_alpha.count[0] ;
 wire \u_alpha.count[1] ;
 wire \u_alpha.count[2] ;
 wire [1:0] ram_out;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clk_root));
 sg13g2_buf_4 clkbuf_leaf_0_clk (.A(clk_root),
    .X(clk_leaf_a));
 sg13g2_buf_4 clkbuf_leaf_1_clk (.A(clk_root),
    .X(clk_leaf_b));
 sg13g2_buf_2 clkbuf_leaf_2_clk (.A(clk_root),
    .X(clk_leaf_m));
 sg13g2_slgcp_1 \u_beta_gate.u_cell  (.GCLK(clk_beta),
    .CLK(clk_leaf_b),
    .GATE(din[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_alpha.count[0]$_DFF_P_  (.Q(\u_alpha.count[0] ),
    .CLK(clk_leaf_a),
    .RESET_B(rst_n),
    .SCD(din[0]),
    .D(next_0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_alpha.count[1]$_DFF_P_  (.Q(\u_alpha.count[1] ),
    .CLK(clk_leaf_a),
    .RESET_B(rst_n),
    .SCD(\u_alpha.count[0] ),
    .D(\u_alpha.count[0] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_alpha.count[2]$_DFF_P_  (.Q(\u_alpha.count[2] ),
    .CLK(clk_leaf_b),
    .RESET_B(rst_n),
    .SCD(\u_alpha.count[1] ),
    .D(\u_alpha.count[1] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_beta.held$_DFF_P_  (.Q(dout),
    .CLK(clk_beta),
    .RESET_B(rst_n),
    .SCD(\u_alpha.count[2] ),
    .D(ram_out[0]),
    .SCE(scan_en));
 sg13g2_inv_1 _1_ (.A(\u_alpha.count[0] ),
    .Y(next_0));
 sg13g2_tielo tie_0 (.L_LO(tie_low));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_ram.u_macro  (.A_CLK(clk_leaf_m),
    .A_ADDR({tie_low,
    din[0]}),
    .A_DIN({2'b01}),
    .A_DOUT(ram_out));
endmodule
