Pads and board timing
=====================

Baotou-ISP has a full ring of 62 pads from the kit's 3.3 V I/O library, on a die that is taller than wide. The sensor port enters on the west edge, the output port leaves on the east edge, the SPI port sits on the north edge, and the reference clock, reset, test pins and the PLL's analog supply sit on the south edge. This page gives the pad order, the timing that the board must meet at each port, as the constraints time the chip, and the slack that the signed-off layout keeps at each pad. The pins, registers and data formats are in the interface page, and package and supply notes in the integration page.

Pad list
--------

The pad ring script of the floorplan (``flow/pads.tcl``) places the pads in the order below and spreads each edge's pads evenly between its corners. The exceptions are REFCLK, VDDA and VSSA on the south edge: VDDA and VSSA sit directly under the PLL's VDDA and VSSA pins near the east end of the edge, and REFCLK sits just west of them. Positions count from the south end on the west and east edges, and from the west end on the north and south edges.

Every signal input uses ``sg13g2_IOPadIn``. The east outputs use ``sg13g2_IOPadOut30mA`` because of the 8 pF board load, and MISO uses ``sg13g2_IOPadOut16mA``.

West edge
~~~~~~~~~

=== ================= =================== ============================================
#   Instance          Cell                Function
=== ================= =================== ============================================
1   u_pad_IOVDD_W     sg13g2_IOPadIOVdd   I/O supply, 3.3 V
2   u_pad_D_0         sg13g2_IOPadIn      D[0], scan input of chain 0
3   u_pad_D_1         sg13g2_IOPadIn      D[1], scan input of chain 1
4   u_pad_D_2         sg13g2_IOPadIn      D[2], scan input of chain 2
5   u_pad_D_3         sg13g2_IOPadIn      D[3], scan input of chain 3
6   u_pad_D_4         sg13g2_IOPadIn      D[4], scan input of chain 4
7   u_pad_LV          sg13g2_IOPadIn      LV, line valid
8   u_pad_VDD_W       sg13g2_IOPadVdd     core supply, 1.2 V
9   u_pad_PCLK        sg13g2_IOPadIn      PCLK, sensor pixel clock
10  u_pad_VSS_W       sg13g2_IOPadVss     core ground
11  u_pad_FV          sg13g2_IOPadIn      FV, frame valid
12  u_pad_D_5         sg13g2_IOPadIn      D[5], scan input of chain 5
13  u_pad_D_6         sg13g2_IOPadIn      D[6], scan input of chain 6
14  u_pad_D_7         sg13g2_IOPadIn      D[7], scan input of chain 7
15  u_pad_D_8         sg13g2_IOPadIn      D[8], scan input of chain 8
16  u_pad_D_9         sg13g2_IOPadIn      D[9], scan input of chain 9
17  u_pad_IOVSS_W     sg13g2_IOPadIOVss   I/O ground
=== ================= =================== ============================================

East edge
~~~~~~~~~

=== ================= ===================== ============================================
#   Instance          Cell                  Function
=== ================= ===================== ============================================
1   u_pad_OQ_0        sg13g2_IOPadOut30mA   OQ[0], scan output of chain 0
2   u_pad_OQ_1        sg13g2_IOPadOut30mA   OQ[1], scan output of chain 1
3   u_pad_OQ_2        sg13g2_IOPadOut30mA   OQ[2], scan output of chain 2
4   u_pad_OQ_3        sg13g2_IOPadOut30mA   OQ[3], scan output of chain 3
5   u_pad_IOVDD_E0    sg13g2_IOPadIOVdd     I/O supply, 3.3 V
6   u_pad_IOVSS_E0    sg13g2_IOPadIOVss     I/O ground
7   u_pad_OQ_4        sg13g2_IOPadOut30mA   OQ[4], scan output of chain 4
8   u_pad_OQ_5        sg13g2_IOPadOut30mA   OQ[5], scan output of chain 5
9   u_pad_OQ_6        sg13g2_IOPadOut30mA   OQ[6], scan output of chain 6
10  u_pad_OQ_7        sg13g2_IOPadOut30mA   OQ[7], scan output of chain 7
11  u_pad_OQ_8        sg13g2_IOPadOut30mA   OQ[8], scan output of chain 8
12  u_pad_OVALID      sg13g2_IOPadOut30mA   OVALID
13  u_pad_OCLK        sg13g2_IOPadOut30mA   OCLK, output clock
14  u_pad_OSYNC       sg13g2_IOPadOut30mA   OSYNC
15  u_pad_OQ_9        sg13g2_IOPadOut30mA   OQ[9], scan output of chain 9
16  u_pad_OQ_10       sg13g2_IOPadOut30mA   OQ[10]
17  u_pad_OQ_11       sg13g2_IOPadOut30mA   OQ[11]
18  u_pad_OQ_12       sg13g2_IOPadOut30mA   OQ[12]
19  u_pad_OQ_13       sg13g2_IOPadOut30mA   OQ[13]
20  u_pad_IOVDD_E1    sg13g2_IOPadIOVdd     I/O supply, 3.3 V
21  u_pad_IOVSS_E1    sg13g2_IOPadIOVss     I/O ground
22  u_pad_OQ_14       sg13g2_IOPadOut30mA   OQ[14]
23  u_pad_OQ_15       sg13g2_IOPadOut30mA   OQ[15]
24  u_pad_OQ_16       sg13g2_IOPadOut30mA   OQ[16]
25  u_pad_OQ_17       sg13g2_IOPadOut30mA   OQ[17]
=== ================= ===================== ============================================

North edge
~~~~~~~~~~

=== ================= ===================== ============================================
#   Instance          Cell                  Function
=== ================= ===================== ============================================
1   u_pad_VDD_N0      sg13g2_IOPadVdd       core supply, 1.2 V
2   u_pad_VSS_N0      sg13g2_IOPadVss       core ground
3   u_pad_IOVDD_N     sg13g2_IOPadIOVdd     I/O supply, 3.3 V
4   u_pad_SCLK        sg13g2_IOPadIn        SCLK, SPI clock
5   u_pad_CS_N        sg13g2_IOPadIn        CS_N, SPI chip select
6   u_pad_MOSI        sg13g2_IOPadIn        MOSI, SPI data in
7   u_pad_MISO        sg13g2_IOPadOut16mA   MISO, SPI data out
8   u_pad_IOVSS_N     sg13g2_IOPadIOVss     I/O ground
9   u_pad_VDD_N1      sg13g2_IOPadVdd       core supply, 1.2 V
10  u_pad_VSS_N1      sg13g2_IOPadVss       core ground
=== ================= ===================== ============================================

South edge
~~~~~~~~~~

=== ================= ===================== ============================================
#   Instance          Cell                  Function
=== ================= ===================== ============================================
1   u_pad_IOVDD_S     sg13g2_IOPadIOVdd     I/O supply, 3.3 V
2   u_pad_RST_N       sg13g2_IOPadIn        RST_N, chip reset
3   u_pad_TEST_MODE   sg13g2_IOPadIn        TEST_MODE
4   u_pad_VDD_S       sg13g2_IOPadVdd       core supply, 1.2 V
5   u_pad_VSS_S       sg13g2_IOPadVss       core ground
6   u_pad_SCAN_EN     sg13g2_IOPadIn        SCAN_EN
7   u_pad_IOVSS_S     sg13g2_IOPadIOVss     I/O ground
8   u_pad_REFCLK      sg13g2_IOPadIn        REFCLK, 20 MHz PLL reference
9   u_pad_VDDA        sg13g2_IOPadAnalog    VDDA, PLL supply
10  u_pad_VSSA        sg13g2_IOPadAnalog    VSSA, PLL ground
=== ================= ===================== ============================================

Board conditions
----------------

All port timing below is at the pins of the die, in the functional mode, and holds at the slow and the fast corner with 5% on-chip variation. The constraints (``constraints/func.sdc``) assume these board conditions:

============================================ ==================== =========================================
Condition                                    Value                Ports
============================================ ==================== =========================================
Load                                         8 pF                 OQ[17:0], OVALID, OSYNC, OCLK
Load                                         10 pF                MISO
Transition of the driving edge at the pin    1 ns                 every input
============================================ ==================== =========================================

The 8 pF load is above the output pad's own capacitance limit (2.63 pF at the slow corner) but inside its delay tables, which reach 30 pF. The sign-off configuration lists these pads' outside pins as board-loaded, and holds them to the tables' range. The same holds for MISO at 10 pF against its pad's 2.10 pF and tables up to 15 pF. A load above these values, or a slower input edge, lengthens the pad's delay and must be timed again.

At the slow corner the output pad into 8 pF has a delay of 3.90 ns rising and 3.73 ns falling, and a transition of 2.1 ns rising and 2.3 ns falling at the pin. These figures are read from the kit's slow-corner Liberty table of ``sg13g2_IOPadOut30mA`` at 0.1 ns input transition.

Sensor port
-----------

The chip samples LV, FV and D[9:0] on the rising edge of PCLK. The sensor must change them no earlier than 2 ns and no later than 25 ns after a rising edge of PCLK, at the pins, with PCLK at up to 18 MHz.

====== ========== =================== ===================
Port   Reference  Input delay, min    Input delay, max
====== ========== =================== ===================
LV     PCLK rise  2.0 ns              25.0 ns
FV     PCLK rise  2.0 ns              25.0 ns
D[9:0] PCLK rise  2.0 ns              25.0 ns
====== ========== =================== ===================

Output port
-----------

OCLK is a forwarded clock of 40 MHz. OQ[17:0], OVALID and OSYNC are valid from 5.5 ns before to 1.5 ns after each rising and each falling edge of OCLK, at the pins. Capture each half-word on the OCLK edge that the interface page gives for it.

====================== ========== ==================== ====================
Port                   Reference  Output delay, min    Output delay, max
====================== ========== ==================== ====================
OQ[17:0], OVALID,      OCLK rise  -1.5 ns              5.5 ns
OSYNC                  OCLK fall  -1.5 ns              5.5 ns
====================== ========== ==================== ====================

A receiver with a setup time of at most 5.5 ns and a hold time of at most 1.5 ns at its pins, with equal trace lengths for OCLK and the data, captures the port correctly.

How the window is held
~~~~~~~~~~~~~~~~~~~~~~

Each data pin is driven by the XOR of a flop on a CLK rising edge and a flop on a CLK falling edge, through a multiplexer and a 30 mA pad. OCLK leaves through the same cells: its rising edges come from a CLK40 rising-edge flop, and its falling edges from a CLK falling-edge flop that is enabled on the second CLK falling edge of each CLK40 period. The flop, XOR, multiplexer and pad delays are then alike on OCLK and on the data, and they cancel at the pins.

CLK40 and CLK rise together, and a CLK40 period holds three CLK periods. Within a CLK40 period:

======================== ===================================== ============
Event                    Source                                Time
======================== ===================================== ============
OCLK rises               CLK40 rising edge                     0 ns
Data change A            first CLK falling edge                4.17 ns
OCLK falls               second CLK falling edge               12.50 ns
Data change B            third CLK rising edge                 16.67 ns
OCLK rises               next CLK40 rising edge                25.00 ns
======================== ===================================== ============

A change must land between 1.5 ns and 7.0 ns after an OCLK edge, so each change lies 2.67 ns inside the hold edge and 2.83 ns inside the setup edge of its window. The budget below spends that distance at the slow corner. Each path from the PLL pin to the board is a clock tree of at most 3.0 ns, about 0.6 ns of flop, XOR and multiplexer, and the pad, about 7.5 ns in all, and the 5% derate is taken on the whole of both paths. The uncertainty is that of the constraints: 0.25 ns for setup, which holds the PLL's 120 ps jitter and 80 ps phase error, and for hold 0.05 ns between CLK edges or 0.13 ns between CLK and CLK40, which adds the phase error.

=========================================== ============ ============ ============ ============
Item                                        A, hold      A, setup     B, hold      B, setup
=========================================== ============ ============ ============ ============
Change against the OCLK edge                rise         fall         fall         rise
Distance from the window edge               2.67 ns      2.83 ns      2.67 ns      2.83 ns
5% derate on both paths (2 x 5% x 7.5 ns)   -0.75 ns     -0.75 ns     -0.75 ns     -0.75 ns
Clock uncertainty                           -0.13 ns     -0.25 ns     -0.05 ns     -0.25 ns
Skew between the output flops               -0.60 ns     -0.60 ns     -0.60 ns     -0.60 ns
Pad delay, rising against falling           -0.17 ns     -0.17 ns     -0.17 ns     -0.17 ns
Margin at 50% duty cycle                    1.02 ns      1.06 ns      1.10 ns      1.06 ns
CLK duty cycle 50% +/- 2%                   -0.17 ns     0            -0.17 ns     0
Margin                                      0.85 ns      1.06 ns      0.93 ns      1.06 ns
=========================================== ============ ============ ============ ============

The PLL's datasheet allows a duty cycle of 50% +/- 2% on both outputs. A falling edge of CLK may then come up to 0.17 ns (2% of 8.33 ns) early or late against the rising edges. Change A leaves on a CLK falling edge and is judged against an OCLK rising edge from CLK40, so it may come 0.17 ns nearer its hold edge. Change B leaves on a CLK rising edge and is judged against an OCLK falling edge, which may come 0.17 ns late, so it too loses 0.17 ns on the hold side. On the setup side each change and the OCLK edge it is judged against move together: change A and OCLK's falling edge are both CLK falling edges, and change B and OCLK's rising edge are both rising edges. CLK40's own duty cycle plays no part, because only its rising edge launches anything. The hold margins leave room for a CLK duty cycle of about 50% +/- 12% before the window closes.

The constraints carry the duty cycle as edge-specific clock uncertainty: 0.167 ns is added to every check between a CLK falling edge and a rising edge, and 0.5 ns to every check that involves a CLK40 falling edge, which no path on this port does. The timer sees exactly the CLK edges that update the output flops, through generated clocks on the output clock gates, and it times OCLK's rising and falling edges along their own paths from CLK40 and CLK. The sign-off timing replaces each row of this budget with the figure of the routed layout, and the skew between the output flops is held by the sign-off clock check. The budget is derived from the pad tables and the clock limits. What the routed layout keeps at each output pad is given in section Slack at the pads.

SPI port
--------

The SPI port runs in mode 0 at up to 10 MHz. The chip samples CS_N and MOSI on the rising edge of SCLK, and changes MISO on the falling edge.

====== ================================================== ============================================
Port   Timing at the pin                                  Value
====== ================================================== ============================================
CS_N   fall before the first SCLK rising edge of a frame  at least 55.0 ns
CS_N   rise after the last SCLK rising edge of a frame    only after the SCLK falling edge that follows
MOSI   change after an SCLK rising edge                   0 to 45.0 ns
MISO   valid after an SCLK falling edge                   at most 20.0 ns
MISO   held after the next SCLK rising edge               at least 0 ns
====== ================================================== ============================================

MISO is timed against the next rising edge with an output delay of 30 ns, which leaves the host 30 ns of setup and board delay at 10 MHz.

The fall of CS_N releases the reset of the SPI frame logic. The constraints time that release with the port's input delay of 45 ns against the first rising edge of SCLK, which leaves 55 ns of the 100 ns SCLK period. CS_N high clears the bit counter at once, on a path that no timing check covers. A write takes effect at the 24th rising edge, so a rise of CS_N just after that edge would race the write, and SPI mode 0 keeps SCLK low whenever CS_N changes.

After RST_N rises, hold CS_N high for at least 100 ns before the first frame. The SPI registers leave their reset straight from RST_N, with no synchronizer, because SCLK does not run while CS_N is high. The constraints bound RST_N's delay to those registers and rely on this rule for the release.

Reference, reset and mode pins
------------------------------

============= ================================================================================
Port          Requirement
============= ================================================================================
REFCLK        20 MHz, timed with 1 ns edges at the pin. The chip buffers it to the PLL's REF pin, whose transition limit is 1 ns.
RST_N         asynchronous, active low. Its release is synchronized in each clock domain except the SPI registers.
TEST_MODE     held at 0 in normal operation
SCAN_EN       held at 0 in normal operation
============= ================================================================================

Scan shift
----------

In the scan shift mode (``constraints/shift.sdc``) TEST_MODE and SCAN_EN are held at 1 and RST_N at 1, and REFCLK at 20 MHz clocks every flop. Chain i enters on D[i] and leaves on OQ[i] for i from 0 to 9. The tester timing against the rising edge of REFCLK, at the pins, is:

================================== =============== ====================== ====================
Ports                              Reference       Delay, min             Delay, max
================================== =============== ====================== ====================
D[9:0], and the other inputs held  REFCLK rise     input 5.0 ns           input 20.0 ns
OQ[9:0]                            REFCLK rise     output 0 ns            output 20.0 ns
MISO                               REFCLK fall     output 0 ns            output 20.0 ns
================================== =============== ====================== ====================

The tester must drive the inputs between 5 ns and 20 ns after a rising edge of REFCLK, and strobe OQ[9:0] at the next rising edge. Each scan output is valid at least 20 ns before that edge and holds until it. MISO carries no scan data, but its flop shifts on the falling edge of REFCLK in this mode, so it is timed against the falling edges. OQ[17:10], OVALID, OSYNC and OCLK are held at 0 in this mode.

Slack at the pads
-----------------

The tables below give the slack of every signal pad in each mode, at the slow and the fast corner, against the port budgets of the sign-off configuration. A budget is the input or output delay at the pin, minimum and maximum, against the reference clock of the port. The setup columns hold the late checks, which are recovery for CS_N and RST_N and the maximum delay for RST_N, and the hold columns the early ones, removal included. RST_N has no clock, so only its maximum delay of 8 ns to the reset synchronizers and the SPI registers is timed. MISO leaves on a falling edge of SCLK, half a period after the rising edge that its hold is checked against, which gives its large hold slack.

The tables are written by ``make pad-slack RUN="run NAME (commit HASH)"`` from the output of a sign-off run (``build/signoff/baotou``). ``scripts/pad_slack.py`` times the sign-off run's final netlist (``layout/final.v``) with its extracted parasitics (``parasitics/CORNER.spef``) and each mode's constraints in one timer session a mode and corner, takes the worst path from each input and to each output, and writes the lines between the markers below. It fails, and leaves this page as it is, when a port, mode or corner is missing, when a line of the timer's records cannot be read, when a port with a budget has no timed path, and on any negative slack. In scan shift PCLK, SCLK and CS_N have a tester budget but reach no register, because the root multiplexers take REFCLK and every reset comes from RST_N, and the script expects exactly these three to have no path.

.. pad-slack begin: written by scripts/pad_slack.py (make pad-slack), do not edit by hand

Slacks of run r25 (commit ba03f5e), timed by ``scripts/pad_slack.py`` on the sign-off run's final netlist and parasitics. Budgets are in ns, minimum / maximum, from the sign-off configuration, and slacks are in ns.

Functional mode (``func``):

========= ============= =============== =========== ========== =========== ==========
Port      Budget (ns)   Reference       Setup, slow Hold, slow Setup, fast Hold, fast
========= ============= =============== =========== ========== =========== ==========
PCLK      none          clock           none        none       none        none
LV        2.0 / 25.0    PCLK            +29.662     +1.160     +29.679     +1.562
FV        2.0 / 25.0    PCLK            +29.617     +1.157     +29.672     +1.553
D[0]      2.0 / 25.0    PCLK            +29.098     +1.325     +29.451     +1.647
D[1]      2.0 / 25.0    PCLK            +29.459     +1.344     +29.575     +1.656
D[2]      2.0 / 25.0    PCLK            +29.424     +1.326     +29.566     +1.646
D[3]      2.0 / 25.0    PCLK            +29.592     +1.169     +29.647     +1.573
D[4]      2.0 / 25.0    PCLK            +29.608     +1.147     +29.653     +1.563
D[5]      2.0 / 25.0    PCLK            +29.601     +1.194     +29.651     +1.581
D[6]      2.0 / 25.0    PCLK            +29.478     +1.308     +29.588     +1.640
D[7]      2.0 / 25.0    PCLK            +29.464     +1.335     +29.579     +1.650
D[8]      2.0 / 25.0    PCLK            +29.487     +1.318     +29.590     +1.642
D[9]      2.0 / 25.0    PCLK            +29.447     +1.357     +29.568     +1.664
OCLK      none          clock           none        none       none        none
OVALID    -1.5 / 5.5    OCLK, OCLK_FALL +1.246      +1.211     +1.764      +1.694
OSYNC     -1.5 / 5.5    OCLK, OCLK_FALL +1.391      +1.111     +1.817      +1.655
OQ[0]     -1.5 / 5.5    OCLK, OCLK_FALL +1.409      +1.145     +1.824      +1.664
OQ[1]     -1.5 / 5.5    OCLK, OCLK_FALL +1.316      +1.178     +1.787      +1.679
OQ[2]     -1.5 / 5.5    OCLK, OCLK_FALL +1.279      +1.223     +1.771      +1.697
OQ[3]     -1.5 / 5.5    OCLK, OCLK_FALL +1.336      +1.166     +1.799      +1.674
OQ[4]     -1.5 / 5.5    OCLK, OCLK_FALL +1.334      +1.172     +1.787      +1.687
OQ[5]     -1.5 / 5.5    OCLK, OCLK_FALL +1.332      +1.143     +1.788      +1.678
OQ[6]     -1.5 / 5.5    OCLK, OCLK_FALL +1.453      +1.053     +1.827      +1.646
OQ[7]     -1.5 / 5.5    OCLK, OCLK_FALL +1.344      +1.148     +1.783      +1.684
OQ[8]     -1.5 / 5.5    OCLK, OCLK_FALL +1.451      +1.052     +1.827      +1.645
OQ[9]     -1.5 / 5.5    OCLK, OCLK_FALL +1.319      +1.186     +1.784      +1.688
OQ[10]    -1.5 / 5.5    OCLK, OCLK_FALL +1.343      +1.160     +1.802      +1.670
OQ[11]    -1.5 / 5.5    OCLK, OCLK_FALL +1.296      +1.197     +1.785      +1.684
OQ[12]    -1.5 / 5.5    OCLK, OCLK_FALL +1.294      +1.189     +1.789      +1.679
OQ[13]    -1.5 / 5.5    OCLK, OCLK_FALL +1.473      +1.090     +1.851      +1.643
OQ[14]    -1.5 / 5.5    OCLK, OCLK_FALL +1.315      +1.182     +1.792      +1.679
OQ[15]    -1.5 / 5.5    OCLK, OCLK_FALL +1.381      +1.087     +1.807      +1.655
OQ[16]    -1.5 / 5.5    OCLK, OCLK_FALL +1.140      +1.342     +1.737      +1.729
OQ[17]    -1.5 / 5.5    OCLK, OCLK_FALL +1.110      +1.374     +1.735      +1.732
REFCLK    none          clock           none        none       none        none
RST_N     max delay 8.0 no clock        +3.283      none       +6.072      none
TEST_MODE none          held at 0       none        none       none        none
SCAN_EN   none          held at 0       none        none       none        none
SCLK      none          clock           none        none       none        none
CS_N      0.0 / 45.0    SCLK            +3.465      +3.425     +4.293      +1.597
MOSI      0.0 / 45.0    SCLK            +48.561     +2.550     +52.037     +0.815
MISO      0.0 / 20.0    SCLK            +10.771     +57.711    +15.482     +53.440
========= ============= =============== =========== ========== =========== ==========

Scan shift mode (``shift``):

========= =========== =========================== =========== ========== =========== ==========
Port      Budget (ns) Reference                   Setup, slow Hold, slow Setup, fast Hold, fast
========= =========== =========================== =========== ========== =========== ==========
PCLK      5.0 / 20.0  no path, root mux on REFCLK none        none       none        none
LV        5.0 / 20.0  REFCLK                      +30.484     +2.636     +29.721     +3.902
FV        5.0 / 20.0  REFCLK                      +30.440     +2.634     +29.713     +3.893
D[0]      5.0 / 20.0  REFCLK                      +29.920     +2.801     +29.492     +3.986
D[1]      5.0 / 20.0  REFCLK                      +30.282     +2.820     +29.617     +3.996
D[2]      5.0 / 20.0  REFCLK                      +30.247     +2.802     +29.607     +3.986
D[3]      5.0 / 20.0  REFCLK                      +30.415     +2.645     +29.689     +3.912
D[4]      5.0 / 20.0  REFCLK                      +30.431     +2.623     +29.695     +3.903
D[5]      5.0 / 20.0  REFCLK                      +30.424     +2.670     +29.692     +3.921
D[6]      5.0 / 20.0  REFCLK                      +30.300     +2.784     +29.629     +3.980
D[7]      5.0 / 20.0  REFCLK                      +30.287     +2.811     +29.621     +3.990
D[8]      5.0 / 20.0  REFCLK                      +30.309     +2.794     +29.632     +3.982
D[9]      5.0 / 20.0  REFCLK                      +30.270     +2.833     +29.609     +4.004
OCLK      none        held at 0                   none        none       none        none
OVALID    none        held at 0                   none        none       none        none
OSYNC     none        held at 0                   none        none       none        none
OQ[0]     0.0 / 20.0  REFCLK                      +21.815     +6.923     +26.277     +2.742
OQ[1]     0.0 / 20.0  REFCLK                      +21.709     +6.964     +26.239     +2.758
OQ[2]     0.0 / 20.0  REFCLK                      +21.622     +7.053     +26.205     +2.792
OQ[3]     0.0 / 20.0  REFCLK                      +21.698     +6.984     +26.236     +2.767
OQ[4]     0.0 / 20.0  REFCLK                      +21.688     +6.977     +26.234     +2.765
OQ[5]     0.0 / 20.0  REFCLK                      +21.694     +6.962     +26.235     +2.761
OQ[6]     0.0 / 20.0  REFCLK                      +21.641     +7.003     +26.218     +2.771
OQ[7]     0.0 / 20.0  REFCLK                      +21.648     +6.996     +26.213     +2.776
OQ[8]     0.0 / 20.0  REFCLK                      +21.407     +7.188     +26.141     +2.832
OQ[9]     0.0 / 20.0  REFCLK                      +21.224     +7.358     +26.076     +2.891
OQ[10]    none        held at 0                   none        none       none        none
OQ[11]    none        held at 0                   none        none       none        none
OQ[12]    none        held at 0                   none        none       none        none
OQ[13]    none        held at 0                   none        none       none        none
OQ[14]    none        held at 0                   none        none       none        none
OQ[15]    none        held at 0                   none        none       none        none
OQ[16]    none        held at 0                   none        none       none        none
OQ[17]    none        held at 0                   none        none       none        none
REFCLK    none        clock                       none        none       none        none
RST_N     none        held at 1                   none        none       none        none
TEST_MODE none        held at 1                   none        none       none        none
SCAN_EN   none        held at 1                   none        none       none        none
SCLK      5.0 / 20.0  no path, root mux on REFCLK none        none       none        none
CS_N      5.0 / 20.0  no path, reset from RST_N   none        none       none        none
MOSI      5.0 / 20.0  REFCLK                      +24.623     +6.376     +27.462     +5.345
MISO      0.0 / 20.0  REFCLK                      +19.753     +8.631     +25.075     +3.808
========= =========== =========================== =========== ========== =========== ==========

.. pad-slack end
