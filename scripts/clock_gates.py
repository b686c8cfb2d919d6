#!/usr/bin/env python3
# Clock gates by test-enable source

import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist

GATE = re.compile(r"^sg13g2_slgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
INPUT_PAD = re.compile(r"^sg13g2_IOPadIn(Out\w*)?$")
TIES = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}
LOGIC = re.compile(r"^(sg13g2_\w+|RM_IHPSG13_\w+)$")
CONSTANT = re.compile(r"^\d*'[bB]([01xXzZ])$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
TEST_ENABLE_PORT = "SCAN_EN"

faults = []


def say(text):
    print(f"clock_gates: {text}", flush=True)


def fault(text):
    faults.append(text)
    say(f"FAIL {text}")


def read_ports(path):
    """Names of the top-level ports, one a bit, and the number of modules"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = len(re.findall(r"^\s*module\s", text, flags=re.M))
    ports = set()
    for match in DECLARATION.finditer(text):
        for name in match.group(5).split(","):
            name = netlist.clean(name)
            if match.group(2) is None:
                ports.add(name)
                continue
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")
    return ports, modules


def driver_map(cells):
    """Every driving (instance, pin) of each net"""
    drivers = {}
    for name, (master, pins) in cells.items():
        outputs = netlist.MACRO_OUTPUTS.get(master, netlist.OUTPUT_PINS)
        for pin, nets in pins.items():
            if pin in outputs:
                for net in nets:
                    drivers.setdefault(net, []).append((name, pin))
    return drivers


def single_input(cells, inst, pin):
    nets = cells[inst][1].get(pin, [])
    if len(nets) != 1:
        return None
    return nets[0]


def trace(gate, net, cells, drivers, ports):
    """Table label and message text of the source of one test enable, with
    the cells passed on the way, or None after a fault"""
    inversions = 0
    path = []
    seen = set()
    while True:
        if net in seen:
            fault(f"{gate}: SCE trace loops back to net {net}")
            return None
        seen.add(net)

        # Stop at a constant written into the netlist
        constant = CONSTANT.match(net)
        if constant:
            value = constant.group(1)
            if value not in "01":
                fault(f"{gate}: SCE reaches the constant {net}, which is neither 0 nor 1")
                return None
            level = "high" if int(value) ^ (inversions % 2) else "low"
            return f"tie {level}", f"tie {level} (constant {net})", path

        # Stop at a top-level port that nothing inside drives
        found = drivers.get(net, [])
        if not found:
            if net in ports:
                if inversions % 2:
                    return f"port {net}, inverted", f"port {net} inverted", path
                return f"port {net}, true", f"port {net}", path
            fault(f"{gate}: SCE trace stops at net {net}, which has no driver and is not a port")
            return None
        if len(found) > 1:
            fault(f"{gate}: SCE trace reaches net {net}, which has {len(found)} drivers")
            return None

        # Step through one cell
        inst, pin = found[0]
        master = cells[inst][0]
        path.append(master)
        if BUFFER.match(master) or INVERTER.match(master):
            source = single_input(cells, inst, "A")
            if source is None:
                fault(f"{gate}: SCE trace reaches {master} {inst}, whose input A has no single net")
                return None
            inversions += 1 if INVERTER.match(master) else 0
            net = source
        elif INPUT_PAD.match(master):
            source = single_input(cells, inst, "pad")
            if pin != "p2c" or source is None:
                fault(f"{gate}: SCE trace reaches pad cell {inst} ({master}) on pin {pin}, not from a single pad net to p2c")
                return None
            net = source
        elif master in TIES:
            level = "high" if (TIES[master] == "high") ^ (inversions % 2) else "low"
            return f"tie {level}", f"tie {level} ({master} {inst})", path
        elif LOGIC.match(master) or master in netlist.MACRO_OUTPUTS:
            label = f"driver {master} {inst}" + (", inverted" if inversions % 2 else "")
            return label, label, path
        else:
            fault(f"{gate}: SCE trace reaches unknown cell {master} ({inst})")
            return None


def main():
    parser = argparse.ArgumentParser(description="Count the clock gates of a flat gate-level netlist by the source of their test enable (SCE)")
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--expect-at-least", type=int, default=51, metavar="COUNT",
                        help="fewest clock gates that the netlist must hold (default 51)")
    args = parser.parse_args()

    # Read the netlist
    start = time.time()
    say(f"reading {args.netlist}")
    try:
        ports, modules = read_ports(args.netlist)
        cells = netlist.read_cells(args.netlist)
    except (OSError, UnicodeDecodeError, netlist.NetlistError, IndexError, ValueError) as error:
        say(f"FAIL cannot read the netlist: {type(error).__name__}: {error}")
        return 1
    if modules != 1:
        say(f"FAIL {args.netlist} holds {modules} modules, and only a flat netlist of one module can be traced")
        return 1
    if TEST_ENABLE_PORT not in ports:
        say(f"FAIL {args.netlist} declares no port {TEST_ENABLE_PORT}")
        return 1
    drivers = driver_map(cells)
    gates = sorted(name for name, (master, _) in cells.items() if GATE.match(master))
    say(f"{len(cells)} cells, {len(ports)} port bits, {len(gates)} clock gates (sg13g2_slgcp_*), read in {time.time() - start:.1f} s")

    # Trace every test enable
    sources = Counter()
    longest = 0
    most_inverters = 0
    for gate in gates:
        pins = cells[gate][1]
        nets = pins.get("SCE", [])
        if len(nets) != 1:
            fault(f"{gate}: SCE has {len(nets)} connections, not one")
            sources["no source (SCE not on one net)"] += 1
            continue
        result = trace(gate, nets[0], cells, drivers, ports)
        if result is None:
            sources["no source (trace failed)"] += 1
            continue
        label, text, path = result
        sources[label] += 1
        longest = max(longest, len(path))
        most_inverters = max(most_inverters, sum(1 for master in path if INVERTER.match(master)))
        if label != f"port {TEST_ENABLE_PORT}, true":
            fault(f"{gate}: SCE comes from {text}")

    # Report the count by source
    say("gates by test-enable source")
    print(f"  {'gates':>5}  source")
    for label, count in sorted(sources.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {count:5d}  {label}")
    print(f"  {len(gates):5d}  total")
    say(f"traces from pin SCE pass at most {longest} cells and at most {most_inverters} inverters")

    # Judge
    if len(gates) < args.expect_at_least:
        fault(f"{len(gates)} clock gates, fewer than the {args.expect_at_least} expected")
    if faults:
        say(f"FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''} among {len(gates)} clock gates")
        return 1
    say(f"PASS, {len(gates)} clock gates (at least {args.expect_at_least} expected), every test enable from port {TEST_ENABLE_PORT} without inversion")
    return 0


if __name__ == "__main__":
    sys.exit(main())
