Run e1: ECO 1 on release 1.0's routed database
===============================================

ECO 1 guards the PLL_CFG write enable with the feedback divider of 6 and moves the ID from 0xB701 to 0xB702, in metal alone. The script ``eco/eco1.tcl`` ran on release 1.0's final routed database (``build/flow/results/ihp-sg13g2/baotou/base/6_final.odb``, byte for byte the DEF of runs r13 to r15) in the main build folder, at commit 96a2d57, and the sign-off command then ran on the result as ``signoff run signoff/baotou_eco1.toml`` without ``--only``. The run was made before the testbench patch existed, so its bench, coverage, mutant and gate simulation checks ran release 1.0's testbench on the patched RTL and failed where that testbench reads the ID.

The netlist as synthesis built it
---------------------------------

The logic of the change was read from the final netlist, and the script checks each fact below before it edits, so that it stops on any other netlist.

- PLL_CFG takes ``write_data`` through one sg13g2_a22oi_1 a bit, selected by the write enable E (net ``_040101_``, an sg13g2_and3_1 of the write strobe and the address decode) and by ~E. E has seven loads: the inverter ``_104213_`` that gives ~E, and six a22oi select pins. ~E and its two rebuffered copies select the other six bits.
- ``write_data[7:0]`` is ``{shift[6:0], MOSI}``. The read decoder of the same SPI frame already has ``shift[1] & ~|shift[5:2]`` (net ``_025373_``, sg13g2_nor2b_1), ``~shift[0]`` (net ``_004692_``) and ``~MOSI`` after MOSI's hold delay chain (net ``net10616``).
- The address 0 select (net ``_025382_``, sg13g2_and3_1) sets the seven ones of 0xB701. Bit 0 enters through B1 of the a21oi ``_089506_``, which it shares with ANGLE_ORDER bit 0. ``read_data[1]`` is the NAND4 ``_089517_`` of address terms, whose D input is the address 1 term (net ``_025390_``).

Cut nets and used spares
------------------------

The change takes five gates of spare group g22, the group nearest the enable's driver ``_104212_`` (81 um from the group's centre), and one of its tie cells. The guard is E' = E & (write_data[7:0] == 6). Two NAND2 and two NOR2 gates give it, with no inverter, from nets that exist already:

=================  ==========================================  =====================  =============================
Spare              Inputs                                      Output net             Distance from the driver
=================  ==========================================  =====================  =============================
spare_g22_nand2_0  E (_040101_), _025373_                      eco1_pll_guard_upper   69.5 um from _104212_
spare_g22_nor2_0   ~shift[0] (_004692_), shift[6]              eco1_pll_guard_shift   12.5 um from _068818_
spare_g22_nand2_1  eco1_pll_guard_shift, ~MOSI (net10616)      eco1_pll_guard_lower   7.7 um from spare_g22_nor2_0
spare_g22_nor2_1   eco1_pll_guard_upper, eco1_pll_guard_lower  eco1_pll_enable        5.8 um from spare_g22_nand2_0
spare_g22_mux2_0   S = _025382_, A0 = _025390_, A1 = 0         eco1_id_bit1_term      34.6 um from _089505_
spare_g22_tielo_4  none (logic 0)                              spare_g22_tielo_4_net  the tie of the mux's inputs
=================  ==========================================  =====================  =============================

Cut and joined pins (24 edits, ``build/eco1/edits.tsv``):

- The seven loads of E move to ``eco1_pll_enable``, so E now drives only spare_g22_nand2_0.
- ``_089506_/B1`` moves from the address 0 select to the tie net, so bit 0 reads 0 at address 0 and ANGLE_ORDER bit 0 is unchanged.
- ``_089517_/D`` moves from ``_025390_`` to the mux, which forces that NAND4 input low at address 0, so bit 1 reads 1 there and the address 1 term is unchanged elsewhere.
- The mux's A1 stays on its tie, which also keeps tying the other spare inputs of its net.

``eco/eco1_spares.tsv`` is the table of every pin of the used spares, as the script writes it. The make rule fails when the script takes other spares than the table names, and the spare check (``make spares-final-eco1``) holds the final DEF to it.

Routing
-------

The script takes the wires off the 15 nets whose pins changed and routes them again incrementally (``global_route -start_incremental``, the edits, ``odb::dbWire_destroy``, ``-end_incremental``, ``detailed_route``). The detailed router ended with 0 violations, and ``check_antennas`` found 0 net and 0 pin violations, so no repair was needed. The script would stop on an antenna violation rather than add a diode. The script's run on the routed database took 16 s.

The sign-off command's frozen check compares the ECO's final DEF with release 1.0's:

=============== ====== =====
Figure          Value  Bound
=============== ====== =====
cells_added     0      0
cells_removed   0      0
cells_resized   0      0
cells_moved     0      0
nets_rerouted   16     30
=============== ====== =====

The 16 rerouted nets are the 15 touched ones and one neighbour (``_040003_``) that the detailed router moved aside. The bound of 30 allows one such neighbour for each touched net. Ports, clock tree, placement, base layers (fill cells included), pins, pin order, outline and the TopMetal1, TopMetal2, TopVia1 and TopVia2 layers are unchanged.

The first configuration listed every metal and via layer under ``layers``, which the check reads as layers to keep, so the frozen check failed on Metal1 to Metal5 and Via1 to Via4. The list now holds the grid's and pads' top layers only.

Timing on the touched paths
---------------------------

The router's timer, with extracted nominal parasitics (sign-off's figures follow):

============================================================  ==========  ==========
Path                                                          Before      After
============================================================  ==========  ==========
worst setup into PLL_CFG and read_shift, slow                 +50.514 ns  +50.316 ns
worst hold into PLL_CFG and read_shift, fast                  +0.215 ns   +0.215 ns
worst setup through the guard (MOSI to pll_cfg[0]), slow      --          +50.316 ns
worst hold through the guard (shift[6] to pll_cfg[10]), fast  --          +0.415 ns
worst setup through the mux (MOSI to read_shift[1]), slow     --          +51.442 ns
worst hold through the mux (rx_rst to read_shift[1]), fast    --          +0.472 ns
whole chip, worst setup                                       +0.371 ns   +0.371 ns
whole chip, worst hold                                        +0.128 ns   +0.128 ns
============================================================  ==========  ==========

Sign-off lines
--------------

::

  PASS  slack        36 of 36 items passed, 118 s
  PASS  equiv        6 of 6 items passed, 160 s
  FAIL  frozen       11 of 20 items passed, 326 s
  PASS  rtl          7 of 7 items passed, 917 s
  PASS  lvs          28 of 28 items passed, 2766 s
  PASS  drc          3 of 3 items passed, 3622 s
  PASS  goals        7 of 7 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL baotou_eco1 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, frozen, record

Sign-off's timing of the ECO revision equals release 1.0's: worst setup +0.293 ns (func, slow) and worst hold +0.033 ns (shift, fast). The final netlist is proved equal to the resynthesized patched RTL (equiv) and matches the patched RTL (rtl, 964 of 30,410 points on random runs as in release 1.0). DRC with the kit's extra rules and LVS pass. Power is 176.2 mW and the IR drop 1.18%, as in release 1.0. The frozen failure is the layer list above, and the record check had no row yet for ``baotou_eco1``.

Release 1.0's testbench on the ECO
----------------------------------

Run on the patched RTL (bench) and on the ECO's synthesized and final netlists (gate simulation), release 1.0's testbench fails in runs resets, fifo, spi and scan, each first at an ID read ("register 0x00 reads b702, expected b701"), and passes the seven other runs. The testbench goes on after an error, up to 25, and on the patched RTL its failing checks are all ID reads and the read-back of the refused divider:

- resets: the reset-value check after RST_N (tb/baotou_tb.sv line 139, called from line 347) and the ID read after a read of 12 edges (line 420)
- fifo: the reset-value check after RST_N (line 139, from line 539)
- spi: the reset-value checks at power-up, after read-back, after unmapped writes and after lock loss (line 139, from lines 585, 601, 622 and 634), the ID read-back of the register loop four times (line 594), and the read-back of divider 0xF9 (line 607: PLL_CFG reads 0406, expected 04f9)
- scan: the reset-value checks after scan mode, after the scan mode runs and after scan shift (line 139, from lines 1039, 1097 and 1140)

``make eco1-old-bench`` holds every later run on the two netlists to these four failing runs, each failing first at the ID (``eco/eco1_old_bench.txt``), and the seven others passing.

Memory
------

With the sign-off run and the steps beside it, the machine used up to 33 GB of its 47 GB, most of it in the first 40 minutes, when the extra DRC rules run beside timing and gate simulation. Two sign-off runs at once would not fit. ``make signoff`` therefore starts the ECO's sign-off command once release 1.0's has ended, and runs release 1.0's own checks and views beside it.

Not run here
------------

The steps beside and after sign-off (fill timing, antenna decks, own checks, views, pad slack) were not run on this layout; runs r16 and r17 run them.
