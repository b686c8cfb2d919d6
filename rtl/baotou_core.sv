// Core logic of the chip

module baotou_core (
  input  logic        pclk,
  input  logic        lv,
  input  logic        fv,
  input  logic [9:0]  d,
  input  logic        pll_clk,
  input  logic        pll_clk40,
  input  logic        pll_lock,
  output logic [11:0] pll_cfg,
  input  logic        refclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        oclk,
  output logic        ovalid,
  output logic        osync,
  output logic [17:0] oq
);

  // Hold the pads quiet until the units are connected
  assign pll_cfg = 12'h406;
  assign miso = 1'b0;
  assign oclk = 1'b0;
  assign ovalid = 1'b0;
  assign osync = 1'b0;
  assign oq = '0;

endmodule
