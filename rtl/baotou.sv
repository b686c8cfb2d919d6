// Baotou-ISP chip top

module baotou (
  input  wire        PCLK,
  input  wire        LV,
  input  wire        FV,
  input  wire [9:0]  D,
  output wire        OCLK,
  output wire        OVALID,
  output wire        OSYNC,
  output wire [17:0] OQ,
  input  wire        REFCLK,
  input  wire        RST_N,
  input  wire        TEST_MODE,
  input  wire        SCAN_EN,
  input  wire        SCLK,
  input  wire        CS_N,
  input  wire        MOSI,
  output wire        MISO
);

  // Pad-side nets
  wire        pclk_pad;
  wire        lv_pad;
  wire        fv_pad;
  wire [9:0]  d_pad;
  wire        refclk_pad;
  wire        rst_n_pad;
  wire        test_mode_pad;
  wire        scan_en_pad;
  wire        sclk_pad;
  wire        cs_n_pad;
  wire        mosi_pad;
  wire        oclk_core;
  wire        ovalid_core;
  wire        osync_core;
  wire [17:0] oq_core;
  wire        miso_core;

  // PLL nets
  wire        pll_clk;
  wire        pll_clk40;
  wire        pll_lock;
  wire [11:0] pll_cfg;

  // The pads' supply pins stay out of the netlist and are joined by the
  // layout's global connections.

  // West pads: sensor port
  sg13g2_IOPadIn u_pad_PCLK (.pad(PCLK), .p2c(pclk_pad));
  sg13g2_IOPadIn u_pad_LV (.pad(LV), .p2c(lv_pad));
  sg13g2_IOPadIn u_pad_FV (.pad(FV), .p2c(fv_pad));
  sg13g2_IOPadIn u_pad_D_0 (.pad(D[0]), .p2c(d_pad[0]));
  sg13g2_IOPadIn u_pad_D_1 (.pad(D[1]), .p2c(d_pad[1]));
  sg13g2_IOPadIn u_pad_D_2 (.pad(D[2]), .p2c(d_pad[2]));
  sg13g2_IOPadIn u_pad_D_3 (.pad(D[3]), .p2c(d_pad[3]));
  sg13g2_IOPadIn u_pad_D_4 (.pad(D[4]), .p2c(d_pad[4]));
  sg13g2_IOPadIn u_pad_D_5 (.pad(D[5]), .p2c(d_pad[5]));
  sg13g2_IOPadIn u_pad_D_6 (.pad(D[6]), .p2c(d_pad[6]));
  sg13g2_IOPadIn u_pad_D_7 (.pad(D[7]), .p2c(d_pad[7]));
  sg13g2_IOPadIn u_pad_D_8 (.pad(D[8]), .p2c(d_pad[8]));
  sg13g2_IOPadIn u_pad_D_9 (.pad(D[9]), .p2c(d_pad[9]));

  // West pads: supplies
  sg13g2_IOPadIOVdd u_pad_IOVDD_W ();
  sg13g2_IOPadIOVss u_pad_IOVSS_W ();
  sg13g2_IOPadVdd u_pad_VDD_W ();
  sg13g2_IOPadVss u_pad_VSS_W ();

  // East pads: output port
  sg13g2_IOPadOut30mA u_pad_OCLK (.pad(OCLK), .c2p(oclk_core));
  sg13g2_IOPadOut30mA u_pad_OVALID (.pad(OVALID), .c2p(ovalid_core));
  sg13g2_IOPadOut30mA u_pad_OSYNC (.pad(OSYNC), .c2p(osync_core));
  sg13g2_IOPadOut30mA u_pad_OQ_0 (.pad(OQ[0]), .c2p(oq_core[0]));
  sg13g2_IOPadOut30mA u_pad_OQ_1 (.pad(OQ[1]), .c2p(oq_core[1]));
  sg13g2_IOPadOut30mA u_pad_OQ_2 (.pad(OQ[2]), .c2p(oq_core[2]));
  sg13g2_IOPadOut30mA u_pad_OQ_3 (.pad(OQ[3]), .c2p(oq_core[3]));
  sg13g2_IOPadOut30mA u_pad_OQ_4 (.pad(OQ[4]), .c2p(oq_core[4]));
  sg13g2_IOPadOut30mA u_pad_OQ_5 (.pad(OQ[5]), .c2p(oq_core[5]));
  sg13g2_IOPadOut30mA u_pad_OQ_6 (.pad(OQ[6]), .c2p(oq_core[6]));
  sg13g2_IOPadOut30mA u_pad_OQ_7 (.pad(OQ[7]), .c2p(oq_core[7]));
  sg13g2_IOPadOut30mA u_pad_OQ_8 (.pad(OQ[8]), .c2p(oq_core[8]));
  sg13g2_IOPadOut30mA u_pad_OQ_9 (.pad(OQ[9]), .c2p(oq_core[9]));
  sg13g2_IOPadOut30mA u_pad_OQ_10 (.pad(OQ[10]), .c2p(oq_core[10]));
  sg13g2_IOPadOut30mA u_pad_OQ_11 (.pad(OQ[11]), .c2p(oq_core[11]));
  sg13g2_IOPadOut30mA u_pad_OQ_12 (.pad(OQ[12]), .c2p(oq_core[12]));
  sg13g2_IOPadOut30mA u_pad_OQ_13 (.pad(OQ[13]), .c2p(oq_core[13]));
  sg13g2_IOPadOut30mA u_pad_OQ_14 (.pad(OQ[14]), .c2p(oq_core[14]));
  sg13g2_IOPadOut30mA u_pad_OQ_15 (.pad(OQ[15]), .c2p(oq_core[15]));
  sg13g2_IOPadOut30mA u_pad_OQ_16 (.pad(OQ[16]), .c2p(oq_core[16]));
  sg13g2_IOPadOut30mA u_pad_OQ_17 (.pad(OQ[17]), .c2p(oq_core[17]));

  // East pads: supplies
  sg13g2_IOPadIOVdd u_pad_IOVDD_E0 ();
  sg13g2_IOPadIOVss u_pad_IOVSS_E0 ();
  sg13g2_IOPadIOVdd u_pad_IOVDD_E1 ();
  sg13g2_IOPadIOVss u_pad_IOVSS_E1 ();

  // South pads: reference, reset and test
  sg13g2_IOPadIn u_pad_REFCLK (.pad(REFCLK), .p2c(refclk_pad));
  sg13g2_IOPadIn u_pad_RST_N (.pad(RST_N), .p2c(rst_n_pad));
  sg13g2_IOPadIn u_pad_TEST_MODE (.pad(TEST_MODE), .p2c(test_mode_pad));
  sg13g2_IOPadIn u_pad_SCAN_EN (.pad(SCAN_EN), .p2c(scan_en_pad));

  // South pads: supplies
  // The analog pads join VDDA and VSSA of the PLL as special nets in the
  // layout. Nothing reads them in the RTL, so they are kept by attribute.
  (* keep *) sg13g2_IOPadAnalog u_pad_VDDA (.pad(), .padres());
  (* keep *) sg13g2_IOPadAnalog u_pad_VSSA (.pad(), .padres());
  sg13g2_IOPadIOVdd u_pad_IOVDD_S ();
  sg13g2_IOPadIOVss u_pad_IOVSS_S ();
  sg13g2_IOPadVdd u_pad_VDD_S ();
  sg13g2_IOPadVss u_pad_VSS_S ();

  // North pads: SPI
  sg13g2_IOPadIn u_pad_SCLK (.pad(SCLK), .p2c(sclk_pad));
  sg13g2_IOPadIn u_pad_CS_N (.pad(CS_N), .p2c(cs_n_pad));
  sg13g2_IOPadIn u_pad_MOSI (.pad(MOSI), .p2c(mosi_pad));
  sg13g2_IOPadOut16mA u_pad_MISO (.pad(MISO), .c2p(miso_core));

  // North pads: supplies
  sg13g2_IOPadIOVdd u_pad_IOVDD_N ();
  sg13g2_IOPadIOVss u_pad_IOVSS_N ();
  sg13g2_IOPadVdd u_pad_VDD_N0 ();
  sg13g2_IOPadVss u_pad_VSS_N0 ();
  sg13g2_IOPadVdd u_pad_VDD_N1 ();
  sg13g2_IOPadVss u_pad_VSS_N1 ();

  // PLL
  baotou_pll u_pll (
    .REF   (refclk_pad),
    .CFG   (pll_cfg),
    .CLK   (pll_clk),
    .CLK40 (pll_clk40),
    .LOCK  (pll_lock)
  );

  // Core
  baotou_core u_core (
    .pclk      (pclk_pad),
    .lv        (lv_pad),
    .fv        (fv_pad),
    .d         (d_pad),
    .pll_clk   (pll_clk),
    .pll_clk40 (pll_clk40),
    .pll_lock  (pll_lock),
    .pll_cfg   (pll_cfg),
    .refclk    (refclk_pad),
    .rst_n     (rst_n_pad),
    .test_mode (test_mode_pad),
    .scan_en   (scan_en_pad),
    .sclk      (sclk_pad),
    .cs_n      (cs_n_pad),
    .mosi      (mosi_pad),
    .miso      (miso_core),
    .oclk      (oclk_core),
    .ovalid    (ovalid_core),
    .osync     (osync_core),
    .oq        (oq_core)
  );

endmodule
