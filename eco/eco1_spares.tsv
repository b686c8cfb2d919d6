# Spares of ECO 1 and their nets, as eco/eco1.tcl writes them
# spare	pin	net
spare_g22_nand2_0	Y	eco1_pll_guard_upper
spare_g22_nand2_0	A	_040101_
spare_g22_nand2_0	B	_025373_
spare_g22_nor2_0	A	_004692_
spare_g22_nor2_0	B	u_core.u_spi.shift\[6\]
spare_g22_nor2_0	Y	eco1_pll_guard_shift
spare_g22_nand2_1	Y	eco1_pll_guard_lower
spare_g22_nand2_1	A	eco1_pll_guard_shift
spare_g22_nand2_1	B	net10616
spare_g22_nor2_1	A	eco1_pll_guard_upper
spare_g22_nor2_1	B	eco1_pll_guard_lower
spare_g22_nor2_1	Y	eco1_pll_enable
spare_g22_mux2_0	A0	_025390_
spare_g22_mux2_0	A1	spare_g22_tielo_4_net
spare_g22_mux2_0	S	_025382_
spare_g22_mux2_0	X	eco1_id_bit1_term
spare_g22_tielo_4	L_LO	spare_g22_tielo_4_net
_089506_	B1	spare_g22_tielo_4_net
