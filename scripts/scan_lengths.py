#!/usr/bin/env python3
# Scan chain lengths in shift cycles

import math
import re
import sys

CHAINS = 10

# One element a line in shift order, a flop with its clock root and inversion
LINE = re.compile(r"^chain (\d+) (?:flop (\S+) (\S+):([01])|latch (\S+))$")


def shift_cycles(elements):
    """Walk the chain in half cycles of REFCLK.

    Even times are rising edges and odd times falling edges. The data enter
    just after rising edge 0. A lockup latch is gated by the clock of the flop
    before it, so it is open in that flop's second phase.
    """
    time = 0
    previous_inverted = None
    for kind, inverted in elements:
        if kind == "flop":
            capture = 1 if inverted else 0
            time += 1 if (time + 1) % 2 == capture else 2
            previous_inverted = inverted
        else:
            if previous_inverted is None:
                raise ValueError("a lockup latch opens the chain")
            opens = 0 if previous_inverted else 1
            if time % 2 != opens:
                time += 1
    # The strobe of cycle n comes after its falling edge, at time 2n + 1
    return math.ceil((time - 1) / 2)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_lengths.py SCAN_CHAINS_TXT")
    chains = {}
    with open(sys.argv[1]) as listing:
        for number, text in enumerate(listing, 1):
            text = text.strip()
            if not text:
                continue
            match = LINE.match(text)
            if not match:
                sys.exit(f"scan_lengths: line {number} not understood: {text}")
            chain = int(match.group(1))
            if match.group(2):
                chains.setdefault(chain, []).append(("flop", match.group(4) == "1"))
            else:
                chains.setdefault(chain, []).append(("latch", None))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_lengths: chains {sorted(chains)} listed, expected 0 to {CHAINS - 1}")
    for chain in range(CHAINS):
        elements = chains[chain]
        flops = sum(1 for kind, _ in elements if kind == "flop")
        latches = len(elements) - flops
        try:
            cycles = shift_cycles(elements)
        except ValueError as error:
            sys.exit(f"scan_lengths: chain {chain}: {error}")
        print(f"chain {chain} flops {flops} latches {latches} cycles {cycles}")


if __name__ == "__main__":
    main()
