// Three clock gates, the second on the test mode pad

module gates (REFCLK,
    SCAN_EN,
    TEST_MODE,
    Q);
 input REFCLK;
 input SCAN_EN;
 input TEST_MODE;
 output [2:0] Q;
 wire clock;
 wire scan_enable;
 wire scan_enable_buffered;
 wire test_mode;
 wire enable;
 wire [2:0] gated_clock;

 sg13g2_IOPadIn u_pad_REFCLK (.p2c(clock),
    .pad(REFCLK));
 sg13g2_IOPadIn u_pad_SCAN_EN (.p2c(scan_enable),
    .pad(SCAN_EN));
 sg13g2_IOPadIn u_pad_TEST_MODE (.p2c(test_mode),
    .pad(TEST_MODE));
 sg13g2_buf_4 scan_enable_0_0 (.A(scan_enable),
    .X(scan_enable_buffered));
 sg13g2_tiehi u_enable_tie (.L_HI(enable));
 sg13g2_slgcp_1 \u_gate[0].u_cell  (.GATE(enable),
    .SCE(scan_enable_buffered),
    .CLK(clock),
    .GCLK(gated_clock[0]));
 sg13g2_slgcp_1 \u_gate[1].u_cell  (.GATE(enable),
    .SCE(test_mode),
    .CLK(clock),
    .GCLK(gated_clock[1]));
 sg13g2_slgcp_1 \u_gate[2].u_cell  (.GATE(enable),
    .SCE(scan_enable),
    .CLK(clock),
    .GCLK(gated_clock[2]));
 sg13g2_sdfrbpq_1 \u_flop[0]  (.CLK(gated_clock[0]),
    .D(test_mode),
    .SCD(test_mode),
    .SCE(scan_enable_buffered),
    .RESET_B(enable),
    .Q(Q[0]));
 sg13g2_sdfrbpq_1 \u_flop[1]  (.CLK(gated_clock[1]),
    .D(Q[0]),
    .SCD(Q[0]),
    .SCE(scan_enable_buffered),
    .RESET_B(enable),
    .Q(Q[1]));
 sg13g2_sdfrbpq_1 \u_flop[2]  (.CLK(gated_clock[2]),
    .D(Q[1]),
    .SCD(Q[1]),
    .SCE(scan_enable),
    .RESET_B(enable),
    .Q(Q[2]));
endmodule
