/* tiny acq_corr */
module acq_corr(clk_core, rst_core_n, srch_rate_mode, scan_en, bc_samp, det_peak_valid, scan_out);
  input clk_core;
  input rst_core_n;
  input srch_rate_mode;
  input scan_en;
  input [1:0] bc_samp;
  output det_peak_valid;
  output [1:0] scan_out;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  wire _6_;
  wire _7_;
  wire _8_;
  wire _9_;
  wire _20_;
  wire _21_;
  wire _22_;
  wire _23_;
  wire _25_;
  wire _27_;
  wire _29_;
  wire _31_;
  wire _34_;
  wire _36_;
  wire \rate_mode ;
  wire \g_lane[0].u_lane.accum_i[0] ;
  wire \u_dump.active ;
  wire \u_dump.sums_data_i[0] ;
  wire \u_sums_i.read_data[0] ;
  wire \u_detect.square_i[0][0] ;
  wire \u_detect.square_live ;
  wire \u_detect.mag[0][0] ;
  sg13g2_dfrbpq_1 \rate_mode$_DFF_PN0_  (
    .Q(\rate_mode ),
    .CLK(clk_core),
    .D(srch_rate_mode),
    .RESET_B(rst_core_n)
  );
  sg13g2_slgcp_1 \g_shadow[0].u_gate_shadow.u_cell  (
    .GCLK(_2_),
    .CLK(clk_core),
    .GATE(_1_),
    .SCE(scan_en)
  );
  sg13g2_nand2_1 _10_ (
    .Y(_1_),
    .A(\rate_mode ),
    .B(\u_dump.active )
  );
  sg13g2_tielo _11_ (
    .L_LO(scan_out[0])
  );
  sg13g2_tielo _12_ (
    .L_LO(scan_out[1])
  );
  sg13g2_inv_1 _13_ (
    .Y(_5_),
    .A(\rate_mode )
  );
  sg13g2_dfrbpq_1 \g_lane[0].u_lane.accum_i[0]$_DFF_P_  (
    .Q(\g_lane[0].u_lane.accum_i[0] ),
    .CLK(_2_),
    .D(_3_),
    .RESET_B(rst_core_n)
  );
  sg13g2_dfrbpq_1 \g_lane[1].u_lane.accum_i[0]$_DFF_P_  (
    .Q(),
    .CLK(_2_),
    .D(_4_),
    .RESET_B(rst_core_n)
  );
  sg13g2_dfrbpq_1 \g_lane[1].u_lane.shadow_i[0]$_DFF_P_  (
    .Q(),
    .CLK(_2_),
    .D(_36_),
    .RESET_B(rst_core_n)
  );
  sg13g2_nand2_1 _14_ (
    .Y(_3_),
    .A(_5_),
    .B(bc_samp[0])
  );
  sg13g2_nand2_1 _15_ (
    .Y(_4_),
    .A(bc_samp[1]),
    .B(\g_lane[0].u_lane.accum_i[0] )
  );
  sg13g2_dfrbpq_1 \u_dump.active$_DFF_PN0_  (
    .Q(\u_dump.active ),
    .CLK(clk_core),
    .D(_6_),
    .RESET_B(rst_core_n)
  );
  sg13g2_dfrbpq_1 \u_dump.sums_data_i[0]$_DFF_P_  (
    .Q(\u_dump.sums_data_i[0] ),
    .CLK(clk_core),
    .D(_7_),
    .RESET_B(rst_core_n)
  );
  sg13g2_dfrbpq_1 \u_dump.index[0]$_DFF_P_  (
    .Q(),
    .CLK(clk_core),
    .D(_36_),
    .RESET_B(rst_core_n)
  );
  sg13g2_inv_1 _16_ (
    .Y(_6_),
    .A(_5_)
  );
  sg13g2_buf_1 _17_ (
    .X(_7_),
    .A(\g_lane[0].u_lane.accum_i[0] )
  );
  sg13g2_nand2_1 _35_ (
    .Y(_36_),
    .A(\rate_mode ),
    .B(\u_dump.active )
  );
  tinyram \u_sums_i.u_macro  (
    .A_CLK(clk_core),
    .A_ADDR(\u_dump.active ),
    .A_BIST_EN(_8_),
    .A_DIN({ \u_dump.sums_data_i[0] , 1'b0 }),
    .A_DOUT({ _9_, _20_ })
  );
  sg13g2_tielo _18_ (
    .L_LO(_8_)
  );
  sg13g2_dfrbpq_1 \u_sums_i.read_data[0]$_DFF_P_  (
    .Q(\u_sums_i.read_data[0] ),
    .CLK(clk_core),
    .D(_9_),
    .RESET_B(rst_core_n)
  );
  sg13g2_dfrbpq_1 \u_detect.square_i[0][0]$_DFF_P_  (
    .Q(\u_detect.square_i[0][0] ),
    .CLK(_22_),
    .D(_21_),
    .RESET_B(rst_core_n)
  );
  sg13g2_nand2_1 _19_ (
    .Y(_23_),
    .A(\u_sums_i.read_data[0] ),
    .B(\u_dump.sums_data_i[0] )
  );
  sg13g2_inv_1 _24_ (
    .Y(_21_),
    .A(_23_)
  );
  sg13g2_slgcp_1 \u_detect.g_stage[0].u_gate_stage.u_cell  (
    .GCLK(_22_),
    .CLK(clk_core),
    .GATE(_25_),
    .SCE(scan_en)
  );
  sg13g2_buf_1 _26_ (
    .X(_25_),
    .A(\u_detect.square_live )
  );
  sg13g2_dfrbpq_1 \u_detect.square_live$_DFF_PN0_  (
    .Q(\u_detect.square_live ),
    .CLK(clk_core),
    .D(\u_dump.active ),
    .RESET_B(rst_core_n)
  );
  sg13g2_dfrbpq_1 \u_detect.mag[0][0]$_DFF_P_  (
    .Q(\u_detect.mag[0][0] ),
    .CLK(clk_core),
    .D(_27_),
    .RESET_B(rst_core_n)
  );
  sg13g2_buf_1 _28_ (
    .X(_27_),
    .A(\u_detect.square_i[0][0] )
  );
  sg13g2_dfrbpq_1 \u_detect.mag_ok$_DFF_PN0_  (
    .Q(),
    .CLK(clk_core),
    .D(_34_),
    .RESET_B(rst_core_n)
  );
  sg13g2_inv_1 _32_ (
    .Y(_31_),
    .A(\u_detect.square_live )
  );
  sg13g2_nand2_1 _33_ (
    .Y(_34_),
    .A(_31_),
    .B(\u_detect.square_i[0][0] )
  );
  sg13g2_dfrbpq_1 \u_detect.det_peak_valid$_DFFE_PN0P_  (
    .Q(det_peak_valid),
    .CLK(clk_core),
    .D(_29_),
    .RESET_B(rst_core_n)
  );
  sg13g2_nand2_1 _30_ (
    .Y(_29_),
    .A(\u_detect.mag[0][0] ),
    .B(_31_)
  );
endmodule
