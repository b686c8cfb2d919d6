--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -100,23 +100,38 @@
 
 Registers are 16 bits wide. Bits not listed read as 0 and ignore writes. An address not listed reads as 0 and ignores writes.
 
-======= =========== ====== ======= ========================================================
-Address Name        Access Reset   Contents
-======= =========== ====== ======= ========================================================
-0x00    ID          R      0xB701  chip identifier
-0x01    CONTROL     R/W    0x0000  [0] PIPE_RST holds the processing pipeline in reset; [1] RX_RST holds the receiver in reset
-0x02    ANGLE_ORDER R/W    0x0036  [1:0] angle of quad position 0, [3:2] position 1, [5:4] position 2, [7:6] position 3
-0x03    EPS_COLOR   R/W    0x0040  color-pass regularization eps, DN^2; 0 is read as 1
-0x04    EPS_ANGLE   R/W    0x0010  angle-pass regularization eps, in 8-bit guide units squared; 0 is read as 1
-0x05    PLL_CFG     R/W    0x0406  [11:0] static PLL setting
-0x06    STATUS      R      --      [0] PLL locked, [1] frame in progress, [2] output phase mismatch seen since reset
-0x07    COUNTS      R      0x0000  [7:0] frames sent, [11:8] frames dropped, [15:12] FIFO overflows, each counting modulo its width
-======= =========== ====== ======= ========================================================
+======= =========== ====== ============= ==================================================================================================
+Address Name        Access Reset         Contents
+======= =========== ====== ============= ==================================================================================================
+0x00    ID          R      0xB701 in 1.0 chip identifier of the revision (section Revisions)
+                           0xB702 in 1.1
+0x01    CONTROL     R/W    0x0000        [0] PIPE_RST holds the processing pipeline in reset; [1] RX_RST holds the receiver in reset
+0x02    ANGLE_ORDER R/W    0x0036        [1:0] angle of quad position 0, [3:2] position 1, [5:4] position 2, [7:6] position 3
+0x03    EPS_COLOR   R/W    0x0040        color-pass regularization eps, DN^2; 0 is read as 1
+0x04    EPS_ANGLE   R/W    0x0010        angle-pass regularization eps, in 8-bit guide units squared; 0 is read as 1
+0x05    PLL_CFG     R/W    0x0406        [11:0] static PLL setting; in release 1.1 a write is taken only when its bits [7:0] are 6
+0x06    STATUS      R      --            [0] PLL locked, [1] frame in progress, [2] output phase mismatch seen since reset
+0x07    COUNTS      R      0x0000        [7:0] frames sent, [11:8] frames dropped, [15:12] FIFO overflows, each counting modulo its width
+======= =========== ====== ============= ==================================================================================================
 
 Quad position p of pixel (y, x) is 2 (y mod 2) + (x mod 2). An angle code is 0 for 0 degrees, 1 for 45, 2 for 90 and 3 for 135. The reset value 0x0036 gives 90, 45, 135 and 0 degrees at positions 0 to 3.
 
 The PLL setting 0x0406 gives 120 MHz from a 20 MHz reference: bits [7:0] are the feedback divider (6) and bits [11:8] the charge-pump setting (4). The PLL only locks with a feedback divider of 6.
 
+Revisions
+~~~~~~~~~
+
+Release 1.1 is release 1.0 with ECO 1, a change made in the metal layers alone. The two revisions differ in ID and in the writes that PLL_CFG takes, and behave alike everywhere else.
+
+=========== ====== =====================================================================================================
+Release     ID     PLL_CFG write
+=========== ====== =====================================================================================================
+1.0         0xB701 taken whatever its data
+1.1 (ECO 1) 0xB702 taken whole when bits [7:0] of the write data are 6, and refused otherwise
+=========== ====== =====================================================================================================
+
+Read ID to tell the revisions apart. In release 1.0 a PLL_CFG write with a divider other than 6 is taken, and the PLL then loses lock, which holds the CLK and CLK40 domains in reset until you write a divider of 6 again. Release 1.1 refuses that write and PLL_CFG keeps its value. Bits [15:12] of the write data play no part in either revision. No register flags a refused write, so read PLL_CFG back to see whether a write was taken.
+
 Where requests meet
 -------------------
 
@@ -130,6 +145,8 @@
 Receive FIFO full                                           The pixel is lost and COUNTS[15:12] increments. The frame still ends, but its output values are not defined, and the next frame is exact. With the sensor timing above the FIFO never fills.
 PIPE_RST or RX_RST set during a frame                       The frame in progress is discarded, the output stops at a pixel boundary, and processing resumes with the first frame that starts after both resets are released.
 PLL lock lost                                               CLK and CLK40 domains are reset, the SPI registers keep their values, and the settings are copied again on release.
+PLL_CFG write with bits [7:0] other than 6, release 1.1     The write is refused. PLL_CFG keeps its value, bits [11:8] included, and no other register changes. The PLL is not affected, so its lock, STATUS[0], CLK and CLK40 go on as before, and so does a frame of pixels in progress. The SPI frame ends as any write frame does, with MISO at 0, and a later read of PLL_CFG returns the old value. The same holds in every SPI frame, the first one after RST_N rises included. Release 1.0 takes the write, and the PLL loses lock as in the row above.
+PLL_CFG write, taken or refused, and a settings copy        A PLL_CFG write never flips the settings toggle, so it starts no copy and changes no shadow register. A settings write never shares an SPI frame with it, since a frame carries one address. A settings write in the SPI frame before or after it is copied as in the first row, and takes effect at the first pixel of the next frame of pixels. In release 1.1 a refused write leaves the PLL's lock as it was, so no further copy follows it. In release 1.0 a write with another divider drops the lock, which resets the CLK and CLK40 domains and discards the frame in progress, and the settings are copied again when the domains are released, after you write a divider of 6 and the PLL relocks.
 CS_N rises before the 24th edge                             The frame is discarded and no register changes.
 RST_N asserted                                              Every domain is reset and every register returns to its reset value.
 =========================================================== =============================================================================================================
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -666,3 +666,99 @@
 =============================== ============ ======================================================
 
 The straps are 10 um wide to match the PLL's pins. The analog pad's core-side pin is on Metal2 and Metal3, so each strap reaches it through a via stack from Metal3 to TopMetal1. Via3 and Via4 have 20 ohm a cut and TopVia1 4 ohm a cut, so at least 44 cuts on each of the three levels keep the stack under 1 ohm (6 mV). Read as mA per cut, the LEF's limits for these cut layers (0.4 mA for Via3 and Via4, 1.4 mA for TopVia1) ask for only 15 and 5 cuts. The drop on VDDA is then about 10 mV of the 24 mV, and VSSA is built the same way.
+
+ECO 1
+-----
+
+Release 1.1 is release 1.0 (commit 63ab9dc) with one functional change, ECO 1, made in the metal layers alone. The register file refuses a PLL_CFG write whose bits [7:0] are not 6, and PLL_CFG then keeps its value. ID reads 0xB702 in place of 0xB701. Nothing else changes, and the interface page gives both revisions (sections Revisions and Where requests meet). The PLL locks only with a feedback divider of 6, so in release 1.0 a single write with another divider holds the CLK and CLK40 domains in reset until the host writes a divider of 6 again. The new ID lets software tell the revisions apart.
+
+Release 1.0 is signed off. A change in the metal and via layers keeps its base layers, placement, clock tree and pins, so the base-layer masks of release 1.0 stay valid and every net but the few that the change reroutes keeps the layout it was signed off with. The change needs five gates, and the spare cells provide them (section Spare cells).
+
+Sources and build
+~~~~~~~~~~~~~~~~~
+
+Release 1.0's RTL, testbench, constraints and flow scripts are not edited, so ``make`` still rebuilds release 1.0's database. Every RTL, testbench and document change of the ECO is a patch in ``eco/``. ``make eco1-sources`` applies each to a copy of the sources in ``build/eco1/src`` and fails unless it applies without fuzz or offset. The patch to ``rtl/reg_file.sv`` changes the ID constant and adds the divider to the condition of the PLL_CFG write.
+
+``make eco1-synth`` synthesizes the patched RTL, which the equivalence checks use. The layout of release 1.1 is not built from that netlist. ``eco/eco1.tcl`` runs on release 1.0's final routed database as a build variant of its own (``make eco1-layout``). It checks the netlist, connects the spare gates, disconnects what the change removes, takes the wires off every touched net, routes those nets again and writes the database. ``make eco1-final`` and ``make eco1-finish`` then write the merged GDS, the seal ring and the fill as for release 1.0.
+
+Logic from the netlist
+~~~~~~~~~~~~~~~~~~~~~~
+
+The gates of the ECO were chosen from the netlist as synthesis built it. The script checks the driver of every net below, and the loads of E, _025382_ and _025390_, against the netlist they were read from, and stops on any difference, so it cannot run on another netlist.
+
+PLL_CFG takes write_data through one sg13g2_a22oi_1 a bit, selected by the write enable E and its inverse. E is net _040101_, an sg13g2_and3_1 of write and the decode of address 5, and drives the inverter _104213_, which gives ~E, and the B1 or B2 pins of six a22oi cells. ~E and its buffered copies select the rest. At the 24th SCLK edge write_data[7:0] is {shift[6:0], MOSI}, so a divider of 6 (0000 0110) needs shift[1:0] at 1 and shift[6:2] and MOSI at 0. The read decoder already forms most of these terms:
+
+=========== ================ ====================================
+Net         Driver           Value
+=========== ================ ====================================
+_040101_    sg13g2_and3_1    E, the PLL_CFG write enable
+_025373_    sg13g2_nor2b_1   shift[1] & ~|shift[5:2]
+_004692_    sg13g2_inv_1     ~shift[0]
+net10616    sg13g2_inv_1     ~MOSI, after MOSI's hold delay chain
+=========== ================ ====================================
+
+Four spare gates of group g22 form the guarded enable E' = E & (write_data[7:0] == 6):
+
+================= ========================================== =================================================
+Spare             Inputs                                     Output
+================= ========================================== =================================================
+spare_g22_nand2_0 _040101_, _025373_                         eco1_pll_guard_upper
+spare_g22_nor2_0  _004692_, shift[6]                         eco1_pll_guard_shift, shift[0] & ~shift[6]
+spare_g22_nand2_1 eco1_pll_guard_shift, net10616             eco1_pll_guard_lower
+spare_g22_nor2_1  eco1_pll_guard_upper, eco1_pll_guard_lower eco1_pll_enable, E'
+================= ========================================== =================================================
+
+E' takes all seven loads of E, the inverter included, so the select and its inverse both follow E' and the a22oi cells keep their nets.
+
+In the read multiplexer the address 0 select _025382_ (an sg13g2_and3_1) sets the seven ones of 0xB701. Bit 0 comes through pin B1 of the sg13g2_a21oi_1 _089506_, which it shares with bit 0 of ANGLE_ORDER at address 2. That pin moves to the tie net spare_g22_tielo_4_net, a logic 0, so bit 0 reads 0 at address 0 and ANGLE_ORDER reads as before. read_data[1] is the sg13g2_nand4_1 _089517_ of address terms, and its D input was the address 1 term _025390_, the NAND2 of the address 1 select and RX_RST. D now comes from spare_g22_mux2_0 (S on _025382_, A0 on _025390_, A1 on the tie net), which passes the address 1 term at every address but 0 and a 0 at address 0, so bit 1 reads 1 there. ID then reads 0xB702, and its other six ones keep their paths.
+
+Spares used and left
+~~~~~~~~~~~~~~~~~~~~
+
+The script takes the nearest group to E's driver _104212_ that holds two free nand2, two free nor2 and a free mux2. That is g22, centred at about (1581, 1563) um and 81 um from the driver in x plus y. The ECO uses five of its gates (two nand2, two nor2 and the mux2) and takes its logic 0 from spare_g22_tielo_4, which goes on tying the inputs of other spares. The script clears dont_touch on the five gates, which the flow set to keep them through repair. 721 of the 726 spares stay unused. Group g22 keeps 2 nand2, 2 nor2, 4 inv, 2 buf and its scan flop, and every other group its full set (integration notes, section Spare cells).
+
+``eco/eco1_spares.tsv`` records every pin of the used spares with its net. ``make eco1-layout`` fails when the spares and nets that the script takes differ from it.
+
+Routing
+~~~~~~~
+
+The script makes 24 pin edits on 15 nets, the new nets included. It takes the wires off those nets and routes them again, with the global router in incremental mode and then the detailed router, and every other wire keeps its shape. An antenna on a rerouted net is mended by routing, with a jump to a higher layer, and never by a diode, because a diode would be a new cell. The script stops when any net breaks the antenna rules after routing. In the build of commit 96a2d57 the router ended with no violation and no antenna violation.
+
+The script also times the touched registers (PLL_CFG and the SPI read shift register) before and after the change, on extracted wires in the router's own timer at the slow and fast corners. These are the router's figures, not sign-off's, from the build of commit 96a2d57:
+
+=================================== ========= ======================================
+Quantity                            Slack     Path
+=================================== ========= ======================================
+Worst setup through the new gates   +50.3 ns  MOSI to pll_cfg[0], slow corner
+Worst hold through the new gates    +0.415 ns shift[6] to pll_cfg[10], fast corner
+Chip worst setup, before and after  +0.371 ns unchanged by the ECO
+Chip worst hold, before and after   +0.128 ns unchanged by the ECO
+=================================== ========= ======================================
+
+A PLL_CFG write has the 100 ns SCLK period less MOSI's input delay, so four more gates leave setup far from its limit.
+
+Sign-off
+~~~~~~~~
+
+``signoff/baotou_eco1.toml`` is the sign-off configuration of release 1.1. It includes the same locked limits as release 1.0's and has the same modes, corners, macros, timing entries and crossings. It points at the patched sources, the synthesized patched RTL, the ECO's final DEF and its sealed, filled GDS. Its [frozen] table starts from release 1.0's final DEF and keeps the ports, the clock tree, the placement, the base layers, the pins and their order and the outline, and also TopMetal1, TopMetal2, TopVia1 and TopVia2, which carry the grid and the pad connections. Only Metal1 to Metal5 and Via1 to Via4 may change. Besides the three goals of the locked limits, it has goals of its own:
+
+============== ===== ==========================================================================================
+Goal           Limit Reason
+============== ===== ==========================================================================================
+cells_added    0     the spares are used where they stand
+cells_removed  0     as above
+cells_resized  0     as above
+cells_moved    0     as above
+nets_rerouted  30    the 15 nets whose pins the ECO changes, and one neighbour each that the detailed router may
+                     move aside
+============== ===== ==========================================================================================
+
+In the build of commit 96a2d57 the frozen check found no cell added, removed, resized or moved, the base and top layers unchanged and 16 nets rerouted.
+
+``make signoff`` and ``make release`` sign off release 1.0 (``baotou``) and release 1.1 (``baotou_eco1``) one after the other, each with its own output in ``build/signoff/`` and its own steps, because one sign-off run takes up to two thirds of the build machine's memory. Every check of release 1.0 runs on release 1.1 as well: timing in both modes at every corner with extracted parasitics, the output window at the pads, the static IR drop, DRC with the kit's extra rules, LVS, antennas, the own checks and the fill timing. For release 1.1 verification must also show the following:
+
+* The testbench of release 1.1 keeps every run of release 1.0 and adds named runs of its own: a PLL_CFG write with a divider of 7 and one with a divider of 0, each read back unchanged, with STATUS[0] held at 1 and the next frame exact against the model, a write of 0x0506 read back as 0x0506 with lock held, an ID read of 0xB702, and PLL_CFG writes in the first SPI frame after RST_N rises and in the middle of a frame of pixels. Every run passes on the patched RTL and on the synthesized and final netlists of release 1.1.
+* Mutants and coverage run on the patched RTL with that testbench, at the bars of release 1.0.
+* The final netlist of release 1.1 is proved equal to the synthesized patched RTL and to the patched RTL, by sign-off and by ``make eco1-equivalence-final``.
+* Release 1.0's testbench fails on the synthesized and final netlists of release 1.1 (``eco1-old-bench``), and only at the checks of ID and of a PLL_CFG write with another divider, which shows that the change is in the layout.
+* ``make spares-final-eco1`` finds every spare where release 1.0's final DEF has it, the used spares connected exactly as ``eco/eco1_spares.tsv`` says, and every other spare still tied.
