Baotou-ISP interface
====================

Baotou-ISP takes raw pixels from a polarization-color sensor on its west pads and sends nine 8-bit Stokes values per pixel out of its east pads. This page gives what you see at the pads and in the registers, with enough detail to build a testbench or a host driver from it. The arithmetic behind the output values is in the plan (section Processing).

Pads
----

Every signal pad is a 3.3 V I/O cell of the kit. Inputs use ``sg13g2_IOPadIn``. Outputs use ``sg13g2_IOPadOut30mA`` on the east edge, because of the 8 pF board load, and ``sg13g2_IOPadOut16mA`` for MISO.

============ ===== ========= ==========================================================
Port         Edge  Direction Function
============ ===== ========= ==========================================================
PCLK         west  in        sensor pixel clock, up to 18 MHz
LV           west  in        line valid, sampled on the rising edge of PCLK
FV           west  in        frame valid, sampled on the rising edge of PCLK
D[9:0]       west  in        raw pixel, sampled on the rising edge of PCLK; scan inputs of chains 0 to 9
OCLK         east  out       output clock, 40 MHz, forwarded from CLK40
OVALID       east  out       half-word valid, double data rate
OSYNC        east  out       row and frame marker, double data rate
OQ[17:0]     east  out       half-word of a pixel, double data rate; OQ[9:0] are the scan outputs of chains 0 to 9
REFCLK       south in        20 MHz PLL reference; the only clock in scan shift
RST_N        south in        chip reset, active low, asynchronous assertion
TEST_MODE    south in        1 selects scan mode: every clock root takes REFCLK and resets come straight from RST_N
SCAN_EN      south in        1 shifts the scan chains
SCLK         north in        SPI clock, mode 0, up to 10 MHz
CS_N         north in        SPI chip select, active low
MOSI         north in        SPI data in, sampled on the rising edge of SCLK
MISO         north out       SPI data out, changes on the falling edge of SCLK
============ ===== ========= ==========================================================

The supply pads are VDD and VSS (core, 1.2 V), IOVDD and IOVSS (pads, 3.3 V), and VDDA and VSSA (PLL, analog pads). In normal operation TEST_MODE and SCAN_EN are held at 0.

Sensor port
-----------

The sensor sends one raw pixel of 10 bits on each rising edge of PCLK while both FV and LV are high. A frame begins when FV rises and ends when FV falls. A line begins when LV rises, and LV must be low for at least one PCLK cycle between lines.

============================== ===============================================================================
Parameter                      Value
============================== ===============================================================================
Pixels a line (W)              16 to 640
Lines a frame (H)              8 to 4095
PCLK                           up to 18 MHz
Horizontal blanking            at least 1 PCLK cycle
End of a frame                 FV falls at most 8 PCLK cycles after LV falls at the end of the last line
Vertical blanking              at least 7 line times, from the fall of FV to the first pixel of the next frame
PCLK stop                      only with FV low, after the third PCLK rising edge that follows the fall of FV
FV after PCLK starts again     low for the first four PCLK rising edges
Input delay against PCLK       2 ns minimum, 25 ns maximum, at the pins
============================== ===============================================================================

A line time runs from one rise of LV to the next, and where the lines of a frame differ in length, the longest counts.

The width of a frame is the length of its first line. A later line that is longer is cut at W pixels, and a shorter one is completed with pixels of value 0. The chip processes one pixel per slot of six CLK cycles, padding included, so every line must last at least W + 1 PCLK cycles from the rise of LV to the next rise of LV, whatever its length. The mosaic phase of pixel (0, 0) is fixed: the first pixel of a frame is the top left pixel of a red quad.

A frame whose first pixel arrives while the chip still flushes the previous frame is dropped as a whole. The chip counts it in the COUNTS register and resumes with the next frame.

Output port
-----------

Each output pixel carries 72 bits, sent as four half-words of 18 bits on OQ over two OCLK periods. A half-word is sent on each OCLK edge, rising and falling, so a pixel takes 50 ns and the port carries at most 20 Mpix/s.

========= ========= ======================
Half-word OCLK edge Bits of the pixel word
========= ========= ======================
0         rising    [71:54]
1         falling   [53:36]
2         rising    [35:18]
3         falling   [17:0]
========= ========= ======================

The pixel word is, from the most significant byte: R S0, R S1, R S2, G S0, G S1, G S2, B S0, B S1, B S2. S0 is unsigned, and S1 and S2 are two's complement.

OVALID is high on all four half-words of a pixel, and low otherwise. OQ is 0 while OVALID is low. OSYNC is high on half-word 0 of the first pixel of every output row, and also on half-word 1 of the first pixel of row 0 of a frame. OSYNC is low on every other half-word.

The data on OQ, OVALID and OSYNC are valid from 5.5 ns before to 1.5 ns after each OCLK edge, at the pins. Capture each half-word on the OCLK edge it is listed under. Pixels leave in raster order, at most one a slot of six CLK cycles (twelve with one angle lane), so within a row they follow the sensor's pace. The last six rows of a frame leave at one a slot. The first pixel of a row can leave on either OCLK rising edge, so do not assume a fixed gap between rows.

Pixel latency
-------------

With the sensor timing of section Sensor port, a pixel leaves the output register at most seven line times plus 150 CLK cycles after it enters the input register. The plan (section Throughput and latency) derives the bound and the testbench measures it in the workload run.

SPI port
--------

The SPI port runs in mode 0 (clock idle low, data sampled on the rising edge of SCLK and changed on the falling edge). The SCLK domain runs only while CS_N is low. After RST_N rises, the host must hold CS_N high for at least 100 ns before the first frame.

A frame is 24 bits, most significant bit first:

===== ========================================================
Bits  Meaning
===== ========================================================
23    1 for a write, 0 for a read
22:16 register address
15:0  write data; for a read, the data appear on MISO
===== ========================================================

A write takes effect at the 24th rising edge of SCLK. A frame with fewer than 24 rising edges writes nothing. Edges after the 24th are ignored until CS_N rises. For a read, the register is sampled at the 8th rising edge, and its bit 15 is driven on MISO after the 8th falling edge, so the host samples it on the 9th rising edge. MISO is 0 outside the 16 data bits of a read.

Input delay on MOSI is 45 ns at most against the rising edge of SCLK. MISO is valid within 20 ns of the falling edge of SCLK. CS_N falls at least 55 ns before the first rising edge of SCLK in a frame, and rises only after the falling edge that follows the frame's last rising edge, so SCLK is low whenever CS_N changes.

Registers
---------

Registers are 16 bits wide. Bits not listed read as 0 and ignore writes. An address not listed reads as 0 and ignores writes.

======= =========== ====== ============= ==================================================================================================
Address Name        Access Reset         Contents
======= =========== ====== ============= ==================================================================================================
0x00    ID          R      0xB701 in 1.0 chip identifier of the revision (section Revisions)
                           0xB702 in 1.1
                           and 2.0
0x01    CONTROL     R/W    0x0000        [0] PIPE_RST holds the processing pipeline in reset; [1] RX_RST holds the receiver in reset
0x02    ANGLE_ORDER R/W    0x0036        [1:0] angle of quad position 0, [3:2] position 1, [5:4] position 2, [7:6] position 3
0x03    EPS_COLOR   R/W    0x0040        color-pass regularization eps, DN^2; 0 is read as 1
0x04    EPS_ANGLE   R/W    0x0010        angle-pass regularization eps, in 8-bit guide units squared; 0 is read as 1
0x05    PLL_CFG     R/W    0x0406        [11:0] static PLL setting; in release 1.1 a write is taken only when its bits [7:0] are 6
0x06    STATUS      R      --            [0] PLL locked; [1] a frame is being processed, from its first pixel until its last pixel
                                         leaves the core (a dropped frame does not set it); [2] the CLK40 phase moved after the
                                         output port aligned to it, since the port's last reset (0 in normal operation)
0x07    COUNTS      R      0x0000        [7:0] frames sent, [11:8] frames dropped, [15:12] FIFO overflows, each counting modulo its width
======= =========== ====== ============= ==================================================================================================

Quad position p of pixel (y, x) is 2 (y mod 2) + (x mod 2). An angle code is 0 for 0 degrees, 1 for 45, 2 for 90 and 3 for 135. The reset value 0x0036 gives 90, 45, 135 and 0 degrees at positions 0 to 3.

The PLL setting 0x0406 gives 120 MHz from a 20 MHz reference: bits [7:0] are the feedback divider (6) and bits [11:8] the charge-pump setting (4). The PLL only locks with a feedback divider of 6. No charge-pump setting other than 4 is characterized, so write PLL_CFG only as 0x0406.

Revisions
~~~~~~~~~

Release 1.1 is release 1.0 with ECO 1, a change made in the metal layers alone. Release 2.0 is a new layout at lower power with the same pins and registers. Its behavior differs from release 1.1's in the settings copy after a release of the pipeline reset alone. Releases 1.0 and 1.1 differ in ID and in the writes that PLL_CFG takes, and behave alike everywhere else.

=========== ====== ============================================================================ ======================================================================================================
Release     ID     PLL_CFG write                                                                Settings copy after a release of the pipeline reset
=========== ====== ============================================================================ ======================================================================================================
1.0         0xB701 taken whatever its data                                                      in the first CLK cycle after it, so a write in that cycle can be copied in part and, if it turns the
                                                                                                settings toggle from 1 to 0, is not copied again
1.1 (ECO 1) 0xB702 taken whole when bits [7:0] of the write data are 6, and refused otherwise   as in 1.0
2.0         0xB702 as in 1.1                                                                    on the third CLK edge after it, and a write that this copy may catch half way is copied again
=========== ====== ============================================================================ ======================================================================================================

Read ID to tell release 1.0 from the later releases. Software cannot tell release 2.0 from release 1.1, and has no need to. Apart from the power, the two differ only when a settings write lands within a few CLK cycles of a release of the pipeline reset, as at the first lock after RST_N or a relock, and release 2.0 then takes all of the write. In release 1.0 a PLL_CFG write with a divider other than 6 is taken, and the PLL then loses lock, which holds the CLK and CLK40 domains in reset until you write a divider of 6 again. Releases 1.1 and 2.0 refuse that write, and PLL_CFG keeps its value. Bits [15:12] of the write data play no part in any revision. No register flags a refused write, so read PLL_CFG back to see whether a write was taken.

Where requests meet
-------------------

=========================================================== =============================================================================================================
Case                                                        Outcome
=========================================================== =============================================================================================================
SPI write while the pipeline copies the settings            Every write is copied at least two CLK cycles after it lands and at least 20 SCLK periods before any later write can land, so that copy sees all of it. The copy on the third CLK edge after a release of the pipeline reset may catch a write half way, and that write is then copied again (releases 1.0 and 1.1: section Revisions).
Image setting written during a frame                        ANGLE_ORDER, EPS_COLOR and EPS_ANGLE take effect at the first pixel of the next frame. The frame in progress keeps its settings.
Status or count read while it changes                       The counts cross as Gray code and STATUS bit by bit through two-flop synchronizers, so a read returns either the old or the new value of each field.
Frame whose first pixel arrives during the previous flush   The new frame is dropped whole, COUNTS[11:8] increments, and the chip waits for the next rise of FV. A frame whose FV rises during the flush but whose first pixel arrives after it is processed.
Receive FIFO full                                           The pixel is lost and COUNTS[15:12] increments. The FIFO fills only with PCLK above 18 MHz. The frame and the frames that follow are then not defined until RX_RST is set and cleared.
PIPE_RST or RX_RST set during a frame                       The frame in progress is discarded and the output stops at a pixel boundary. Processing resumes with the first frame whose FV rises at least four PCLK cycles after the write that releases the last of the two resets. A frame whose FV rose earlier but whose first pixel comes after that write may be processed whole or discarded. Either reset set during the last two pixel times of a frame at the pins may let the frame finish or cut it, and COUNTS[7:0] may count it either way.
PLL lock lost                                               CLK and CLK40 domains are reset, the SPI registers keep their values, and the settings are copied again on release.
PLL_CFG write with bits [7:0] other than 6, release 1.1     The write is refused. PLL_CFG keeps its value, bits [11:8] included, and no other register changes. The PLL is not affected, so its lock, STATUS[0], CLK and CLK40 go on as before, and so does a frame of pixels in progress. The SPI frame ends as any write frame does, with MISO at 0, and a later read of PLL_CFG returns the old value. The same holds in every SPI frame, the first one after RST_N rises included. Release 1.0 takes the write, and the PLL loses lock as in the row above.
PLL_CFG write, taken or refused, and a settings copy        A PLL_CFG write never flips the settings toggle, so it starts no copy and changes no shadow register. A settings write never shares an SPI frame with it, since a frame carries one address. A settings write in the SPI frame before or after it is copied as in the first row, and takes effect at the first pixel of the next frame of pixels. In release 1.1 a refused write leaves the PLL's lock as it was, so no further copy follows it. In release 1.0 a write with another divider drops the lock, which resets the CLK and CLK40 domains and discards the frame in progress, and the settings are copied again when the domains are released, after you write a divider of 6 and the PLL relocks.
CS_N rises before the 24th edge                             The frame is discarded and no register changes.
RST_N asserted                                              Every domain is reset and every register returns to its reset value.
=========================================================== =============================================================================================================
