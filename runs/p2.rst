Run p2: power recovery for release 2.0
======================================

Run p2 is the series of layouts that took release 1.1's function from 176.16 mW towards the goal of 155 mW on the workload run at the typical corner. Each layout came from the full flow at 8 threads and was judged by ``signoff run --only`` on power, and on placement, slack, clocks, electrical and routing where it was a candidate. The budget of run p1 had already shown that clock gates at the banks' own load conditions save about 5 mW, and that 155 mW needs changes of what some registers hold.

Clock gates at the load conditions
----------------------------------

Synthesis's own clock-gating insertion was tried first on the unchanged RTL and took no enable: every clock root of the core passes the test clock multiplexer cell of u_clkrst, and synthesis gates no register behind an instantiated cell on its clock (tools/README.rst, section Clock gating in synthesis). The gates are therefore written into the RTL through the clock_gate wrapper, with SCAN_EN as test enable, on the banks that run p1 found open in every cycle and changing in at most two of six: u_out's pixel buffer entries, u_cstore's write word, mask and address, token_delay, u_asum's staged rows, u_lstore's held pixels and write word, u_frame's slot token and settings (commit c4772db), and u_regs' settings shadows, u_csum's low nibbles and box registers (commit a5e5be5). Each enable is the bank's whole load condition, so every register keeps its next state, and make equivalence-release proves release 1.1's RTL equal to the new RTL's netlist::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
  (not paired one to one), assuming inputs held at constants: SCAN_EN=0, TEST_MODE=0

The first layout with the gates of c4772db gave 173.23 mW. The one with both commits and the spares fixed at insertion (commit ce24969) gave 172.22 mW, and failed sign-off hold in scan shift::

  fail hold/shift/fast_1p32V_m40C: -0.019302 ns (at least 0), scan_lockup_7_2/Q to u_core.u_out.fall_bank[9]$_DFF_PN0_/SCD

The path crosses from the SCLK branch to u_out's falling bank through a lockup latch. The hold repair after the clock tree had met it on estimated wires. The routed-database ECO now runs a second time in mode shift (commit 6e5acb4), which raised the worst shift hold on the extracted wires from 0.009 ns to 0.125 ns with 152 hold buffers.

Two faults of simulation came with the gates. The core unit testbench held its reset low from time 0, so the asynchronous clear of a gated bank saw no edge and the bank kept its start value from all-ones and random starts (assertion own_row_found in u_cstore). The testbench now asserts its reset 1 ns after time 0, as the locked testbench does (commit e7c1e56). Opening the gates in reset as well was tried first and dropped, because the equivalence tool then found the clock edge at the reset's release able to load a bank (NOT-EQUIVALENT). In scan mode the test enable clocks u_csum's box registers in every cycle, so its box-halves assertion now rests in scan mode, as the assertion beside it does.

Clock tree
----------

Five trial flows on release 1.1's RTL changed only the clock tree settings. The tree builder aimed at 84 ps of clock-pin slew at the slow corner, which held most leaves to four sinks or fewer, and its leaves were mostly buf_2 and buf_4, which take about three times an inverter's internal energy at equal drive.

===== ========================================= ========= =========== ================= ==============================
Trial Change                                    Power, mW Clock, mW   Leaf drivers      Result
===== ========================================= ========= =========== ================= ==============================
base  none                                      176.15    15.09       1,957             met
r1    slew aim 0.15 ns                          173.23    12.06       1,585             met
r2    r1 and a tree of inverters alone          172.68    11.47       1,574             met, taken (commits ec802bb,
                                                                                        3071394)
r3    r1 and inverters at the leaves alone      172.75    11.64       1,720             no gain
r4    r2 with a slew aim of 0.18 ns             171.82    10.52       1,727             clock-pin slew 183 ps at the
                                                                                        typical corner, setup -0.009 ns
r5    r2 with a sink slew aim of 0.19 ns        172.52    11.51       1,578             no gain over r2
===== ========================================= ========= =========== ================= ==============================

With r2 the insertion delay was 2.41 ns, skew 0.37 ns and CLK to CLK40 0.27 ns at the slow corner, within 3.0, 0.6 and 0.6 ns.

Gates on the regression lanes' stages
-------------------------------------

The stage registers of u_creg and u_areg load in every cycle, and run p1 found the lanes busy in only 56% of the workload's cycles, because its frames have 12 rows. A trial gave each of the nine stages of a lane a clock gate that opens when the stage before it loaded at the last edge, with the first stage opened by the lane's input valid (and, in the angle lanes, by a change of the frame's eps_angle), and every stage open in reset and for the lane's latency after it. A stage that is not opened would load the value it holds, so the lanes' outputs are unchanged. The locked testbench passed all 12 runs, and the workload's power came to 165.03 mW against 173.23 mW, 8.2 mW less.

The change was not taken. Release 1.1's stage registers load a new value in every cycle, so no register keeps its next state and the proof needs the invariant that a closed stage holds the value of its inputs. The equivalence tool found no relation between the registers::

  release 1.1's RTL against the whole netlist, 900 s:  Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found
  one colour lane with input registers, 600 s:          Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found

A third run on the whole netlist with a budget of 3,000 s was stopped after 32 minutes, before its end, to free the machine. Design review finding 18 of the release 2.0 plan counts an undecided compare point on a register whose clocking changed as a failure, so release 2.0 keeps release 1.1's lanes.

Gates on the rings of u_asum
----------------------------

The plane-sum rings of u_asum (1,632 flops, 9.5 mW in release 1.1) turn once a cycle while the planes are stepped, and in most slots one of the two banks only turns round to where it began. A trial gave each bank its own gate, open only in the steps of a slot in which the bank is the output bank or takes the entering column, so that a held bank keeps its contents instead of turning six times, with assertions that a held bank is never read. The locked testbench passed all 12 runs and the workload's power came to 171.68 mW against 176.15 mW for release 1.1's RTL in the same flow, 4.5 mW less.

The change was not taken either. A reset in the middle of a slot leaves release 1.1's held bank turned by the steps already taken and the new one unturned, so at the ports of angle_sums the two differ (NOT-EQUIVALENT in modes reset and settled). In the chip such a bank is not read before its row's first column writes it again, but the equivalence tool proved none of it: with a reset only at power-up, on the whole of isp_core and with hints that map the held bank onto release 1.1's, every run ended INCONCLUSIVE, the longest after 3,488 s.

Results
-------

The candidate layout of commit 6e5acb4, which the clean-checkout run r18 rebuilt byte for byte, against release 1.1:

============================= =========== ============
Class, mW                     Release 1.1 Release 2.0
============================= =========== ============
pads                          49.78       49.78
SRAMs                         46.84       46.82
PLL                           9.00        9.00
flops and latches             41.31       38.07
clock tree                    14.81       10.71
buffers, hold and delay cells 4.02        3.76
logic                         10.39       10.26
total                         176.16      168.39
============================= =========== ============

========================= =========== ===========
Unit, mW                  Release 1.1 Release 2.0
========================= =========== ===========
baotou (pads and PLL)     58.78       58.78
u_core.u_isp.u_csum       32.26       31.94
layout (tree, repair)     18.89       14.65
u_core.u_isp.u_lstore     15.43       15.25
u_core.u_isp.u_areg       15.02       14.99
u_core.u_isp.u_asum       14.79       14.61
u_core.u_isp.u_cstore     10.28       9.29
u_core.u_isp.u_creg       5.99        5.96
u_core.u_isp.u_guide      1.33        1.29
u_core.u_out              1.03        0.45
u_core.u_isp.u_frame      0.81        0.28
u_core.u_isp              0.53        0.10
u_core.u_regs             0.35        0.15
other units               0.65        0.65
total                     176.16      168.39
========================= =========== ===========

Both tables are generated by ``make power-split`` (scripts/power_split.py) from the sign-off power runs of release 1.1's rebuild (run b1) and of this layout. The layout line holds the cells that the layout steps added (the clock tree, repair and hold buffers, fill), which carry no unit's name.

Global routing ends with 499 tracks over the derated capacity and no edge short of tracks, against 2,907 in release 1.0 (run r13), in the same table of the global router's log. The routed-database ECO added 19 slew buffers and 752 hold buffers in mode func, 3 slew buffers and 152 hold buffers in mode shift, and 5 delay cells on pad inputs, against 29 slew buffers, 938 hold buffers and 6 delay cells in release 1.0.

The goal of 155 mW is missed by 13.4 mW, and the miss stands in signoff/pending with these figures. Not run in this series: DRC, LVS and the fill timing on any trial layout (the clean-checkout run r18 runs them on the final one), a power run of the lane stage gates or the ring gates together with the tree of inverters, and the register copy of u_csum's leaving column, which changes what the SRAMs are asked for and so could not be proved against release 1.1's RTL either.
