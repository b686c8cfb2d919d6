VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 800000 ) ;
COMPONENTS 8 ;
- u_pll baotou_pll + FIXED ( 400000 40000 ) N ;
- u_clk_root sg13g2_buf_8 + PLACED ( 498240 366660 ) N ;
- u_clk40_root sg13g2_buf_8 + PLACED ( 508320 370440 ) N ;
- u_core.u_out.rise_bank_reg_0_ sg13g2_sdfrbp_1 + PLACED ( 600000 400680 ) N ;
- u_core.u_out.fall_bank_reg_0_ sg13g2_sdfrbp_1 + PLACED ( 600000 404460 ) FS ;
- u_core.u_out.oclk_fall_q sg13g2_sdfrbp_1 + PLACED ( 600000 408240 ) N ;
- u_core.u_out.oclk_rise_q sg13g2_sdfrbp_1 + PLACED ( 600000 412020 ) FS ;
- u_core.u_isp.far_reg sg13g2_sdfrbp_1 + PLACED ( 100320 699300 ) N ;
END COMPONENTS
PINS 1 ;
- REFCLK + NET REFCLK + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 420240 0 ) N ;
END PINS
NETS 5 ;
- REFCLK ( PIN REFCLK ) ( u_pll REF ) + USE CLOCK ;
- pll_clk ( u_pll CLK ) ( u_clk_root A ) + USE CLOCK ;
- pll_clk40 ( u_pll CLK40 ) ( u_clk40_root A ) + USE CLOCK ;
- clk_core ( u_clk_root X ) ( u_core.u_out.rise_bank_reg_0_ CLK ) ( u_core.u_out.fall_bank_reg_0_ CLK )
  ( u_core.u_out.oclk_fall_q CLK ) ( u_core.u_isp.far_reg CLK ) + USE CLOCK ;
- clk_out40 ( u_clk40_root X ) ( u_core.u_out.oclk_rise_q CLK ) + USE CLOCK ;
END NETS
END DESIGN
