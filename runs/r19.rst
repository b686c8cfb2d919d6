Run r19: clean-checkout sign-off of commit cd503eb, stopped
===========================================================

A clean clone of commit cd503eb, which declares u_out's pixel buffer entries as a packed array to mend the rtl check of run r18, started ``make signoff SIGNOFF_ARGS=--record``. Its flow reached the routed layout (worst setup +0.628 ns and hold +0.343 ns after the ECO in both modes, 0 router violations), and the sign-off command had passed crossings, slack, corners, coverage, equiv and macros when the run was stopped after 20 minutes.

Beside it, ``make equivalence-release`` on the same RTL ended without a proof::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 863 s;
  no-proof no relation between the registers was found
  diagnosis: 516 registers have no partner

The packed entries no longer match release 1.1's unpacked array, which is written through write_slot in one process, and the release 2.0 review counts an undecided proof as a failure. Commit 571d470 keeps the unpacked entries, written through write_slot in one process as in release 1.1, behind one gate enabled by accept. On it the equivalence tool proves release 1.1's RTL equal to the netlist, sign-off's rtl frontend reads the RTL without an unmapped memory, and the locked testbench passes all 12 runs. Run r20 signs off that commit.

The global router's overflow on this layout was 2,288 tracks (Metal3 1,655, Metal5 486) with 25 edges short of tracks, against 499 on the layout of runs p2 and r18, whose netlist differed only in how those entries were written. The overflow lay in the box-sum channel at x 1,500 to 1,750 um and y 2,250 to 2,750 um, on u_csum's column nets.
