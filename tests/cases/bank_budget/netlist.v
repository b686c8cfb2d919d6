// Three CLK register banks, one of them behind a clock gate

module baotou (REFCLK, SCAN_EN);
 input REFCLK;
 input SCAN_EN;

 wire clk;
 wire clk_pll;
 wire bypass;
 wire gated_clk;
 wire clknet_leaf_0_clk;
 wire clknet_leaf_1_clk;
 wire data_enable;
 wire reset_n;
 wire [3:0] count_q;
 wire [1:0] mode_q;
 wire [7:0] data_q;

 sg13g2_mux2_2 \u_core.u_clkrst.u_mux_clk.u_cell  (.A0(clk_pll),
    .A1(REFCLK),
    .S(bypass),
    .X(clk));
 sg13g2_slgcp_1 \u_core.u_isp.u_x.u_gate.u_cell  (.GATE(data_enable),
    .SCE(SCAN_EN),
    .CLK(clk),
    .GCLK(gated_clk));
 sg13g2_buf_4 clkbuf_leaf_0_clk (.A(clk),
    .X(clknet_leaf_0_clk));
 sg13g2_buf_4 clkbuf_leaf_1_clk (.A(gated_clk),
    .X(clknet_leaf_1_clk));
 sg13g2_sdfrbpq_1 \u_core.u_isp.u_frame.count[0]$_DFFE_PN0P_  (.CLK(clknet_leaf_0_clk),
    .D(count_q[0]),
    .RESET_B(reset_n),
    .SCD(count_q[0]),
    .SCE(SCAN_EN),
    .Q(count_q[0]));
 sg13g2_sdfrbpq_1 \u_core.u_isp.u_frame.count[1]$_DFFE_PN0P_  (.CLK(clknet_leaf_0_clk),
    .D(count_q[1]),
    .RESET_B(reset_n),
    .SCD(count_q[1]),
    .SCE(SCAN_EN),
    .Q(count_q[1]));
 sg13g2_sdfrbpq_1 \u_core.u_isp.u_frame.count[2]$_DFFE_PN0P_  (.CLK(clknet_leaf_0_clk),
    .D(count_q[2]),
    .RESET_B(reset_n),
    .SCD(count_q[2]),
    .SCE(SCAN_EN),
    .Q(count_q[2]));
 sg13g2_sdfrbpq_1 \u_core.u_isp.u_frame.count[3]$_DFFE_PN0P_  (.CLK(clknet_leaf_0_clk),
    .D(count_q[3]),
    .RESET_B(reset_n),
    .SCD(count_q[3]),
    .SCE(SCAN_EN),
    .Q(count_q[3]));
 sg13g2_sdfrbpq_1 \u_core.u_isp.u_x.mode[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(mode_q[0]),
    .RESET_B(reset_n),
    .SCD(mode_q[0]),
    .SCE(SCAN_EN),
    .Q(mode_q[0]));
 sg13g2_sdfrbpq_1 \u_core.u_isp.u_x.mode[1]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(mode_q[1]),
    .RESET_B(reset_n),
    .SCD(mode_q[1]),
    .SCE(SCAN_EN),
    .Q(mode_q[1]));
 sg13g2_sdfrbpq_1 \u_core.u_isp.u_x.data[0]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .D(data_q[0]),
    .RESET_B(reset_n),
    .SCD(data_q[0]),
    .SCE(SCAN_EN),
    .Q(data_q[0]));
 sg13g2_sdfrbpq_1 \u_core.u_isp.u_x.data[1]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .D(data_q[1]),
    .RESET_B(reset_n),
    .SCD(data_q[1]),
    .SCE(SCAN_EN),
    .Q(data_q[1]));
 sg13g2_sdfrbpq_1 \u_core.u_isp.u_x.data[2]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .D(data_q[2]),
    .RESET_B(reset_n),
    .SCD(data_q[2]),
    .SCE(SCAN_EN),
    .Q(data_q[2]));
 sg13g2_sdfrbpq_1 \u_core.u_isp.u_x.data[3]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .D(data_q[3]),
    .RESET_B(reset_n),
    .SCD(data_q[3]),
    .SCE(SCAN_EN),
    .Q(data_q[3]));
 sg13g2_sdfrbpq_1 \u_core.u_isp.u_x.data[4]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .D(data_q[4]),
    .RESET_B(reset_n),
    .SCD(data_q[4]),
    .SCE(SCAN_EN),
    .Q(data_q[4]));
 sg13g2_sdfrbpq_1 \u_core.u_isp.u_x.data[5]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .D(data_q[5]),
    .RESET_B(reset_n),
    .SCD(data_q[5]),
    .SCE(SCAN_EN),
    .Q(data_q[5]));
 sg13g2_sdfrbpq_1 \u_core.u_isp.u_x.data[6]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .D(data_q[6]),
    .RESET_B(reset_n),
    .SCD(data_q[6]),
    .SCE(SCAN_EN),
    .Q(data_q[6]));
 sg13g2_sdfrbpq_1 \u_core.u_isp.u_x.data[7]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .D(data_q[7]),
    .RESET_B(reset_n),
    .SCD(data_q[7]),
    .SCE(SCAN_EN),
    .Q(data_q[7]));
 RM_IHPSG13_1P_512x64_c2_bm_bist \u_core.u_isp.u_csum.u_ram[0].u_macro  (.A_CLK(clk));
endmodule
