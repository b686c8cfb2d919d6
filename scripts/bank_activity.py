#!/usr/bin/env python3
# Register bank activity on CLK

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

BENCH_TOP = "baotou_tb.dut"
CLOCK = "u_core.clk"
PHASE = "u_core.u_isp.u_frame.phase"
SLOT_CYCLES = 6
ROOTS = {"u_mux_clk": "CLK", "u_mux_clk40": "CLK40", "u_mux_pclk": "PCLK", "u_mux_sclk": "SCLK"}
INDEX = re.compile(r"(\[\d+\])+$")


def say(text):
    print(f"bank_activity: {text}", flush=True)


def fail(text):
    print(f"bank_activity: FAIL: {text}", flush=True)
    sys.exit(1)


def require(*paths):
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} is missing")


def bank_of(source):
    return INDEX.sub("", source)


def read_registers(path):
    """Return {instance: source} of the kept registers of a register record."""
    kept = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
        source, fate, instance = fields[:3]
        if fate == "kept":
            kept[instance] = source
        elif fate != "removed":
            fail(f"{path}:{number}: unknown fate '{fate}'")
    return kept


def trace_clock(cells, drivers, instance):
    """Follow a register's clock pin back to its root: (root, first gate, inverted)."""
    net = cells[instance][1]["CLK"][0]
    gate = None
    inverted = False
    for _ in range(64):
        if net not in drivers:
            return (f"net {net}", gate, inverted)
        name, _ = drivers[net]
        master, pins = cells[name]
        leaf = name.split(".")[-2] if name.endswith(".u_cell") else ""
        if leaf in ROOTS and "u_clkrst" in name:
            return (ROOTS[leaf], gate, inverted)
        if master.startswith("sg13g2_slgcp"):
            if gate is None:
                gate = name[: -len(".u_cell")] if name.endswith(".u_cell") else name
            net = pins["CLK"][0]
        elif master.startswith("sg13g2_inv"):
            inverted = not inverted
            net = pins["A"][0]
        elif master.startswith("sg13g2_buf"):
            net = pins["A"][0]
        else:
            return (f"cell {name}", gate, inverted)
    return ("loop", gate, inverted)


def probe(args):
    require(args.registers, args.netlist)
    kept = read_registers(args.registers)
    say(f"{len(kept)} kept registers in {args.registers}")
    if not kept:
        fail(f"no kept register in {args.registers}")
    try:
        cells = netlist.read_cells(args.netlist)
    except netlist.NetlistError as error:
        fail(str(error))
    drivers, _ = netlist.drivers_and_loads(cells)
    say(f"{len(cells)} cells in {args.netlist}")

    # Group the CLK registers into banks by RTL variable and clock gate
    members = []
    variables = defaultdict(set)
    roots = defaultdict(int)
    for instance, source in sorted(kept.items()):
        if instance not in cells:
            fail(f"register {instance} of the record is not in the netlist")
        root, gate, inverted = trace_clock(cells, drivers, instance)
        roots[root] += 1
        if root != "CLK":
            continue
        members.append((source, instance, gate or "-", "fall" if inverted else "rise"))
        variables[bank_of(source)].add(gate or "-")
    for root, count in sorted(roots.items()):
        say(f"clock root {root}: {count} registers")
    strange = [root for root in roots if root not in ROOTS.values()]
    if strange:
        fail(f"registers with no known clock root: {', '.join(strange)}")
    if not members:
        fail("no register on CLK")

    banks = {}
    with open(args.members, "w") as out:
        out.write("source\tinstance\tbank\n")
        for source, instance, gate, edge in members:
            variable = bank_of(source)
            bank = variable if len(variables[variable]) == 1 else f"{variable}@{gate.split('.')[-1]}"
            entry = banks.setdefault(bank, {"flops": 0, "gate": gate, "edges": set()})
            entry["flops"] += 1
            entry["edges"].add(edge)
            out.write(f"{source}\t{instance}\t{bank}\n")
    gates = sorted({entry["gate"] for entry in banks.values() if entry["gate"] != "-"})
    with open(args.banks, "w") as out:
        out.write("bank\tflops\tedge\tgate\n")
        for bank, entry in sorted(banks.items()):
            out.write(f"{bank}\t{entry['flops']}\t{','.join(sorted(entry['edges']))}\t{entry['gate']}\n")
    say(f"{len(banks)} banks of {len(members)} CLK registers behind {len(gates)} clock gates in {args.banks}")

    # Write the dump module: the clock, the slot phase, every bank and every gate enable
    with open(args.probe, "w") as out:
        out.write("// Value dump of the CLK register banks\n\n")
        out.write("module bank_probe;\n\n")
        out.write("  string dump_file;\n\n")
        out.write("  initial begin\n")
        out.write('    if (!$value$plusargs("dump=%s", dump_file)) dump_file = "banks.vcd";\n')
        out.write("    $dumpfile(dump_file);\n")
        for signal in [CLOCK, PHASE] + sorted(variables) + [f"{gate}.enable" for gate in gates]:
            out.write(f"    $dumpvars(0, {BENCH_TOP}.{signal});\n")
        out.write("  end\n\nendmodule\n")
    say(f"dump module in {args.probe}")


def read_table(path, columns, item):
    rows = []
    number = 0
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if number == 1:
            if fields != columns:
                fail(f"{path}: header {fields}, expected {columns}")
            continue
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        rows.append(dict(zip(columns, fields)))
    if number == 0:
        fail(f"{path}: no header")
    if not rows:
        fail(f"{path}: no {item}")
    return rows


UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_header(vcd):
    """Read the VCD header: {name: (code, msb, lsb)} and nanoseconds a tick."""
    scopes = []
    names = {}
    scale = None
    text = ""
    for line in vcd:
        text += " " + line.strip()
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        if not words:
            continue
        if words[0] == "$timescale":
            found = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", " ".join(words[1:-1]))
            if not found:
                fail(f"unread time scale: {' '.join(words)}")
            scale = int(found.group(1)) * UNITS_NS[found.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width = int(words[2])
            msb, lsb = width - 1, 0
            if len(words) > 6:
                found = re.match(r"\[(-?\d+)(?::(-?\d+))?\]$", words[5])
                if not found:
                    fail(f"unread range: {' '.join(words)}")
                msb = int(found.group(1))
                lsb = int(found.group(2)) if found.group(2) is not None else msb
            if abs(msb - lsb) + 1 != width:
                fail(f"range and width differ: {' '.join(words)}")
            names[".".join(scopes + [words[4]])] = (words[3], msb, lsb)
        elif words[0] == "$enddefinitions":
            if scale is None:
                fail("the dump gives no time scale")
            return names, scale
    fail("the dump has no end of definitions")


def count(args):
    require(args.banks, args.members, args.vcd)
    banks = {row["bank"]: row for row in read_table(args.banks, ["bank", "flops", "edge", "gate"], "bank")}
    members = read_table(args.members, ["source", "instance", "bank"], "member")

    # Match members to banks, since a bank missing on either side would pass as idle
    member_banks = {member["bank"] for member in members}
    for bank in sorted(member_banks - set(banks)):
        fail(f"bank {bank} of the members is not in {args.banks}")
    for bank in sorted(set(banks) - member_banks):
        fail(f"bank {bank} of {args.banks} has no member")

    try:
        start, stop = (float(value) * 1000.0 for value in args.window.split(":"))
    except ValueError:
        fail(f"window {args.window} is not FROM:TO in microseconds")
    say(f"{len(banks)} banks of {len(members)} registers; steady window {args.window} us")

    vcd = open(args.vcd)
    names, scale = read_header(vcd)
    prefix = BENCH_TOP + "."
    names = {name[len(prefix):]: entry for name, entry in names.items() if name.startswith(prefix)}
    for needed in (CLOCK, PHASE):
        if needed not in names:
            fail(f"the dump does not hold {needed}")
    clock_code = names[CLOCK][0]
    phase_code = names[PHASE][0]

    # Find each register's bit in the dump: a scalar, or a bit of a vector
    widths = {}
    bits = defaultdict(lambda: defaultdict(list))
    for member in members:
        source = member["source"]
        found = re.match(r"(.*)\[(\d+)\]$", source)
        if source in names and names[source][1] == names[source][2]:
            code, msb, lsb = names[source]
            index = msb
        elif found and found.group(1) in names:
            code, msb, lsb = names[found.group(1)]
            index = int(found.group(2))
            if not min(msb, lsb) <= index <= max(msb, lsb):
                fail(f"bit {index} of {found.group(1)} lies outside [{msb}:{lsb}]")
        else:
            fail(f"register {source} is not in the dump")
        widths[code] = abs(msb - lsb) + 1
        bits[code][member["bank"]].append(msb - index if msb >= lsb else index - msb)
    watched = {}
    for code, by_bank in bits.items():
        watched[code] = [(bank, None if len(positions) == widths[code] else sorted(positions)) for bank, positions in by_bank.items()]
    gate_codes = {}
    for gate in sorted({row["gate"] for row in banks.values() if row["gate"] != "-"}):
        if f"{gate}.enable" not in names:
            fail(f"the enable of {gate} is not in the dump")
        gate_codes[gate] = names[f"{gate}.enable"][0]
    say(f"{len(watched)} dumped variables, {len(gate_codes)} gate enables")

    # Counters: edges, open gates and changed banks, by slot phase, for the run and the window
    spans = ("run", "window")
    edges = {span: [0] * SLOT_CYCLES for span in spans}
    opened = {span: defaultdict(lambda: [0] * SLOT_CYCLES) for span in spans}
    changed = {span: defaultdict(lambda: [0] * SLOT_CYCLES) for span in spans}
    last_period = {}
    value = defaultdict(lambda: "x")
    state = {"period": -1, "phase": None, "spans": ()}
    pending = {}

    def widen(code, text):
        width = widths.get(code, len(text))
        if len(text) < width:
            text = (text[0] if text[0] in "xz" else "0") * (width - len(text)) + text
        return text

    def settle(at):
        if pending.get(clock_code) == "1" and value[clock_code] == "0":
            # Take the phase and the enables as they stood before the edge
            state["period"] += 1
            try:
                phase = int(value[phase_code], 2)
            except ValueError:
                phase = None
            state["phase"] = phase
            state["spans"] = ()
            if phase is not None and phase < SLOT_CYCLES:
                state["spans"] = ("run",) + (("window",) if start <= at < stop else ())
            for span in state["spans"]:
                edges[span][phase] += 1
                for gate, code in gate_codes.items():
                    if value[code] == "1":
                        opened[span][gate][phase] += 1
        for code, new in pending.items():
            old = value[code]
            if new == old:
                continue
            value[code] = new
            for bank, positions in watched.get(code, ()):
                if last_period.get(bank) == state["period"]:
                    continue
                if positions is not None and len(old) == len(new) and all(old[p] == new[p] for p in positions):
                    continue
                last_period[bank] = state["period"]
                for span in state["spans"]:
                    changed[span][bank][state["phase"]] += 1
        pending.clear()

    time = 0.0
    for line in vcd:
        head = line[:1]
        words = line[1:].split()
        if head == "#" and len(words) == 1 and words[0].isdigit():
            settle(time)
            time = int(words[0]) * scale
        elif head in ("0", "1", "x", "z", "X", "Z") and len(words) == 1:
            pending[words[0]] = widen(words[0], head.lower())
        elif head in ("b", "B") and len(words) == 2:
            pending[words[1]] = widen(words[1], words[0].lower())
        elif head == "$" or not line.strip():
            continue
        else:
            fail(f"unparsed dump line: {line.strip()[:60]}")
    settle(time)
    say(f"{state['period'] + 1} CLK edges, {sum(edges['run'])} with a slot phase, {sum(edges['window'])} in the window")
    if sum(edges["window"]) == 0:
        fail("no CLK edge in the window")

    # Write one row a bank
    with open(args.out, "w") as out:
        columns = ["bank", "flops", "gate", "run_edges", "run_open", "run_changes", "window_edges", "window_open", "window_changes"]
        columns += [f"open_p{p}" for p in range(SLOT_CYCLES)] + [f"change_p{p}" for p in range(SLOT_CYCLES)]
        out.write("\t".join(columns) + "\n")
        for bank, row in sorted(banks.items()):
            gate = row["gate"]
            fields = [bank, row["flops"], gate]
            for span in spans:
                open_by_phase = edges[span] if gate == "-" else opened[span][gate]
                fields += [sum(edges[span]), sum(open_by_phase), sum(changed[span][bank])]
            fields += edges["window"] if gate == "-" else opened["window"][gate]
            fields += changed["window"][bank]
            out.write("\t".join(str(field) for field in fields) + "\n")
    say(f"activity of {len(banks)} banks in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Open and changing cycles of the CLK register banks")
    commands = parser.add_subparsers(dest="command", required=True)
    make_probe = commands.add_parser("probe", help="bank map and dump module from the register record and netlist")
    make_probe.add_argument("--registers", required=True)
    make_probe.add_argument("--netlist", required=True)
    make_probe.add_argument("--banks", required=True)
    make_probe.add_argument("--members", required=True)
    make_probe.add_argument("--probe", required=True)
    make_count = commands.add_parser("count", help="count open and changing cycles in a dump")
    make_count.add_argument("--banks", required=True)
    make_count.add_argument("--members", required=True)
    make_count.add_argument("--vcd", required=True)
    make_count.add_argument("--window", required=True, help="steady window FROM:TO in microseconds")
    make_count.add_argument("--out", required=True)
    args = parser.parse_args()
    probe(args) if args.command == "probe" else count(args)


if __name__ == "__main__":
    main()
