Baotou-ISP plan
===============

Baotou-ISP rebuilds every pixel of a polarization-color sensor in two coupled passes and sends S0, S1 and S2 of each color for each pixel. It is one level, ``baotou``, in IHP SG13G2, with twelve single-port SRAMs, a PLL black box and a full pad ring. The core runs on CLK at 120 MHz and processes one pixel in a slot of six CLK cycles, which gives 20 Mpix/s.

This page is the specification. The pads, the registers and the formats at the ports are in the interface page.

Mosaic
------

Pixel (y, x) is in row y and column x, counted from 0 at the top left of the frame. The sensor repeats a super-pixel of 4 x 4 pixels made of four quads of 2 x 2 pixels. The quad of a pixel is given by qy = (y div 2) mod 2 and qx = (x div 2) mod 2:

== == =====
qy qx color
== == =====
0  0  R
0  1  G
1  0  G
1  1  B
== == =====

The quad position of a pixel is p = 2 (y mod 2) + (x mod 2). Each position carries one polarizer angle, which ANGLE_ORDER gives. A plane is a pair (color, position), so there are twelve planes. The regressions work on planes by position, and the angles are used only by the Stokes stage, so an angle order that is not a permutation still gives defined results.

Processing
----------

Every value below is an integer. ``floor`` rounds toward minus infinity, and a division by a power of two is an arithmetic shift. A box is clipped at the frame edges: samples outside rows 0 to H-1 or columns 0 to W-1 do not exist, and n counts only the samples inside. The reference model (``model/baotou_model.py``) implements this section bit for bit, and ``model/make_case.py`` writes test cases from it.

Guide
~~~~~

The guide I(y, x) is the mean of the raw samples in rows y-2 to y+1 and columns x-2 to x+1, clipped. With m samples in the box (4, 6, 8, 9, 12 or 16) and their sum s,

    I = min(1023, floor(s * RG[m] / 2^16)), with RG[m] = ceil(2^16 / m).

Inside the frame the box holds each of the 16 sample types once. RG is rounded up so that a flat frame keeps its value: with RG[12] = 5461, rounded to nearest, a flat frame of value v gives v - 1 in the boxes of 12 samples.

Color pass
~~~~~~~~~~

For each pixel (y, x) and each color c, the color pass regresses the raw samples of color c on the guide over the box of rows y-3 to y+3 and columns x-3 to x+3, clipped. Over the n samples of color c in the box, with guide value g and raw value r at each,

    Sx = sum g,  Sxx = sum g^2,  Sy = sum r,  Sxy = sum g r,  x0 = I(y, x),  eps = max(EPS_COLOR, 1).

All four sums are exact, although the column sums store each term in two parts (section Running sums). The 10-bit color value is C_c(y, x) = REG(n, Sx, Sxx, Sy, Sxy, x0, eps), and the angle pass and the color store use the 8-bit value C8_c(y, x) = floor(C_c(y, x) / 4).

A box of 7 x 7 inside a frame of at least 8 x 16 pixels always holds samples of all three colors, so n is never 0 in the color pass.

Angle pass
~~~~~~~~~~

For each pixel (y, x) and each plane (c, p), the angle pass regresses the raw samples of the plane on their own color's 8-bit color value over the box of rows y-2 to y+2 and columns x-4 to x+4, clipped. Over the n samples of the plane, with guide g = C8_c and raw value r at each,

    Sx = sum g,  Sxx = sum g^2,  Sy = sum r,  Sxy = sum g r,  x0 = C8_c(y, x),  eps = max(EPS_ANGLE, 1).

The plane value is P_cp(y, x) = REG(n, Sx, Sxx, Sy, Sxy, x0, eps) when n > 0. A plane with no sample in the box (n = 0) takes P_cp(y, x) = 4 C8_c(y, x). This happens only in the first and last rows, because 9 columns always hold every column phase. In row 0 the B planes at positions 2 and 3 are empty. In row H-1 two planes are empty, which ones depending on H mod 4: R at positions 0 and 1 for H mod 4 = 0, R at 2 and 3 for 1, B at 0 and 1 for 2, and B at 2 and 3 for 3. Note that 4 C8 is up to 3 below C, so in these rows S1 or S2 of a flat frame can read -1.

The box has five rows because the latency limit bounds the vertical reach of the window. Output (y, x) needs raw (y+6, x+8) (section Throughput and latency): one row below for the guide, three for the color pass and two for the angle pass. A column of reach costs a pixel time, but a row costs a line time, which only the 150 cycles of the limit can absorb. With seven rows in the angle box, pixel (y, x) would wait for raw row y+7, and the two cases of section Latency bound would become 7L + 8T + P and 8L - (W-8)T + P. Against the limit of 7L + 150 cycles, the first needs 8T + P <= 150, and the second (8 + b)T + P <= 150 for a line with b pixels of horizontal blanking. Even with P at T + 46 cycles, the write into the FIFO and the depth of the core alone (section Slot schedule), the first fails at every PCLK below 10.3 MHz (T above 11.6 cycles), and the second fails at 18 MHz on every line with more than 6 pixels of blanking.

Five rows give an R or B plane a single sample row in three of four row phases, since its rows lie four apart, and 2 or 3 of the nine columns. The four planes of one color then see a step edge at different places, so an unpolarized edge reads as polarized. The reference model gives these largest values of S1 and S2 on an unpolarized step from 200 to 800 (``model/test_model.py``, frames of 64 x 16 pixels, the edge moved through four phases):

=============== ===================== ================== ===================================
Edge            Edge between quads    Edge inside a quad Pixels with S1 or S2 other than 0
=============== ===================== ================== ===================================
Vertical        19                    28                 4 columns on each side
Horizontal      45                    75                 2 rows on each side
=============== ===================== ================== ===================================

The project's own limit for an unpolarized scene is 4 in S1 and S2. At a horizontal edge inside a quad, 75 is the whole step (600 / 8), which means that one plane of the color takes the dark side and another the bright side. A box of 5 x 5 gives 75 at both edges, so the nine columns lower the vertical case to 28, while the horizontal case has no row to spare. Both stay as a known limit of image quality (design review finding 11), and the box is not changed.

Regression
~~~~~~~~~~

REG(n, Sx, Sxx, Sy, Sxy, x0, eps), for n from 1 to 63, is computed exactly as follows.

1. D0 = n Sxx - Sx^2, set to 0 if negative. D = D0 + eps n^2, so D is at least 1.
2. N = n Sxy - Sx Sy, signed.
3. L = floor(log2 D), the position of the leading one of D.
4. d = floor(D 2^16 / 2^L), which lies from 2^16 to 2^17 - 1.
5. i = floor(d / 2^8) - 256, from 0 to 255, and t0 = T[i] with T[i] = round(2^25 / (513 + 2 i)).
6. e = d t0, and f = 2^33 - e.
7. r = floor(t0 floor(f / 2^16) / 2^16). This is one Newton step. r is never above 2^16 / (D / 2^L) and at most 2.2 units below it, over every d.
8. a = floor(N r / 2^(L + 4)), clamped to -2^17 to 2^17 - 1. a is the slope in units of 2^-12.
9. u = n x0 - Sx, and v = floor(a u / 2^12).
10. w = Sy + v.
11. The estimate is floor(w RN[n] / 2^16), clamped to 0 to 1023, with RN[n] = ceil(2^16 / n).

The table T has 256 entries of 16 bits and RN has 63 entries of 17 bits. T is rounded to the nearest integer, with halves rounded up. RN is rounded up, as RG is, so that a flat frame keeps its value: floor(w RN[n] / 2^16) equals w / n whenever w is a multiple of n up to 1023 n, and it is never below floor(w / n).

============ ================== ==================================================
Quantity     Color pass         Angle pass
============ ================== ==================================================
n            at most 25         at most 9
Sx, Sy       at most 25 575     Sx at most 2 295, Sy at most 9 207
Sxx, Sxy     below 2^25         below 2^22
D            below 2^31         below 2^27
N magnitude  below 2^28         below 2^23
============ ================== ==================================================

Stokes
~~~~~~

For each color c, let P_p be the plane value of (c, p) at the pixel and o_p the angle code of position p. Then

    S0 = floor((P_0 + P_1 + P_2 + P_3) / 16),
    S1 = sat(floor(sum over p of s1(o_p) P_p / 8)),
    S2 = sat(floor(sum over p of s2(o_p) P_p / 8)),

with s1 = +1 for code 0 (0 degrees), -1 for code 2 (90 degrees) and 0 otherwise, s2 = +1 for code 1 (45 degrees), -1 for code 3 (135 degrees) and 0 otherwise, and sat clamping to -128 to 127. S0 lies from 0 to 255.

Settings
~~~~~~~~

ANGLE_ORDER, EPS_COLOR and EPS_ANGLE are taken at the first pixel of a frame and hold for the whole frame, output rows included. A write during a frame takes effect from the next frame. Changing a setting in the middle of the running sums would subtract samples under other rules than they were added with.

Throughput and latency
----------------------

The core takes one pixel in a slot of six CLK cycles, which gives 20 Mpix/s at 120 MHz. The output port has the same ceiling, because a pixel is four half-words sent over two OCLK periods (50 ns). A sensor at the highest PCLK of 18 MHz sends a pixel every 6.67 CLK cycles, so the core runs ahead of the sensor and the receive FIFO only holds the few pixels that wait for their slot.

Output pixel (y, x) depends on raw pixels up to row y+6 and column x+8:

========== ==== =======
Step       Rows Columns
========== ==== =======
Guide      +1   +1
Color pass +3   +3
Angle pass +2   +4
Total      +6   +8
========== ==== =======

A row of W pixels takes exactly W slots. In slot s of output row y, the core enters column s+8 of raw row y+6 and sends pixel (y, s). The last eight slots of a row have no column left to enter. The first eight slots of the next row enter columns 0 to 7 of raw row y+7 and send nothing, and they run in those same eight slots on a second bank of horizontal-sum registers. A line of 640 pixels therefore takes 3,840 cycles, and the workload run must report pixel_cycles of at most 6.0.

After the last row of a frame the core runs six flush rows of W slots each. They enter empty rows, which the clipping excludes from every box, and complete output rows H-6 to H-1. Six is the row reach of the window.

Latency bound
~~~~~~~~~~~~~

Let T be the PCLK period and L the line time (interface page, section Sensor port), both in CLK cycles. The pipeline depth P is the number of CLK cycles from the input register of the last raw pixel that a result needs to the output register of that result. It includes the PCLK period T in which the receiver writes the pixel into the FIFO, the FIFO crossing, the wait for the next slot, the processing stages and the wait for an OCLK rising edge. Every output pixel falls in one of two cases:

* For x < W-8, pixel (y, x) waits for raw pixel (y+6, x+8), which enters 6L + 8T after it. Its latency is at most 6L + 8T + P.
* For x >= W-8, pixel (y, x) is sent in a slot shared with column x-W+8 of raw row y+7, which enters 7L - (W-8)T after it. Its latency is at most 7L - (W-8)T + P.

The limit of 7L + 150 cycles (interface page, section Pixel latency) then holds when P <= 150 + L - 8T and P <= 150 + (W-8)T. A line lasts at least W+1 pixel times and W is at least 16, so both right-hand sides are at least 150 + 8T.

Both cases assume that a slot runs as soon as its input has arrived. This holds for every PCLK up to 18 MHz: a row of W slots takes 6W cycles, less than the 6.67(W+1) cycles of the shortest sensor line, so no backlog builds up along a row or from one row to the next.

The flush rows start from the fall of FV, which the sensor port allows at most 8 PCLK cycles after LV falls at the end of the last line. The receiver writes the end-of-frame marker into the FIFO on the PCLK edge after the one that samples FV low, as it would write a pixel that entered on that edge, and one edge later when that edge also ends the line. The sequencer takes one cycle longer to start the flush than to start the slot of such a pixel, so the result of the first flush slot leaves at most P + 1 cycles after that pixel would have entered. A short last line is first completed with zero slots, which follow its end-of-line marker as pixels would, so a whole last line is the worst case. Its end-of-frame marker then enters at most (W+8)T after the line's first pixel, 7T later than the first pixel of a next line after one PCLK cycle of blanking. The first result sent in the flush is pixel (H-7, W-8), which entered at most 6L - (W-8)T before the last line's first pixel, so its latency is at most 6L + 16T + P + 1. This meets the limit when P <= 149 + L - 16T, which is at least 149 + T. Every later result of the flush has more margin, because flush slots run 6 cycles apart against at least 6.67 cycles a pixel, and a flush row takes 6W cycles, less than a line.

The RTL must therefore keep P at or below 149 + T cycles, which meets the limit at every PCLK and every line length from 16 to 640 pixels. The workload run measures the line time and the longest latency (line_cycles and latency_cycles), and the sign-off goal checks the bound against them.

Blanking
~~~~~~~~

The core learns that a frame has ended only when FV falls, so the vertical blanking counts from the fall of FV. The receiver samples FV low within T of its fall. It writes the end-of-line marker of a line that is still open on the next PCLK edge and the end-of-frame marker on the edge after, and each marker reaches the sequencer at most 3 cycles after its write, as a pixel does. A last line of n pixels is completed with W - n zero slots, the first of which starts at most 2T + 9 cycles after the fall of FV. The flush of 6W + 8 slots starts in the slot after the last zero slot, or at most 3T + 10 cycles after the fall of FV if the end-of-frame marker comes later. The last flush slot therefore starts at most

    max(2T + 6(W - n) + 9, 3T + 10) + 36W + 42

cycles after the fall of FV, and its result leaves at most 54 cycles later (46 to the output register, section Slot schedule, and 8 for the output port). The bound is largest for a one-pixel last line. At 18 MHz and W = 16 the flush then ends within 730.3 cycles and the drain within 784.3, while seven line times last at least 7 x 17 x 6.67 = 793.3 cycles, 9 cycles more. The margin grows by 4.7 cycles for each pixel of W (2,921 cycles at W = 640), and at a lower PCLK seven line times grow faster than the bound. A sensor that keeps at least seven line times from the fall of FV to the first pixel of the next frame therefore never sends that pixel during the flush. A frame whose first pixel comes earlier is dropped whole and counted in COUNTS[11:8].

Because of the row overlap, the core needs no horizontal blanking beyond the one PCLK cycle that the sensor port requires.

Angle lanes
~~~~~~~~~~~

A pixel needs twelve angle-pass regressions. Each lane of u_areg is a fully pipelined regression datapath that accepts one regression a cycle, so the number of lanes sets the slot length. The parameter ANGLE_LANES of isp_core takes 1 to 3 and defaults to 2.

=========== ========= ========= ======== ==========================================
ANGLE_LANES Slot      Rate      PCLK max Used when
=========== ========= ========= ======== ==========================================
1           12 cycles 10 Mpix/s 9 MHz    only if 2 lanes cannot meet timing
2           6 cycles  20 Mpix/s 18 MHz   default, the planned size
3           6 cycles  20 Mpix/s 18 MHz   only if its count lies nearer the plan
=========== ========= ========= ======== ==========================================

A third lane adds no throughput, because the output port caps the rate at one pixel every six cycles. The parameter is set to 2 or 3, whichever count of the first synthesis lies nearer the planned size below, and one lane is never chosen to approach a cell count. With one lane the derivations above hold with 12-cycle slots. A row takes 12W cycles against the 13.3(W+1) cycles of a 9 MHz line. The last flush slot starts at most max(2T + 12(W - n) + 15, 3T + 16) + 72W + 84 cycles after the fall of FV, 1,458 cycles at W = 16 with a one-pixel last line at 9 MHz. Its result leaves at most 57 cycles later, because the angle pass takes 6 cycles more and the output port, idle between pixels, starts each within 5. The 1,515 cycles stay within the 1,587 cycles of seven 9 MHz line times.

Planned size
~~~~~~~~~~~~

The planned size of the chip is 72,000 standard cells at two angle lanes. The first estimate of 32,000 cells left far too little for the regressions, because each regression lane takes about 13,000 cells for its reciprocal, its multipliers (section Regression) and the pipeline registers that carry them through the period. At two lanes the color lane and the two angle lanes hold 39,171 cells, more than that estimate gave the whole chip.

The first synthesis (run s1, commit 4d42b9a) counted the cells of each unit at both lane counts, with the units kept apart. The counts include the buffers of synthesis. The rows also count the 75 macros (62 pads, 12 SRAMs and the PLL), which the last row leaves out.

======================== ======= =======
Unit                     2 lanes 3 lanes
======================== ======= =======
angle lanes (u_areg)     25,748  39,958
color lane (u_creg)      13,423  13,945
angle_sums               11,232  16,010
color_sums               6,475   6,546
guide_box                3,319   3,520
line_store               3,048   3,308
stokes                   2,810   3,099
color_store              2,194   2,219
pixel_fifo               1,007   1,019
out_port                 998     982
frame_ctrl               665     688
reg_file                 570     571
spi_slave                158     158
clock_reset              57      53
sensor_rx                51      54
baotou, with pads        849     1,024
All units                72,604  93,154
Standard cells           72,529  93,079
======================== ======= =======

Two lanes lie nearer the plan, so ANGLE_LANES stays at 2. The lanes are the whole function of the angle pass at the rate of section Throughput and latency, so no unit is cut and nothing is added to reach the count.

Sign-off's size check holds the synthesized netlist to 1.5 times the planned cells, buffers and ties aside, which is 108,000 cells. In run r12 (commit f8f0529) the synthesized netlist held 72,002 cells, or 70,250 without buffers and ties.

Memories
--------

The line window and the running sums sit in twelve single-port, one-cycle IHP SRAM macros, each used at its full size behind the wrapper ``sram_512x32`` or ``sram_512x64``. A_DLY is tied to 1 and the BIST port is tied off. Read data goes into a flop with no logic in front of it.

===================== =============================== ======================================================= =====
Instances             Macro                           Contents                                                Words
===================== =============================== ======================================================= =====
u_lstore.u_ram[0..5]  RM_IHPSG13_1P_512x32_c2_bm_bist twelve raw line slots, slot s in SRAM s mod 6            428
u_csum.u_ram[0..3]    RM_IHPSG13_1P_512x64_c2_bm_bist color-pass column sums of 7 rows, main and low words    360
u_cstore.u_ram[0]     RM_IHPSG13_1P_512x64_c2_bm_bist own-color C8 of rows y-2 to y+2 (the angle-pass guide)  400
u_cstore.u_ram[1]     RM_IHPSG13_1P_512x64_c2_bm_bist C8 of the two other colors, rows y to y+2               480
===================== =============================== ======================================================= =====

Word layouts
~~~~~~~~~~~~

================= ========================================================================================================
SRAM              Layout
================= ========================================================================================================
u_lstore.u_ram[k] Pixel 3j+i of a line in bits [10i+9:10i] of word j, bits [31:30] at 0. Slot k at words 0 to 213, slot k+6 at words 256 to 469.
u_csum.u_ram[k]   Main words 0 to 319: column 2j in bits [31:0] and column 2j+1 in bits [63:32] of word j. Each half holds a 12-bit sum in its bits [11:0] and a 20-bit sum in its bits [31:12]. Low words 320 to 359: column 16j+i in bits [4i+3:4i] of word 320+j.
u_cstore.u_ram[0] C8 of pixel 8j+i in bits [8i+7:8i] of word j. Row slot r (0 to 4) at words 80r to 80r+79.
u_cstore.u_ram[1] Pixel 4j+i in bits [16i+15:16i] of word j, the first of the two other colors (in the order R, G, B) in the lower byte. Row slot r (0 to 2) at words 160r to 160r+159.
================= ========================================================================================================

For angle row y, eleven line slots hold raw rows y-4 to y+6 and the twelfth takes the incoming row. Row y-4 is the oldest that is still needed, because the color box of row y+2 drops row y-2, and the guide of row y-2 is recomputed from rows y-4 to y-1.

Each column of the color box holds two colors: the color of its upper quads (qy = 0, R or G) and that of its lower quads (qy = 1, G or B). The four column-sum SRAMs hold:

=========== ========================= ========================== ==========================
SRAM        12-bit sum                20-bit sum                 4-bit low sum
=========== ========================= ========================== ==========================
u_ram[0]    Sx of the upper color     Sq of the upper color      Lq of the upper color
u_ram[1]    Sy of the upper color     Sp of the upper color      Lp of the upper color
u_ram[2]    Sx of the lower color     Sq of the lower color      Lq of the lower color
u_ram[3]    Sy of the lower color     Sp of the lower color      Lp of the lower color
=========== ========================= ========================== ==========================

Over the samples of one color in the column, Sq = sum floor(g^2 / 4) and Sp = sum floor(g r / 4) hold the upper bits of each term, and Lq = sum (g^2 mod 4) and Lp = sum (g r mod 4) its two low bits, so the column adds 4 Sq + Lq to the box's Sxx and 4 Sp + Lp to its Sxy. A column of 7 rows holds at most 4 samples of one color. Sx and Sy reach 4 x 1023 = 4,092, which fits 12 bits. Sq and Sp reach 4 x floor(1023^2 / 4) = 1,046,528, which fits 20 bits, so the main sums of a column fit a 32-bit half. The whole sums of g^2 and g r reach 4 x 1023^2 and need 22 bits, which is why the two low bits of each term go into the low words. Bit 1 of a square is always 0, so g^2 mod 4 is g mod 2 and Lq counts the odd guide values, up to 4. Lp reaches 4 x 3 = 12.

Running sums
~~~~~~~~~~~~

In each slot the column that enters the color box is read, gets the terms of the entering row added and those of the leaving row subtracted, and is written back. Its low word is read, updated and written back in the same way two cycles earlier, under a bit mask on the column's nibble. Both terms are computed from raw values and guide values held in the line store, with the same split, so every stored sum is always exactly the sum of its parts of the terms of the rows in the box. No error builds up over a frame, and the color pass regresses on exact sums. The low bits cannot be dropped: at EPS_COLOR 1 the slope of a flat region rests on a guide variance of a few DN^2, while each dropped term loses up to 3, and in the model self-check on a noisy flat frame of 511 this moved C up to 7.26 DN from full precision against the limit of 1.5 DN. With exact sums the same check gives 1.00 DN, the error of the regression steps alone.

The first update of each column in a frame writes the entering terms into both words and ignores the read data. The sums need no clearing pass, and neither the last rows of the previous frame nor the unknown contents after power-up reach a result. The line store and the color store are not cleared either, because rows outside the frame are excluded by the clipping and are never read into a sum.

Row y+2 of u_cstore.u_ram[0] is written one pixel a slot under the byte mask, at column x+4, as the color pass produces it. The store is read only for the entering column, rows y-2 to y+1, and those inside the frame were written whole during earlier rows, so every read finds the row it addresses. The leaving column never comes from the store (section Memory accesses). An assertion in the RTL checks every read against the row and the last column written into its row slot.

Accesses per slot
~~~~~~~~~~~~~~~~~

Every count below fits the six cycles of a slot. Each SRAM takes at most one access a cycle, which a testbench assertion checks.

================= ================================================================ ======================== ====
SRAM              Reads                                                            Writes                   Most
================= ================================================================ ======================== ====
u_lstore.u_ram[k] guide rows at columns x+8 and x+5, angle rows at x+4 and x-5     one per pixel            5
u_csum.u_ram[k]   low and main words of column x+7 entering and column x leaving   both words of column x+7 6
u_cstore.u_ram[0] rows y-2 to y+1 of the entering column x+4, one word each        one per pixel, row y+2   5
u_cstore.u_ram[1] the other two colors of row y at column x                        one per pixel, row y+2   2
================= ================================================================ ======================== ====

u_lstore.u_ram[k] reaches five accesses only in the first four slots of a row, where the center and angle streams still work on the previous row and their rows shift by one. u_cstore.u_ram[0] has no leaving read: the leaving column of the angle box comes from a chain of the entering values of the last nine slots. It therefore takes the same five accesses in every slot, in the row overlap as well, and no word is prefetched.

Slot schedule
-------------

The core runs on a free-running slot phase of six CLK cycles (twelve with one angle lane). A slot starts only on phase 0. When its input is missing, the whole slot is a bubble, so every slot that runs starts on phase 0 and each unit finds its slot's work at fixed offsets from that start. The units pass each slot's token (row, column, flush depth and pixel) down a chain that advances once a slot, and each offset reads the token of its own slot from that chain. Because every SRAM is used at offsets that differ modulo 6, two slots never meet on one port, whatever the gaps between them.

The offsets below hold for REGRESS_LATENCY = 9. The angle-pass offsets follow the lane latency, and package ``isp_pkg`` derives them from it.

===================== ========================================================================= ==============
Unit                  Work                                                                      Offsets
===================== ========================================================================= ==============
u_frame               pop the pixel, load the slot token                                        -1
u_lstore              write the incoming word, read rows y-4 to y-1 (leaving guide)             1
u_lstore              read rows y+3 to y+5 (entering guide), then rows y to y+3 (center)          2, 3
u_guide               three clipped means on one shared multiplier                              4 to 8
u_csum                read the entering and leaving low words, write the low word back          7, 8, 11
u_csum                read the entering column, read the leaving column, write back             9, 10, 12
u_csum, u_creg        box sums and regression of R, G and B                                     12 to 24
u_lstore              raw rows of the angle box, entering and leaving column                    22, 24
u_cstore              four own-color reads, other-color read and write, own-color write         21 to 24, 26, 27, 31
u_asum, u_areg        twelve plane sums and regressions, two a cycle                            27 to 44
u_stokes              S0, S1 and S2 into the output register                                    45
===================== ========================================================================= ==============

The output register therefore takes a pixel 46 cycles after the clock edge that takes the raw pixel it waits for from the receive FIFO. Every case of ``tests/unit/core_run.sh`` prints this as FIGURE core_cycles 46. With T for the write into the FIFO, at most 3 cycles for the crossing, at most 6 for the wait for a slot and at most 8 for the output port to start the pixel on an OCLK rising edge, P is at most T + 63 cycles, well within the 149 + T cycles that section Latency bound allows.

Row overlap
~~~~~~~~~~~

Each unit works on a column that lags the entering column by a fixed number of slots (1 for the column sums, 3 for the guide at the output pixel, 4 for the color pass, 8 for the angle pass). While its lagging column is still in the previous row, the unit works on that row, so the first slots of a row finish the previous row with no slot of their own. The horizontal sums of both passes have two banks, chosen by row parity. The first column of a row replaces a bank's contents instead of adding to them. In the overlap the next row's entering column and the previous row's leaving column can touch one angle plane when W is odd (their distance, W - 9, is then even), so the entering and leaving terms of each plane are formed apart and go to their own banks.

Memory accesses
~~~~~~~~~~~~~~~

The access counts of section Accesses per slot come from three choices. All keep every SRAM within one access a cycle and six a slot.

* u_lstore reads every stream's word in every slot, with no word buffers, and writes the incoming row's word, with the pixels received so far, on every pixel. A macro sees at most five accesses in a slot.
* u_csum takes all six cycles of a slot: the low words at offsets 7, 8 and 11 go between the main words at 9, 10 and 12, and a low word holds sixteen columns, so consecutive slots read the word that the slot before wrote.
* u_cstore.u_ram[0] is read only for the entering column: rows y-2 to y+1 in four reads, while row y+2 comes straight from the color pass. The leaving column and the pixel's own color come from a chain of the entering values of the last nine slots, one chain for each row of the angle box. Row y+2 is written one pixel a slot under the byte mask. The macro sees five accesses in a slot and no leaving read, so the case of W mod 8 = 1 does not arise and no prefetch is needed.

u_cstore.u_ram[1] takes one read (the other two colors at the output pixel) and one 16-bit masked write in every slot.

Frame sequencing
~~~~~~~~~~~~~~~~

* The first line sets W. Pixels past 640 on the first line are dropped, and W is 640.
* At the start of a later line, extra pixels of the previous line and its end-of-line marker are dropped. A line that ends early is completed with zeros in the slots that follow, one a slot.
* A first-of-line entry that arrives without an end-of-line marker ends the line. A first-of-frame entry that arrives without an end-of-frame marker ends the frame, and since it then falls into the flush, its frame is dropped.
* The flush is six flush rows and the eight closing slots of the last row, 6W + 8 slots in all. Entries that arrive meanwhile are dropped, and a first-of-frame entry among them pulses frame_dropped. After the flush, entries are dropped up to the next first-of-frame entry.
* ANGLE_ORDER, EPS_COLOR and EPS_ANGLE are taken with the first pixel and applied from the end of the frame's first line. No result of the frame uses them before its fifth row, and the previous frame's last slots, still in flight when the next frame starts, keep their own settings.
* frame_done pulses in the cycle after the frame's last pixel leaves the core. frame_active rises with the first pixel and falls with frame_done, unless the next frame has already started.

Checks in the RTL
~~~~~~~~~~~~~~~~~

Concurrent assertions in the RTL check that every SRAM takes at most one access a cycle, that every u_cstore read finds the row it addresses (taken from the address that the macro sees), that slots start only on phase 0 and at least a slot apart, and that the angle planes of one slot are stepped through before the next slot's pixels arrive. Each was seen to fail once on a deliberately wrong address or a moved request.

u_guide and u_csum decode the slot phase a cycle ahead into registers of their own, so that their selects start next to the logic they steer, and u_csum forms each column's change in the cycle before the update. Assertions check every such register against the value it replaces, or the token and terms it was formed from against those of the update cycle. Each of these was seen to fail once on a select decoded a cycle late or on the token of the wrong slot.

Output port timing
------------------

Each of OQ[17:0], OVALID and OSYNC is driven by the XOR of a CLK rising-edge flop and a CLK falling-edge flop, followed by the scan multiplexer and an ``sg13g2_IOPadOut30mA`` pad. Toggling one of the two flops changes the pad. OCLK leaves through the same structure. A CLK40 rising-edge flop gives its rising edges, and a CLK falling-edge flop, enabled on the second CLK falling edge of each CLK40 period (12.5 ns), gives its falling edges. Both feed the same XOR and multiplexer cells and the same pad type. The clock-to-output, gate and pad delays are then alike on OCLK and on the data, and they cancel at the pads.

A CLK40 period holds three CLK periods, and a rising edge of CLK40 coincides with a rising edge of CLK. The data pads change on the CLK falling edge 4.17 ns after each OCLK rising edge, and on the CLK rising edge 4.17 ns after each OCLK falling edge (16.67 ns against 12.5 ns). The timer must see exactly the edges that update each output flop, through generated clocks with ``-edges`` or multicycle paths with a written reason and a testbench assertion on the update pattern.

The data must be valid from 5.5 ns before to 1.5 ns after each OCLK edge at the pads. With OCLK edges 12.5 ns apart, a change must land between 1.5 ns and 7.0 ns after an edge. The change at 4.17 ns lies 2.67 ns inside the hold edge of that window and 2.83 ns inside its setup edge.

Window budget
~~~~~~~~~~~~~

The budget below is for the slow corner, where the delays and so the derate are largest. Each path is the clock tree (at most 3.0 ns), the flop, XOR and multiplexer (about 0.6 ns) and the pad into 8 pF (3.90 ns rising, 3.73 ns falling, from the pad's Liberty table at the slow corner), about 7.5 ns in all. The CLK and CLK40 trees share no cells after the PLL, so the 5% derate applies to the whole of both paths in opposite directions. The 250 ps setup uncertainty is taken on both sides.

=========================================================== ========= ==========
Item                                                        Hold side Setup side
=========================================================== ========= ==========
Distance of the change from the window edge                 2.67 ns   2.83 ns
5% derate on both paths (2 x 0.05 x 7.5 ns)                 -0.75 ns  -0.75 ns
Clock uncertainty                                           -0.25 ns  -0.25 ns
PLL phase error between CLK and CLK40                       -0.08 ns  -0.08 ns
Skew between CLK and CLK40 at the output flops              -0.60 ns  -0.60 ns
Pad rising against falling delay at 8 pF                    -0.17 ns  -0.17 ns
Margin with 50% duty cycle                                  0.82 ns   0.98 ns
CLK duty cycle 50% +/- 2%                                   -0.17 ns  -0.17 ns
Margin                                                      0.65 ns   0.81 ns
=========================================================== ========= ==========

The duty cycle of the PLL clocks moves their falling edges. The budget takes 50% +/- 2% for both outputs, and the func constraints must carry the same limits. A CLK falling edge then moves by at most 0.17 ns (2% of 8.33 ns). It launches the data changes after OCLK rising edges and OCLK's own falling edges, so it shifts every change against its OCLK edge by up to 0.17 ns. CLK40's duty cycle plays no part, because only its rising edges launch anything. A CLK40 falling-edge flop for OCLK would have moved OCLK's falling edge by 0.5 ns (2% of 25 ns), leaving 0.32 ns, and at 55% high time it would fall 1.25 ns late and fail the hold side by 0.43 ns. The rising-edge flop of OCLK stays on CLK40, so the CLK-to-CLK40 skew limit still applies to it.

The sequencer of u_out learns the phase of CLK40 from a toggle flop on CLK40 that CLK samples one period later, on a timed path between related clocks. Reset release and relock can fall on any of the three CLK edges in a CLK40 period, so the sequencer aligns to that sample and sets STATUS[2] on a mismatch. Without it, a release on the second CLK edge would put every change on an OCLK edge, and a release on the third edge 8.33 ns after one, inside the setup window.

Clock plan
----------

======= ============================ ========= =========================================================
Clock   Source                       Period    Reaches
======= ============================ ========= =========================================================
CLK     PLL pin CLK                  8.333 ns  the processing core, the SRAMs and the output data flops
CLK40   PLL pin CLK40                25 ns     the OCLK rising-edge flop, which CLK samples for the phase
OCLK    generated on port OCLK       25 ns     the board, forwarded from CLK40
PCLK    pad PCLK                     55.556 ns u_rx and the write side of u_rxfifo
SCLK    pad SCLK                     100 ns    u_spi and u_regs
REFCLK  pad REFCLK                   50 ns     the PLL's REF pin, and every clock root in mode shift
======= ============================ ========= =========================================================

CLK and CLK40 are related (CLK40 is CLK divided by three, phase-aligned within 80 ps). PCLK, SCLK and REFCLK are asynchronous to CLK and to each other, and every crossing between them goes through a synchronizer, the Gray-pointer FIFO or the shadow registers.

The CLK tree may have at most 3.0 ns of insertion delay and at most 0.6 ns of skew. The skew limit also holds between CLK at the output data flops and CLK40 at the OCLK rising-edge flop, because the output window budget (section Output port timing) spends it. The PLL sits at the south end of the east band, and its CLK and CLK40 pins lie 10 um apart on its north edge, so both trees start beside the output flops. The CLK tree spans the whole core, while the CLK40 tree reaches a single flop near the east pads, so the CLK40 branch is delayed to match CLK's insertion delay at the output flops.

Each PLL output pin may be loaded with at most 60 fF. Every output pin therefore drives a single buffer just outside the 40 um halo, and the tree starts at that buffer. A buffer of 8 fF input capacitance within 100 um of the pin stays below 30 fF with the wire.

REFCLK must arrive at the PLL's REF pin with a transition of at most 1 ns. The REFCLK pad sits just west of the PLL, and a buffer next to the pad drives the route to the REF pin on the PLL's north edge and the test clock multiplexers. Both limits are among the sign-off electrical checks, since the PLL's Liberty views carry them as max_capacitance and max_transition.

Modes
-----

========= ========= ======= ================================================ ======================
Mode      TEST_MODE SCAN_EN Clock roots                                      Resets
========= ========= ======= ================================================ ======================
``func``  0         0       CLK and CLK40 from the PLL, PCLK, SCLK           through synchronizers
``shift`` 1         1       REFCLK at 20 MHz on every root, PLL bypassed     straight from RST_N
========= ========= ======= ================================================ ======================

Each mode has its own constraint file. In mode ``func`` the clocks are those of section Clock plan. In mode ``shift`` TEST_MODE switches every clock root to REFCLK through a clock multiplexer, so the PLL's outputs reach no flop. Every reset comes straight from RST_N, and SCAN_EN shifts the chains. REFCLK is the only clock of the mode.

The design has full scan. Every flop is on one of ten scan chains, and chain i runs from pad D[i] to pad OQ[i] for i from 0 to 9. The end of each chain reaches its pad through the multiplexer after the output XOR, which TEST_MODE switches. The chains are balanced to within one flop, and their lengths come from scan insertion. The SRAM macros are not on the chains, and their BIST ports are tied off.

Scan mode may be entered at any time, and the shifted state then replaces that of the chip. While TEST_MODE is 1, OCLK, OVALID, OSYNC and OQ[17:10] stay at 0. Scan mode is left only with RST_N low, in this order: SCAN_EN falls, then TEST_MODE, then PCLK may run again, and RST_N rises at least 1 us later. The chip then starts as after power-up: the PLL locks, every register takes its reset value, and the rest of a frame that scan mode cut is ignored, with no dropped frame counted. Each chain holds at most 1,200 flops and lockup latches, so 1,200 shift cycles flush every chain.

Clock gating is used throughout. Every gate is an ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with its test enable on SCAN_EN, so every gated clock runs during shift. Scan capture has no sign-off mode of its own. The scan shift simulation shifts a pattern through every chain in mode ``shift``.

Clocks and resets
-----------------

Every clock root passes a clock multiplexer in u_clkrst, which selects REFCLK when TEST_MODE is 1. Each reset below is asserted asynchronously. In mode ``shift`` every reset synchronizer is bypassed and passes RST_N.

================ ====== ======================================= ====================== ===============================================
Reset            Domain Asserted by                             Released by            Holds
================ ====== ======================================= ====================== ===============================================
clk_core_rst_n   CLK    RST_N, lock loss, PIPE_RST, RX_RST      u_sync_core            u_isp, the FIFO read side, the shadow registers
clk_port_rst_n   CLK    RST_N, lock loss                        u_sync_port            the u_out sequencer and output flops
clk_count_rst_n  CLK    RST_N                                   u_sync_count           the frames sent and dropped counters
clk40_rst_n      CLK40  RST_N, lock loss                        u_sync_clk40           the OCLK rising-edge flop
pclk_rx_rst_n    PCLK   RST_N, RX_RST                           u_sync_rx              u_rx
pclk_fifo_rst_n  PCLK   clk_core_rst_n                          u_sync_fifo            the FIFO write side
pclk_count_rst_n PCLK   RST_N                                   u_sync_pcount          the FIFO overflow counter
sclk_reg_rst_n   SCLK   RST_N                                   RST_N itself           u_regs SCLK registers and status synchronizers
sclk_frame_rst_n SCLK   RST_N, CS_N high                        RST_N and CS_N         the u_spi bit counter and MISO flop
================ ====== ======================================= ====================== ===============================================

RX_RST also holds the CLK domain, so a receiver reset discards the frame in the pipeline as well. The FIFO write side takes its reset from the read side through a PCLK synchronizer. Any reset of either side therefore clears both pointers, and the write side is always released after the read side. After its release the writer drops every word until the first pixel of a frame. The receiver resets FV high, so a frame that is already running when it leaves reset is ignored until FV falls and rises again.

The output port is not reset by PIPE_RST or RX_RST. When the pipeline reset is asserted, u_out drops the pixels in its buffer two CLK cycles later but finishes the pixel on the pins, so the output stops at a pixel boundary. STATUS[2] is cleared only by the port's own reset. OCLK is low while the port is held, which includes a lock loss. After a release, OQ, OVALID, OSYNC and OCLK stay 0 until the sequencer has seen the CLK40 toggle. OCLK then starts with a rising edge and a whole period. In the output port unit test this took 8 to 10 CLK cycles from the release of the port reset, over releases on all three CLK edges of a CLK40 period.

The event counters in COUNTS are cleared by RST_N alone, not by lock loss or by CONTROL. A reset of their own domain would move several Gray bits at once and a read could then see a mix of two values.

The settings toggle flips on writes to ANGLE_ORDER, EPS_COLOR and EPS_ANGLE. CONTROL and PLL_CFG act directly. The shadow registers are loaded two to three CLK cycles after each change of the synchronized toggle, and once after every release of clk_core_rst_n, on the third CLK edge, when u_toggle_sync has been clocked twice. That copy takes whatever the SCLK registers hold and takes the synchronized toggle as seen. A write that it may catch half way lands after the synchronizer's first stage sampled the toggle, so it reads as a change and is copied again, at most six CLK edges after the release. The FIFO write side leaves its reset at least two PCLK edges after the release, so every copy is done before the first pixel of a frame can arrive. EPS_COLOR and EPS_ANGLE read back as written, and the pipeline takes a value of 0 as 1.

The SCLK domain has no synchronizer, because SCLK stops while CS_N is high. The path from the CS_N pad to the frame flops is two cells (a gate and the scan bypass multiplexer u_clkrst.u_frame_reset_mux) and reaches six flops, so its recovery check against the first SCLK rising edge is timed normally. The release by RST_N of the frame flops and of every SCLK flop in u_regs is not timed. The host keeps CS_N high for at least 100 ns after RST_N rises, so SCLK is idle at that release.

In mode ``shift`` the test multiplexer ahead of every east output pad selects a scan tap for OQ[9:0] and 0 for the other pads, so that OCLK, OVALID, OSYNC and OQ[17:10] pass the same two cells as the scan outputs.

Floorplan
---------

Data enter on the west edge and leave on the east edge, so the core is laid out in columns from west to east. The twelve SRAMs stand in two stacks near the north edge, and the logic fills the south part of the core, the east band and the channels between the SRAM pairs. ``flow/`` holds the scripts, and each finds its macros and pads by master and instance name.

Die and core
~~~~~~~~~~~~

The outline is frozen. The die is 2,537.28 x 3,613.68 um and the core 1,811.52 x 2,887.92 um, with its lower left corner at (362.88, 362.88). The flow takes both as fixed inputs (``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``), so a change of the RTL moves neither. The floorplan check fails on a placed die or core that differs from them, and the sign-off limits hold the die to at most 9,169,000 um2 as a goal.

The outline was derived once, from the synthesized netlist of run r8, and the rest of this section gives that derivation. The core was sized so that standard cells and macros fill 53% of it in the final layout. The standard cells were counted from the synthesized netlist, with the extra area of the scan flops that replace its flops, and 10.5% more for the clock trees, timing repair and hold buffers, which is what they added in run r6. Placed stages therefore lie about 2.4 points below 53%. The width came from the columns below, and the height from the area. The east edge must also hold its 25 pads with a 10 um filler beside each, which needs a die of at least 2 x (140 + 180) + 25 x 80 + 26 x 10 = 2,900 um, or a core of 2,174 um. The core's height was rounded up to whole rows (3.78 um) and its width to the 0.48 um site.

Each side of the die holds, from the edge inwards, the 70 um gap that the kit's seal ring needs, the 70 um bond pad, the 180 um pad and a 40 um margin for the supply ring and the pad connections. This 360 um is rounded up to 362.88 um, a multiple of 3.36 um, so that the core's corner lies on the common grid of the 0.48 um and 0.42 um routing tracks.

=========================== ============== =========================================
Column, west to east        Width          Contents
=========================== ============== =========================================
Receiver band               60 um          u_rx, u_rxfifo, beside the PCLK pad
Line-store column           416.64 um      six 512x32 SRAMs, u_guide and u_frame below
Channel                     150 um         vertical routes between the stacks
Box-sum column              784.48 um      six 512x64 SRAMs, u_creg and u_asum below
East band                   400 um         u_areg, u_stokes, u_out, the PLL at its south end
=========================== ============== =========================================

The synthesized netlist of run r8 gave the following sizes. The plan's estimate of 0.65 mm2 of cells gave a core of 1.76 x 2.30 mm. The RTL synthesizes to 1.05 mm2 (about 72,000 cells at two angle lanes), so the core is taller, and the east edge has room to spare.

=============================== ====================
Quantity                        Run r8
=============================== ====================
Standard cells                  1,046,092 um2
Scan flops over plain flops     133,032 um2
Growth to the final layout      123,809 um2 (10.5%)
SRAMs and PLL                   1,468,534 um2
Core                            1,811.52 x 2,887.92 um
Die                             2,537.28 x 3,613.68 um
Utilization at the floorplan    50.6%
Utilization, final layout       52.9%
=============================== ====================

A later netlist is not fitted to the outline again. The utilization check at each placed stage and on the final layout shows how far it moves from 53%.

Macros
~~~~~~

Each SRAM has all its signal pins on one long edge. The SRAMs stand in facing pairs: the upper one keeps its pins on its south edge (R0), the lower one is mirrored to face it (MX), and the pins of both open into a channel that runs west to east. The channel is 50 um in the line-store stack and 120 um in the box-sum stack, where it holds logic of u_csum and u_cstore among the pin nets of two 64-bit SRAMs. The backs of neighbouring pairs meet across a 3.78 um gap, and rows end 4 um from every macro, so no cell sits between two backs. Each stack starts at the north edge of the core. The SRAMs lie as horizontal strips, so that Metal5 can cross them west to east.

================== ================================================= =======
Stack, north first Pairs                                             Channel
================== ================================================= =======
Line store         u_lstore.u_ram[0, 1], [2, 3], [4, 5]              50 um
Box sums           u_csum.u_ram[0, 1], [2, 3], u_cstore.u_ram[0, 1]  120 um
================== ================================================= =======

The PLL sits at the south end of the east band, 40 um from the east and south edges of the core, with its pins on its north edge facing the core. Its 40 um halo is a hard placement blockage and no routing blockage, so the PLL's signal nets reach its pins across the halo.

Pads
~~~~

The pad ring is made of the kit's cells: corners, pads, fillers in every gap and bond pads outside the pads. Pads are spread evenly along each side, and every gap between two pads is at least 10 um wide and holds fillers, because some supply pads break the kit's rules where they abut another pad. On the south edge the analog pads sit under the PLL so that the PLL's VDDA and VSSA pins lie over each pad's core-side pin, 10 um apart, and REFCLK takes the pad just west of them.

====== ====================================================================================
Edge   Pads in order (west to east, or south to north)
====== ====================================================================================
West   IOVDD, D[0] to D[4], LV, VDD, PCLK, VSS, FV, D[5] to D[9], IOVSS
East   OQ[0] to OQ[3], IOVDD, IOVSS, OQ[4] to OQ[8], OVALID, OCLK, OSYNC, OQ[9] to OQ[13],
       IOVDD, IOVSS, OQ[14] to OQ[17]
South  IOVDD, RST_N, TEST_MODE, VDD, VSS, SCAN_EN, IOVSS, REFCLK, VDDA, VSSA
North  VDD, VSS, IOVDD, SCLK, CS_N, MOSI, MISO, IOVSS, VDD, VSS
====== ====================================================================================

Seal ring and fill
~~~~~~~~~~~~~~~~~~

``make finish`` turns the merged GDS of the final layout into the sign-off GDS, ``build/finish/baotou.gds``. The seal ring and the fill are added as shapes of the top cell ``baotou``, so the GDS still holds the database's cells in the database's places. ``flow/finish.py`` does the work, at four threads.

The seal ring comes from the kit's generator, sized to the die in the final DEF. It lies between 25 um and 36.4 um from the die edge, inside the 70 um gap that the pad ring leaves, and so stays 33.6 um from the bond pad openings. The script fails when the ring touches a pad ring cell or comes within 25 um of a bond pad opening, the distance that the kit recommends for wire bonding (rule Pad.dR).

Every layer with a density rule is filled:

==================== ============================================================= ====================================================
Layers               Fill                                                          Kept out of
==================== ============================================================= ====================================================
Activ, GatPoly       an Activ tile of 2.8 x 4.55 um with a GatPoly bar of           every cell, with 1.5 um to spare
                     1.25 x 4.15 um beside it, on a 5 um pitch
Metal1 to Metal5     the free space 0.5 um from the layer's shapes and 2.0 um       the SRAMs (Metal1 to Metal4 only) and the logic
                     from the clock wires of the layer and of the layers next to    cells (Metal1 only); Metal1 fills the row fill cells
                     it, cut into squares of at most 4.55 um on a 5 um pitch
TopMetal1, TopMetal2 the free space 3.1 um from the layer's shapes (TopMetal1:      nothing else
                     and 2.0 um from Metal5's clock wires), cut into squares of
                     at most 9.4 um on a 12.5 um pitch
==================== ============================================================= ====================================================

On every layer the fill also keeps 5 um inside the seal ring, 4 um from the pad ring cells and bond pads, and 5 um from the PLL, so that no metal but its own supply crosses it. The SRAMs obstruct Metal1 to Metal4 in their LEF and are dense there already, and the Metal5 straps cross them, so Metal5 and the top metals are filled over them. In each 100 um tile the metal fill takes the largest square size that keeps the tile at or below 55% of the layer, which leaves room below the kit's 60% die and 75% window maxima. Pieces narrower than the minimum fill width, or breaking the fill space where the free space ends in steps, are dropped.

``make density`` runs the kit's density deck (``run_drc.py --density_only``) on the sign-off GDS and writes ``build/finish/density.txt``: the density of each layer over the die, its lowest and highest 800 um window, and the three lowest windows of each layer. ``build/finish/density.png`` maps the density of every 100 um tile. The target fails when the deck reports a marker or when its log or report cannot be read.

On the final layout of run r8 the deck found no marker, and on run r11 (commit d88b34b) it found none again. With the fill kept off the clock wires it found none on the GDS of runs r24 and r25 (commits 2a5e83a and ba03f5e, the same figures), which are below; run r11's are beside them. The die figures are the deck's and the window figures come from ``density.txt``:

========== =============== ============= =============== ==============
Layer      Die, r24 (r11)  Die limits    Lowest window,  Window minimum
                                         r24 (r11)
========== =============== ============= =============== ==============
Activ      37.9% (37.8%)   35% to 55%    30.5% (30.4%)   25%
GatPoly    16.7% (16.9%)   15% or more   none            none
Metal1     44.5% (44.9%)   35% to 60%    36.7% (36.9%)   25%
Metal2     35.6% (36.9%)   35% to 60%    27.7% (27.7%)   25%
Metal3     48.2% (50.0%)   35% to 60%    36.5% (39.3%)   25%
Metal4     49.5% (50.9%)   35% to 60%    38.9% (40.1%)   25%
Metal5     50.9% (51.1%)   35% to 60%    40.4% (40.3%)   25%
TopMetal1  50.1% (52.9%)   25% to 70%    none            none
TopMetal2  49.8% (49.8%)   25% to 70%    none            none
========== =============== ============= =============== ==============

Metal2 has the least margin, 0.6 point over the die minimum in runs r24 and r25, and its lowest window lies in the south-east corner, where the PLL and its pads take much of it. Activ and GatPoly are filled only outside the rows, since the row fill cells stand wherever no logic cell does.

The metal fill keeps 0.5 um from the wires of its own layer on Metal1 to Metal5, and 2.0 um from the clock nets' wires of its own layer and of the metal layers next to it. On run r23's layout the fill without the clock keep-out added 26% to the clock nets' capacitance and 14% to the other nets', and it delayed the clock to the far branches of the tree by up to 0.33 ns at the slow corner, more than to the clock gates that those branches feed; with it, the clock nets gain 4% (runs/r24.rst). Sign-off extracts the database, which holds no fill, so its coupling is in none of sign-off's slacks. ``make fill-timing`` (doc/checks.rst, section Metal fill in timing) times the final layout with and without the fill of the sign-off GDS, in modes func and shift at the slow and fast corners, with sign-off's RC rules, libraries and derates, and ``make signoff`` runs it beside the sign-off command. The fill is extracted as one grounded net, which bounds the capacitance of the floating fill from above. On the final layout of run r14 (commit 836b2ad) it adds 89.7 pF (14.8%) to the 605.9 pF of the signal nets at nominal, and at most 93 fF to a single net. Every slack stays met, so the fill keeps its 0.5 um spacing and the density figures above stand:

====== ================ ============= ========== ============ =========
Mode   Corner           Setup without Setup with Hold without Hold with
====== ================ ============= ========== ============ =========
func   slow_1p08V_125C  0.293 ns      0.117 ns   0.311 ns     0.312 ns
func   fast_1p32V_m40C  1.546 ns      1.576 ns   0.108 ns     0.105 ns
shift  slow_1p08V_125C  7.005 ns      6.731 ns   0.141 ns     0.256 ns
shift  fast_1p32V_m40C  7.632 ns      7.541 ns   0.033 ns     0.086 ns
====== ================ ============= ========== ============ =========

Without fill the figures are sign-off's own. At the slow corner in mode func the worst setup path becomes the reciprocal stage of the first angle lane (u_areg[0].reciprocal_s4), which loses 0.28 ns, and single data paths lose up to 0.69 ns where they have slack to spare. The worst hold slack falls by 3 ps in mode func at the fast corner and rises elsewhere. On the layout of run r12 (commit f8f0529), before the exact color-pass sums, the same step gave a worst setup of 0.288 ns and a worst hold of 0.021 ns with fill (run record f1).

On the layout of run r12, fill drawn at the routing spacing of the technology LEF (0.18 um on Metal1, 0.21 um on Metal2 to Metal5) added 155.4 pF and broke both checks (``make test-fill-timing``, which requires this failure): setup fell to -0.016 ns in mode func at the slow corner and hold to -0.003 ns in mode shift at the fast corner. The metal fill must therefore not be drawn closer to the wires than its present 0.5 um.

Power grid
~~~~~~~~~~

=========================== ======================================================================
Part                        Layers and sizes
=========================== ======================================================================
Core ring                   TopMetal1 and TopMetal2, 10 um wide, 3 um apart, 4 um outside the core,
                            joined to the supply pins of every pad
Mesh                        5 um straps at an 80 um pitch, TopMetal1 north to south and TopMetal2
                            east to west
Cell rails                  Metal1 along the rows, joined to TopMetal1 by via stacks
SRAMs                       Metal5 straps 2 um wide at a 15 um pitch across the Metal4 pins
                            VDD!, VDDARRAY! and VSS!, joined up to TopMetal1
PLL VDD and VSS             the TopMetal2 straps lie at the height of the PLL's bands, and a jumper
                            across the halo joins each band to its strap
VDDA and VSSA               a Metal3 patch on the pad's core-side pin, a via stack to TopMetal1 and
                            a 10 um TopMetal1 strap into the PLL's bar
=========================== ======================================================================

The TopMetal2 straps repeat every 80 um so that they line up with the PLL's VDD and VSS bands, which repeat every 160 um with 40 um between the nets. Note that the 15 um pitch over the SRAMs puts VDD straps over the 39 um high strip that holds each SRAM's VDD! pins, in both orientations.

Scan insertion
~~~~~~~~~~~~~~

After the floorplan, every flop is rebuilt as its scan twin (sg13g2_dfrbp to sg13g2_sdfrbp, sg13g2_dfrbpq to sg13g2_sdfrbpq) with its scan enable on SCAN_EN. After global placement the flops are stitched into ten chains by place. Every clock domain and edge is shared among the chains by height, and each chain runs its share of each domain in turn, from the receiver's PCLK domain beside the D pads on the west edge to the CLK falling-edge flops of u_out beside the OQ pads on the east edge. Within a domain a chain walks its flops in strips 40 um high. A lockup latch (sg13g2_dllrq_1, gated by the clock of the flop before it, RESET_B tied high) stands wherever a chain changes domain or edge. No chain ends on the first stage of a synchronizer. Chain i starts at the core-side net of the D[i] pad and ends at the scan output tap u_core.u_scan_tap.u_scan_out_i. The scan enable reaches its loads through a tree of buffers, each driving at most eight loads that lie near it.

In run r4 the chains hold 902 or 903 flops each, with 35 lockup latches in all. The stitched order, one element a line, is written to ``scan_chains.txt`` beside the placed database.

Spare cells
~~~~~~~~~~~

Spare cells let you make a later fix in the metal layers alone. ``flow/spare_cells.tcl`` adds them right after global placement, once the chains are stitched, so no chain runs through them and the placement that CI checks already holds them. There are 33 groups of 22 cells, 726 cells in all, which is about 0.9% of the cells of the final layout. Each cell is named ``spare_gNN_KIND_N`` (for example ``spare_g07_nand2_3``), so an ECO script finds every spare of a kind by a pattern such as ``spare_g*_nand2_*``.

====== =============== ========= ==============================================
Kind   Cell            Per group Inputs
====== =============== ========= ==============================================
nand2  sg13g2_nand2_1  4         tied low
nor2   sg13g2_nor2_1   4         tied low
inv    sg13g2_inv_2    4         tied low
buf    sg13g2_buf_2    2         tied low
mux2   sg13g2_mux2_1   1         tied low
sdff   sg13g2_sdfrbp_1 1         CLK, D, SCD and SCE tied low, RESET_B tied high
tielo  sg13g2_tielo    5         none, four for the gates and one for the flop
tiehi  sg13g2_tiehi    1         none, for the flop's RESET_B
====== =============== ========= ==============================================

Every output is left open, and no tie cell drives more than eight inputs. The spare flop's clock is tied, so no clock tree reaches it, and the timing reports list it as an unclocked register.

The logic regions of the floorplan (the west band, the line-store column below its stack, the street between the stacks, the box-sum column below its stack and the east band) get one group for every 0.14 mm2 of free row area, at the centres of a grid of near-square tiles over the region. Each line-store channel holds one group at its middle, and each box-sum channel two, at a quarter and three quarters of its length. A group takes three rows about 24 um wide. Where a tile's centre has no room for it, as under the PLL halo, the group moves to the nearest place inside the tile that has, clear of the groups placed before it.

The script places every cell itself. Each cell stands on a site of its row in the row's orientation, clear of the hard placement blockages and of every fixed instance with its halo, and is marked FIRM. The flow stops when any spare breaks one of these rules. Detailed placement, the clock tree, repair and the routed-database ECO then leave every spare exactly where it was put, because the database refuses to move a FIRM instance.

================== ========== ======================================================================
Region             Groups     Centres (x, y in um)
================== ========== ======================================================================
West band          g00        (392.88, 1806.84)
Line-store column  g01 to g05 x 631.20, y 521.09, 837.52, 1153.95, 1470.38 and 1786.81
Line-store channel g06 to g08 x 631.20, y 2161.44, 2598.03 and 3034.41
Street             g09 to g11 x 914.64, y 844.20, 1806.84 and 2769.48
Box-sum column     g12 to g15 x 1185.88, y 534.40, 877.43, 1220.47 and 1563.50
Box-sum channel    g16 to g18 x 1185.88, y 1986.51, 2493.03 and 2999.34
Box-sum column     g19 to g22 x 1578.12, y 534.40, 877.43, 1220.47 and 1563.50
Box-sum channel    g23 to g25 x 1578.12, y 1986.51, 2493.03 and 2999.34
East band          g26 to g32 x 1974.32, y 734.16, 981.72, 1394.28, 1806.84, 2219.40, 2631.96 and 3044.52
================== ========== ======================================================================

The centres follow from the frozen outline and the macro places alone, so every run puts the groups in the same places. The global placement log prints them.

The gates and tie cells carry dont_touch, so repair neither sizes nor removes them. The spare flops carry none, because a dont_touch flop stops the clock tree builder. Nothing drives or loads them, and every stage of the flow keeps them. The floorplan check fails when a group lacks a spare of its mix, when a spare input is not tied at its level or when a spare output drives a net. On the final layout ``make spares-final`` holds every spare to the DEF written right after insertion (``3_3_place_gp.def``): the same cell, place and orientation, fixed in both, with no allowance. It also checks that every input is still tied at its level, every output open and every tie cell reaching spare inputs alone (doc/checks.rst, section Spare cells on the final layout).

Routing and ECO
~~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5, with the global router's capacity held back on the lower layers (0.65 on Metal2, 0.5 on Metal3 and 0.15 above), where the pins and the macro pin rows are. Repair after global routing works from the global route's estimate of every wire, and on this die the detailed router takes some long nets round the crowded box-sum channels, well past that estimate. The flow therefore runs an ECO on the routed database before the fill cells (``flow/eco.tcl``). It extracts the routed wires and times them as sign-off does, with the nominal capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one, and repairs on them:

========================= ============================================================================
Repair                    Rule
========================= ============================================================================
Clock slew                register and SRAM clock pins within 0.135 ns at the typical corner, where
                          sign-off's limit is 0.15 ns: the leaf inverter is sized up, and a leaf
                          whose driver is an sg13g2_inv_16 or a clock gate gets an sg13g2_buf_8 beside
                          the pins over the limit; clock gates' own clock pins, the PLL's output nets
                          and the CLK40 branch are left as they are
Slew and capacitance      within 60% of each limit on nets other than clock nets, since the metal fill
                          adds up to half again to the capacitance of a long net
Setup                     0.1 ns of margin, with the slow corner's capacitance raised by another 15%,
                          the metal fill's share at nominal (section Release 2.0)
Pad input hold            a delay cell (sg13g2_dlygate4sd3_1) before each endpoint of a path from an
                          input pad with less than 0.2 ns of hold slack at the fast corner
Hold                      0.1 ns of margin, as in the rest of the flow
========================= ============================================================================

The pad inputs get delay cells of their own, because their minimum input delay counts from the clock pin while their clocks reach the flops through a tree, and the repair engine leaves such paths at the margin's edge. The ECO then legalizes the new cells, takes the wires off every net of a new or moved cell, and routes those nets again. In run r13 it found 30 slew violations on the extracted wires, added 29 buffers, 6 delay cells and 938 hold buffers, and routed 1,723 nets again with no router violation.

The ECO runs twice, first with the functional constraints and then, on its result, with the shift constraints and the same margins. Scan shift paths between clock domains pass lockup latches, and their hold at the fast corner can also fall short once the wires are routed (section Release 2.0).

Power
-----

VDD (1.2 V) and VSS enter through four core pad pairs: one on the west edge, one on the south edge and two on the north edge. They feed a core ring and a mesh on TopMetal1 (vertical) and TopMetal2 (horizontal). Metal5 straps run across the SRAM strips and connect to the macros' Metal4 supply pins (VDD!, VSS! and VDDARRAY!) through Via4, and the standard-cell rails join the mesh through stacked vias. No signal uses a layer above Metal5, and signals share Metal5 with the straps over the macros.

No core strap crosses the PLL. The mesh's TopMetal2 straps that meet the PLL end on its VDD and VSS pins, which are 10 um TopMetal2 bars running east to west across the macro at 42, 82, 202 and 242 um above its south edge. The PLL draws 1.5 mA from VDD.

The static drop may be at most 2% of 1.2 V, 24 mV, on VDD and on VDDA, from the pads to every cell, macro or PLL pin. The chip is signed off flat as one level, so this level takes the whole limit. The sign-off power-grid check feeds the grid at the pads and uses the activity of the workload run.

Analog supply
~~~~~~~~~~~~~

VDDA and VSSA reach the PLL on dedicated TopMetal1 straps from their pads, which sit directly south of the PLL. The PLL's VDDA and VSSA pins are TopMetal1 bars 10 um wide running north to south over the whole macro, so the straps run straight into them. The straps cross the south side of the core ring, which is on TopMetal2, and no other net joins them. Each strap carries the PLL's 6 mA.

The widths follow from the technology LEF. Its average DC current density is 15 mA/um of width on TopMetal1 and 16 mA/um on TopMetal2, so 6 mA needs 0.40 um on TopMetal1 and 0.38 um on TopMetal2. The minimum widths (1.64 um and 2.0 um) already carry 24.6 mA and 32 mA. The drop sets the width instead. From the pad's core-side pin across the gap to the core, the ring and the 40 um halo to the PLL's south edge is at most 300 um. At 6 mA the 24 mV limit allows 4 ohm, which at 0.021 ohm per square on TopMetal1 is 190 squares, so a 300 um strap must be at least 1.6 um wide.

=============================== ============ ======================================================
Quantity                        VDDA strap   Limit
=============================== ============ ======================================================
Width on TopMetal1              10 um        at least 1.6 um for the drop, 0.40 um for the current
Current density                 0.6 mA/um    15 mA/um
Resistance of 300 um            0.63 ohm     4 ohm
Drop at 6 mA                    3.8 mV       24 mV
=============================== ============ ======================================================

The straps are 10 um wide to match the PLL's pins. The analog pad's core-side pin is on Metal2 and Metal3, so each strap reaches it through a via stack from Metal3 to TopMetal1. Via3 and Via4 have 20 ohm a cut and TopVia1 4 ohm a cut, so at least 44 cuts on each of the three levels keep the stack under 1 ohm (6 mV). Read as mA per cut, the LEF's limits for these cut layers (0.4 mA for Via3 and Via4, 1.4 mA for TopVia1) ask for only 15 and 5 cuts. The drop on VDDA is then about 10 mV of the 24 mV, and VSSA is built the same way.

ECO 1
-----

Release 1.1 is release 1.0 (commit 63ab9dc) with one functional change, ECO 1, made in the metal layers alone. The register file refuses a PLL_CFG write whose bits [7:0] are not 6, and PLL_CFG then keeps its value. ID reads 0xB702 in place of 0xB701. Nothing else changes, and the interface page gives both revisions (sections Revisions and Where requests meet). The PLL locks only with a feedback divider of 6, so in release 1.0 a single write with another divider holds the CLK and CLK40 domains in reset until the host writes a divider of 6 again. The new ID lets software tell the revisions apart.

Release 1.0 is signed off. A change in the metal and via layers keeps its base layers, placement, clock tree and pins, so the base-layer masks of release 1.0 stay valid and every net but the few that the change reroutes keeps the layout it was signed off with. The change needs five gates, and the spare cells provide them (section Spare cells).

Sources and build
~~~~~~~~~~~~~~~~~

The main line holds the change in its sources. From commit 9a7bd11 on, ``rtl/reg_file.sv`` refuses the write and reads ID 0xB702, and the testbench is release 1.1's, so the main line describes release 1.1's function and no longer builds release 1.0. The ECO's own build steps, files and targets stay in release 1.1's commit c767891, and the rest of this subsection and the subsections below describe that commit. ``make rebuild-release REL=1.1`` builds it again in a worktree of its own (doc/checks.rst, section Rebuilds of releases 1.0 and 1.1).

In commit c767891 release 1.0's RTL, testbench, constraints and flow scripts are not edited, so ``make`` still rebuilds release 1.0's database. Every RTL, testbench and document change of the ECO is a patch in ``eco/``. ``make eco1-sources`` applies each to a copy of the sources in ``build/eco1/src`` and fails unless it applies without fuzz or offset. The patch to ``rtl/reg_file.sv`` changes the ID constant and adds the divider to the condition of the PLL_CFG write.

``make eco1-synth`` synthesizes the patched RTL, which the equivalence checks use. The layout of release 1.1 is not built from that netlist. ``eco/eco1.tcl`` runs on release 1.0's final routed database as a build variant of its own (``make eco1-layout``). It checks the netlist, connects the spare gates, disconnects what the change removes, takes the wires off every touched net, routes those nets again and writes the database. ``make eco1-final`` and ``make eco1-finish`` then write the merged GDS, the seal ring and the fill as for release 1.0.

Logic from the netlist
~~~~~~~~~~~~~~~~~~~~~~

The gates of the ECO were chosen from the netlist as synthesis built it. The script checks the driver of every net below, and the loads of E, _025382_ and _025390_, against the netlist they were read from, and stops on any difference, so it cannot run on another netlist.

PLL_CFG takes write_data through one sg13g2_a22oi_1 a bit, selected by the write enable E and its inverse. E is net _040101_, an sg13g2_and3_1 of write and the decode of address 5, and drives the inverter _104213_, which gives ~E, and the B1 or B2 pins of six a22oi cells. ~E and its buffered copies select the rest. At the 24th SCLK edge write_data[7:0] is {shift[6:0], MOSI}, so a divider of 6 (0000 0110) needs shift[1:0] at 1 and shift[6:2] and MOSI at 0. The read decoder already forms most of these terms:

=========== ================ ====================================
Net         Driver           Value
=========== ================ ====================================
_040101_    sg13g2_and3_1    E, the PLL_CFG write enable
_025373_    sg13g2_nor2b_1   shift[1] & ~|shift[5:2]
_004692_    sg13g2_inv_1     ~shift[0]
net10616    sg13g2_inv_1     ~MOSI, after MOSI's hold delay chain
=========== ================ ====================================

Four spare gates of group g22 form the guarded enable E' = E & (write_data[7:0] == 6):

================= ========================================== =================================================
Spare             Inputs                                     Output
================= ========================================== =================================================
spare_g22_nand2_0 _040101_, _025373_                         eco1_pll_guard_upper
spare_g22_nor2_0  _004692_, shift[6]                         eco1_pll_guard_shift, shift[0] & ~shift[6]
spare_g22_nand2_1 eco1_pll_guard_shift, net10616             eco1_pll_guard_lower
spare_g22_nor2_1  eco1_pll_guard_upper, eco1_pll_guard_lower eco1_pll_enable, E'
================= ========================================== =================================================

E' takes all seven loads of E, the inverter included, so the select and its inverse both follow E' and the a22oi cells keep their nets.

In the read multiplexer the address 0 select _025382_ (an sg13g2_and3_1) sets the seven ones of 0xB701. Bit 0 comes through pin B1 of the sg13g2_a21oi_1 _089506_, which it shares with bit 0 of ANGLE_ORDER at address 2. That pin moves to the tie net spare_g22_tielo_4_net, a logic 0, so bit 0 reads 0 at address 0 and ANGLE_ORDER reads as before. read_data[1] is the sg13g2_nand4_1 _089517_ of address terms, and its D input was the address 1 term _025390_, the NAND2 of the address 1 select and RX_RST. D now comes from spare_g22_mux2_0 (S on _025382_, A0 on _025390_, A1 on the tie net), which passes the address 1 term at every address but 0 and a 0 at address 0, so bit 1 reads 1 there. ID then reads 0xB702, and its other six ones keep their paths.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

The script takes the nearest group to E's driver _104212_ that holds two free nand2, two free nor2 and a free mux2. That is g22, centred at about (1581, 1563) um and 81 um from the driver in x plus y. The ECO uses five of its gates (two nand2, two nor2 and the mux2) and takes its logic 0 from spare_g22_tielo_4, which goes on tying the inputs of other spares. The script clears dont_touch on the five gates, which the flow set to keep them through repair. 721 of the 726 spares stay unused. Group g22 keeps 2 nand2, 2 nor2, 4 inv, 2 buf and its scan flop, and every other group its full set (integration notes, section Spare cells).

In commit c767891 ``eco/eco1_spares.tsv`` records every pin of the used spares with its net, and ``make eco1-layout`` fails when the spares and nets that the script takes differ from it.

Routing
~~~~~~~

The script makes 24 pin edits on 15 nets, the new nets included. It takes the wires off those nets and routes them again, with the global router in incremental mode and then the detailed router, and every other wire keeps its shape. An antenna on a rerouted net is mended by routing, with a jump to a higher layer, and never by a diode, because a diode would be a new cell. The script stops when any net breaks the antenna rules after routing. In the build of commit 96a2d57 the router ended with no violation and no antenna violation.

The script also times the touched registers (PLL_CFG and the SPI read shift register) before and after the change, on extracted wires in the router's own timer at the slow and fast corners. These are the router's figures, not sign-off's, from the build of commit 96a2d57:

=================================== ========= ======================================
Quantity                            Slack     Path
=================================== ========= ======================================
Worst setup through the new gates   +50.3 ns  MOSI to pll_cfg[0], slow corner
Worst hold through the new gates    +0.415 ns shift[6] to pll_cfg[10], fast corner
Chip worst setup, before and after  +0.371 ns unchanged by the ECO
Chip worst hold, before and after   +0.128 ns unchanged by the ECO
=================================== ========= ======================================

A PLL_CFG write has the 100 ns SCLK period less MOSI's input delay, so four more gates leave setup far from its limit.

Sign-off
~~~~~~~~

Release 1.1 is signed off with ``signoff/baotou_eco1.toml`` of commit c767891, which the main line no longer has. It includes the same locked limits as release 1.0's and has the same modes, corners, macros, timing entries and crossings. It points at the patched sources, the synthesized patched RTL, the ECO's final DEF and its sealed, filled GDS. Its [frozen] table starts from release 1.0's final DEF and keeps the ports, the clock tree, the placement, the base layers, the pins and their order and the outline, and also TopMetal1, TopMetal2, TopVia1 and TopVia2, which carry the grid and the pad connections. Only Metal1 to Metal5 and Via1 to Via4 may change. Besides the three goals of the locked limits, it has goals of its own:

============== ===== ==========================================================================================
Goal           Limit Reason
============== ===== ==========================================================================================
cells_added    0     the spares are used where they stand
cells_removed  0     as above
cells_resized  0     as above
cells_moved    0     as above
nets_rerouted  30    the 15 nets whose pins the ECO changes, and one neighbour each that the detailed router may
                     move aside
============== ===== ==========================================================================================

In the build of commit 96a2d57 the frozen check found no cell added, removed, resized or moved, the base and top layers unchanged and 16 nets rerouted.

In that commit ``make signoff`` and ``make release`` sign off release 1.0 (``baotou``) and release 1.1 (``baotou_eco1``) one after the other, each with its own output in ``build/signoff/`` and its own steps, because one sign-off run takes up to two thirds of the build machine's memory. Every check of release 1.0 runs on release 1.1 as well: timing in both modes at every corner with extracted parasitics, the output window at the pads, the static IR drop, DRC with the kit's extra rules, LVS, antennas, the own checks and the fill timing. For release 1.1 verification must also show the following:

* The testbench of release 1.1 keeps every run of release 1.0 and adds named runs of its own: a PLL_CFG write with a divider of 7 and one with a divider of 0, each read back unchanged, with STATUS[0] held at 1 and the next frame exact against the model, a write of 0x0506 read back as 0x0506 with lock held, an ID read of 0xB702, and PLL_CFG writes in the first SPI frame after RST_N rises and in the middle of a frame of pixels. Every run passes on the patched RTL and on the synthesized and final netlists of release 1.1.
* Mutants and coverage run on the patched RTL with that testbench, at the bars of release 1.0.
* The final netlist of release 1.1 is proved equal to the synthesized patched RTL and to the patched RTL, by sign-off and by ``make eco1-equivalence-final``.
* Release 1.0's testbench fails on the synthesized and final netlists of release 1.1 (``eco1-old-bench``), and only at the checks of ID and of a PLL_CFG write with another divider, which shows that the change is in the layout.
* ``make spares-final-eco1`` finds every spare where release 1.0's final DEF has it, the used spares connected exactly as ``eco/eco1_spares.tsv`` says, and every other spare still tied.

On the main line ``make signoff`` and ``make release`` sign off the one level ``baotou``, and the checks above that are particular to the ECO (``eco1-equivalence-final``, ``eco1-old-bench`` and ``spares-final-eco1``) run only in commit c767891.

Release 2.0
-----------

Release 2.0 is release 1.1's function with one change, laid out again on the same floorplan at lower power. It keeps release 1.1's die, pad ring, bond pads, pins, SRAM and PLL places and PLL halo, so a package and board made for release 1.x take it unchanged, and ``make pin-compat`` holds its final layout to release 1.1's final DEF (doc/checks.rst, section Pin compatibility with release 1.1). ID still reads 0xB702, because the registers do not change. Their behavior differs from release 1.1's in the settings copy after a release of clk_core_rst_n alone (section Function). The goal is a workload power of at most 155 mW at the typical corner, against release 1.1's 176.2 mW. It stands in the sign-off configuration as a goal beside the locked limits, which are unchanged.

Each change to the clock gates and the clock tree is made because a line of release 1.1's power table names it. Run p1 (``runs/p1.rst``) splits that table by class, unit and register bank and gives the budget of each change, and the README's table of targets gives the power that each release measured. The budget shows that gating the banks at their load conditions alone leaves the power well above the goal.

Clock gates
~~~~~~~~~~~

Release 1.x has 51 clock gates. Many CLK banks that hold in most cycles of a slot sat on the ungated clock with a hold multiplexer in front of each flop. Release 2.0 puts 16 more gates on these banks:

========= ============================================= ==============================================================
Unit      Bank                                          Gate enable
========= ============================================= ==============================================================
u_out     the two pixel buffer entries                  a pixel accepted (accept)
u_cstore  address of each port                          the port's read or write cycle
u_cstore  write word and mask of each port              the port's write cycle
u_isp     token_delay                                   the last cycle of a slot
u_asum    staged rows                                   cycle LINE_ENTER_REQ + 2 of a slot
u_lstore  held pixels and write word                    the preparation cycle (OUT_PREP) of a stored slot
u_frame   slot token                                    the slot edge
u_frame   pending settings                              a frame start
u_frame   frame settings                                the end of the frame's first line
u_regs    settings shadows                              the shadow load term
u_csum    low nibbles of the entering and leaving       the cycle in which each read returns (SUMS_LOW_ENTER_REQ + 2,
          column                                        SUMS_LOW_LEAVE_REQ + 2)
u_csum    new low word                                  SUMS_LOW_UPDATE
u_csum    box registers                                 the update cycle of a slot (SUMS_UPDATE)
========= ============================================= ==============================================================

Each gate's enable is the bank's whole load condition, which is the OR of every branch of the RTL that changes the bank. A slot phase or valid flag alone is not enough. For example, the settings shadows load on a settings toggle and also once after every release of clk_core_rst_n. Their existing load term holds both branches, and it is that term that enables the gate. A gate on the toggle alone would miss the reload after a lock loss that follows an even number of writes, which is design review finding 7 again. Each register keeps its next-state function, and only its clock changes.

The gates are written into the RTL through the ``clock_gate`` wrapper, as the gates of release 1.x are. Synthesis's own clock-gating insertion takes no enable in this design, because every clock root passes the test clock multiplexer of u_clkrst, so it cannot build these gates. The test enable of every gate is SCAN_EN. Scan shift therefore clocks every flop, and scan capture still exercises the enable logic. A gate whose test enable were TEST_MODE would stay open in every capture cycle, and the stuck-at faults of its enable logic could not be observed.

The gates stay closed in reset. In simulation a reset that is already low at time 0 gives an asynchronous clear no edge, and a closed gate gives the bank no clock either, so the bank stays unknown. A testbench must therefore assert its reset after time 0, as the top-level testbench does with RST_N and the core unit testbench does 1 ns after time 0. Opening the gates during reset was tried and dropped, because the clock edge at the reset's release could then load a bank, which release 1.1 does not do, and the equivalence check against release 1.1's RTL failed on it. The test enable clocks u_csum's box registers and u_cstore's address and write registers in every scan cycle, so the assertion on the box halves of u_csum and the two row assertions of u_cstore are switched off while SCAN_EN is 1, as the term assertion of u_csum already was. The core unit test enters scan mode in the first line, the middle, the flush and the drain of a frame with every assertion on (``tests/unit/core_run.sh``, runs scan_*).

The enable of each gate is timed by the setup and hold checks of the gate's GATE pin against its CLK pin. The gate sits earlier in the tree than the flops behind it, so its enable has less of the cycle than a data path to those flops would have. The clock tree keeps the limits of section Clock plan with the added gates.

Gates that open on a change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage registers of the three regression lanes (regress_lane) load on every clock and change in 1.7 to 3.1 of the six cycles of a slot, so no load condition can gate them. From stage 2 on, each stage's registers are clocked through gates whose enable is ``next != now`` over all of the registers behind the gate: one gate for the stage's arithmetic registers and, in stages 2 to 7, one for the registers that carry a value to the next stage together with the stage's valid and tag bits; stages 1, 8 and 9 have a gate for their valid and tag bits alone. These are 51 gates, 17 a lane, with SCAN_EN as test enable. A closed gate only skips a load of the value already held, so every register keeps release 1.1's next state, and a stuck-on enable changes power alone.

Stage 1's products load on every clock. Its gate would take its enable from the multipliers of the lane's inputs through a compare of 198 bits, the deepest logic of the lane, and the metal fill slowed that path to a miss (runs/p3.rst). The gate enables of the later stages come after a multiplier as well, so the layout's repairs keep a setup margin: 0.2 ns in the repairs after placement, the clock tree and the global route, and in the routed-database ECO 0.1 ns over timing that holds the fill's share of the capacitance. The fill still slows some enables more than that share, because it also slows the deeper part of the clock tree that their launching registers hang on: ``make fill-timing`` gives their worst figures.

No repair swaps the pins of a cell or clones a gate (``flow/place.mk``). The equivalence check against the RTL follows the synthesized structure through its hints; after the swaps of the stock placement repair it could not decide the products of u_guide and of the lanes within its 900 s. The stock repair after detailed placement reads neither setting, so the project's repair runs before it (``flow/place_repair.tcl``) and leaves it nothing to do.

Clock tree
~~~~~~~~~~

The tree is built of inverters alone (``sg13g2_inv_1`` to ``sg13g2_inv_16``, ``CTS_BUF_LIST`` in ``flow/cts.mk``). At equal drive an inverter draws about a third of a buffer's internal energy at the typical corner. Each tree's root is an ``sg13g2_inv_16`` (``CTS_ROOT_BUF``), since a root of the builder's own choice can be a single-drive inverter far from the clock multiplexer, and on the PLL's output pins ``flow/post_cts.tcl`` takes it to ``sg13g2_inv_8``, which keeps the pins within their 60 fF. After the tree step only the ECO's clock slew repair changes clock nets (section Routing and ECO). The tree builder aims at a clock-pin slew of 0.15 ns at the slow corner beside its skew bound of 0.3 ns (``CTS_TOOL_ARGS`` in ``tools/tools.mk``). With the libraries' own aim of 84 ps most leaves drove four sinks or fewer. At 0.15 ns they fill up to the fanout limit of 8, so the tree needs far fewer cells. An aim of 0.18 ns let clock pins reach 183 ps at the typical corner, past the 150 ps limit at that corner, so 0.15 ns is kept. The limits of the clock plan are unchanged: CLK insertion at most 3.0 ns, skew at most 0.6 ns, and CLK to CLK40 at the output flops within 0.6 ns. ``scripts/clock_tree.sh`` measures them on the final layout.

Routed-database ECO in both modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold repair after the clock tree works on estimated wires. With the new gates in place, a flow missed sign-off hold in mode ``shift`` at the fast corner by 0.019 ns on two endpoints, on the path from the lockup latch scan_lockup_7_2 to the scan input of u_out.fall_bank[9] (commit 6e5acb4). The routed-database ECO therefore runs in mode ``shift`` as well, after its run in mode ``func`` (section Routing and ECO).

Spare cells
~~~~~~~~~~~

The spare cells keep the groups and centres of release 1.x, but they are now placed on legal sites and fixed at insertion (section Spare cells), so no later step moves them and the spare check on the final layout is exact.

Function
~~~~~~~~

Release 1.1 copies the settings in the first CLK cycle after every release of clk_core_rst_n, whatever the toggle, with u_toggle_sync and toggle_seen reset to 0. A write that lands in that cycle can be copied in part, and one that turns the toggle from 1 to 0 is never copied again. Release 2.0 makes the copy as section Clocks and resets gives it, and differs from release 1.1 in this copy alone. Its function must equal release 1.1's with that copy. It is shown in four ways:

* Release 1.1's RTL is the folded RTL of commit 9a7bd11, with release 2.0's settings copy applied from ``scripts/release_1.1_settings_copy.patch``. ``make equivalence-release`` proves it equal to the synthesized netlist of release 2.0's RTL in mode ``func`` (SCAN_EN and TEST_MODE at 0, from a reset) with the equivalence tool. The tool takes no RTL on the candidate side, so the proof passes through that netlist. Sign-off proves the final netlist equal to the synthesized netlist and to release 2.0's RTL, and ``make equivalence-final`` proves the final netlist equal to that RTL again with the equivalence tool, through the netlist after global placement. Together these carry the proof from release 1.1's RTL to the final layout. An undecided proof counts as a failure.
* The testbench and its bench data (``tb/`` and ``tests/cases/*.hex``) are release 1.1's and are locked for this release, so the workload that gives the activity for power is the one on which release 1.1 was measured. Every run must pass on the RTL and on the synthesized and final netlists. The settings copy after a release, which that testbench does not reach, has a unit test of the register file (``tests/unit/settings_copy_run.sh``).
* Mutants and coverage run on release 2.0's RTL with that testbench, at release 1.0's bars. A gate whose enable is stuck at 1 changes power alone only where the bank's D input holds while the gate is closed, as on the SRAM read flops, whose macro outputs hold between reads. Only such survivors are listed as beyond any functional test. Elsewhere the bank loads in the wrong cycles and the result changes, so every other surviving mutant of the gating logic needs a test.
* The own checks count the clock gates of the final netlist (118 in release 2.0) by test-enable source and fail when any gate's test enable is not SCAN_EN without inversion (doc/checks.rst, section Clock gates by test enable).

Releases 1.0 and 1.1 stay rebuildable from their own commits (63ab9dc and c767891) with ``make rebuild-release``, which compares each rebuilt final DEF with its committed digest.
