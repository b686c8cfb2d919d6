// PLL black box

module baotou_pll (
  input  wire        REF,
  input  wire [11:0] CFG,
  output wire        CLK,
  output wire        CLK40,
  output wire        LOCK
);

endmodule
