Run r18: first clean-checkout sign-off of release 2.0
=====================================================

A clean clone of commit 89f1354 ran ``make signoff SIGNOFF_ARGS=--record RUN="run r18 (commit 89f1354)"`` in one call, with build/ linked to an empty folder. Its final DEF is byte for byte the candidate layout of run p2. The sign-off command ended with SIGNOFF FAIL after about 85 minutes::

  baotou: ERROR rtl          0 of 1 items passed, 304 s
          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: ...
  baotou: PASS  lvs          28 of 28 items passed, 3617 s
  baotou: PASS  drc          3 of 3 items passed, 4989 s
  baotou: OPEN  goals        3 of 4 items passed, 0 s
          fail power_mw: 168.39 (at most 155) [open: ...]
  baotou: SIGNOFF FAIL baotou (not signed off): 27 passed; failed: rtl; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them bench, gatesim (24 of 24), coverage, mutants (28 of 30, control 18 of 20), equiv (9,246 of 9,246 registers' next states), slack, clocks, electrical, routing, antenna, ir, lvs and drc with the extra rules. The steps beside and after the sign-off command that ended before the next run started passed: the final netlist's equivalence with the RTL, the antenna decks, the fill timing, the PLL view check, the own checks, the spare check, release 1.1's rebuild with the pin compatibility check, and the PLL pin table.

Cause and fix
-------------

Sign-off's rtl check reads the RTL with its own frontend and maps its memories. With the clock gates of commit c4772db the two pixel buffer entries of u_out, an unpacked array of two words, are written by two processes on the two entries' own gated clocks, and the frontend made of them one memory with two write clocks, which it cannot map. The same reading, run by hand, names u_core.u_out.entry_pixel as the design's only such memory. Commit cd503eb declares the entries as a packed array, after which the reading gives no memory, and the locked testbench still passes all 12 runs. The change alters the synthesized netlist, so the layout was built again from the RTL in run r19.
