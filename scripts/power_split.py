#!/usr/bin/env python3
# Power by class and unit from the per-instance power table

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["pads", "SRAMs", "PLL", "flops and latches", "clock tree", "buffers, hold and delay cells", "logic"]

# Cells that the layout steps add, by the names the tools give them
LAYOUT_BUFFER = re.compile(r"^(rebuffer|hold|fanout|load_slew|max_cap|wire|split|input|output)\d+$|^scan_enable_\d+_\d+$")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|clkinv|cts)_")
CLOCK_ROOT_CELL = re.compile(r"^u_core\.u_clkrst\.u_mux_(clk|clk40|pclk|sclk)\.u_cell$|_inverter\.u_cell(_\d+)?$")
ANONYMOUS = re.compile(r"^_\d+_$")


def say(text):
    print(f"power_split: {text}", flush=True)


def fail(text):
    print(f"power_split: FAIL: {text}", flush=True)
    sys.exit(1)


def class_of(instance, cell):
    if re.match(r"^sg13g2_IOPad|^sg13g2_Corner$|^sg13g2_Filler\d+$|^bondpad_", cell):
        return "pads"
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if cell == "baotou_pll":
        return "PLL"
    if CLOCK_TREE_NAME.match(instance) or cell.startswith("sg13g2_slgcp") or CLOCK_ROOT_CELL.search(instance):
        return "clock tree"
    if re.match(r"^sg13g2_(s?df|dl[hl])", cell):
        return "flops and latches"
    if re.match(r"^sg13g2_(buf|dlygate)", cell) or LAYOUT_BUFFER.match(instance):
        return "buffers, hold and delay cells"
    return "logic"


def named_unit(instance):
    """Unit of a cell named after its RTL hierarchy, else None."""
    parts = instance.split(".")
    if parts[0] != "u_core" or len(parts) < 2:
        return "baotou" if re.match(r"^u_(pad|pll)", instance) else None
    if len(parts) >= 4 and parts[1] == "u_isp" and parts[2].startswith("u_"):
        return "u_core.u_isp." + re.sub(r"\[\d+\]$", "", parts[2])
    if len(parts) >= 3 and parts[1].startswith("u_"):
        return "u_core." + re.sub(r"\[\d+\]$", "", parts[1])
    return "u_core"


def read_table(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    fail(f"{path}: header {fields}, expected {HEADER}")
                continue
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: {len(fields)} fields, {len(HEADER)} expected: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power is not a number: {line.strip()[:80]}")

            # Refuse nan and inf, which pass every comparison below
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power is not a finite number: {line.strip()[:80]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: no instance")
    return rows


def attribute_anonymous(rows, netlist_path):
    """Give each unnamed synthesis cell the unit of the cells it drives."""
    try:
        cells = netlist.read_cells(netlist_path)
    except netlist.NetlistError as error:
        fail(str(error))
    _, loads = netlist.drivers_and_loads(cells)
    anonymous = {row[0] for row in rows if ANONYMOUS.match(row[0])}
    missing = [name for name in anonymous if name not in cells]
    if missing:
        fail(f"{len(missing)} unnamed cells of the table are not in {netlist_path}, such as {missing[0]}")

    def fanout(name):
        master, pins = cells[name]
        found = []
        for pin, nets in pins.items():
            if pin not in netlist.MACRO_OUTPUTS.get(master, netlist.OUTPUT_PINS):
                continue
            for net in nets:
                found += [load for load, _ in loads.get(net, ())]
        return found

    # Walk the fanout depth first, through unnamed and layout cells, keeping each answer
    unit = {}
    for start in sorted(anonymous):
        stack = [start]
        on_stack = {start}
        while stack:
            name = stack[-1]
            if name in unit:
                on_stack.discard(stack.pop())
                continue
            waiting = [load for load in fanout(name) if named_unit(load) is None and load not in unit and load not in on_stack]
            if waiting:
                stack += waiting
                on_stack.update(waiting)
                continue
            votes = Counter()
            for load in fanout(name):
                found = named_unit(load) or unit.get(load)
                if found and found != "unreached":
                    votes[found] += 1
            unit[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes else "unreached"
            on_stack.discard(stack.pop())
    return {name: unit[name] for name in anonymous}


def split(rows, anonymous_units):
    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_count = Counter()
    for instance, cell, internal, switching, leakage, total in rows:
        kind = class_of(instance, cell)
        unit = named_unit(instance)
        if unit is None:
            if ANONYMOUS.match(instance):
                unit = anonymous_units.get(instance, "unnamed") if anonymous_units is not None else "unnamed"
            else:
                unit = "layout"
        by_class[kind][0] += 1
        by_class[kind][1] += total
        by_unit[unit][kind] += total
        unit_count[unit] += 1
    return by_class, by_unit, unit_count


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Split a per-instance power table by class and unit")
    parser.add_argument("--table", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--report", help="report.json of the same run, whose total the table must give")
    parser.add_argument("--netlist", help="final netlist of the run, to place unnamed synthesis cells in units")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--tsv", help="power by unit and class, in milliwatts")
    args = parser.parse_args()
    for path in (args.table, args.report, args.netlist):
        if path is not None and not Path(path).is_file():
            fail(f"{path} is missing")

    rows = read_table(args.table)
    total = sum(row[5] for row in rows)
    say(f"{len(rows)} instances, {total * 1e3:.3f} mW in {args.table}")

    # Compare the table with the run's own total
    if args.report:
        try:
            report = json.load(open(args.report))
        except json.JSONDecodeError as error:
            fail(f"{args.report} is not JSON: {error}")
        try:
            reported = report["figures"]["power_mw"]
        except KeyError:
            fail(f"{args.report} has no figure power_mw")
        if isinstance(reported, bool) or not isinstance(reported, (int, float)) or not math.isfinite(reported):
            fail(f"{args.report}: power_mw is {reported!r}, not a number")
        if abs(reported - total * 1e3) > 0.05:
            fail(f"the table gives {total * 1e3:.3f} mW, the report {reported:.3f} mW")
        say(f"the report gives {reported:.3f} mW, the same")

    anonymous_units = None
    if args.netlist:
        anonymous_units = attribute_anonymous(rows, args.netlist)
        unreached = sum(1 for unit in anonymous_units.values() if unit == "unreached")
        say(f"{len(anonymous_units)} unnamed cells placed in units through {args.netlist}, {unreached} reach no unit")

    by_class, by_unit, unit_count = split(rows, anonymous_units)

    # Check that classes and units add up to the table
    class_sum = sum(power for _, power in by_class.values())
    unit_sum = sum(sum(kinds.values()) for kinds in by_unit.values())
    for name, value in (("classes", class_sum), ("units", unit_sum)):
        if abs(value - total) > 1e-9 + 1e-9 * total:
            fail(f"the {name} add up to {value * 1e3:.6f} mW, the table to {total * 1e3:.6f} mW")
    if sum(count for count, _ in by_class.values()) != len(rows):
        fail("the class counts do not add up to the instances")
    unknown = set(by_class) - set(CLASSES)
    if unknown:
        fail(f"unknown classes {unknown}")
    say(f"classes and units add up to {total * 1e3:.3f} mW")

    # Class table
    class_rows = []
    for kind in CLASSES:
        count, power = by_class.get(kind, (0, 0.0))
        class_rows.append([kind, f"{count:,}", milliwatts(power), f"{100 * power / total:.1f}"])
    class_rows.append(["total", f"{len(rows):,}", milliwatts(total), "100.0"])

    # Unit table, largest first, with the classes that a unit can hold
    columns = ["flops and latches", "clock tree", "buffers, hold and delay cells", "logic", "SRAMs", "pads", "PLL"]
    shown = [kind for kind in columns if any(kinds.get(kind) for kinds in by_unit.values())]
    unit_rows = []
    for unit, kinds in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        unit_rows.append([unit, f"{unit_count[unit]:,}"] + [milliwatts(kinds.get(kind, 0.0)) for kind in shown] + [milliwatts(sum(kinds.values()))])
    sums = [milliwatts(sum(kinds.get(kind, 0.0) for kinds in by_unit.values())) for kind in shown]
    unit_rows.append(["total", f"{len(rows):,}"] + sums + [milliwatts(total)])
    short = {"flops and latches": "flops", "clock tree": "clock", "buffers, hold and delay cells": "buffers"}

    with open(args.out, "w") as out:
        out.write(f".. Generated by scripts/power_split.py from {args.table}\n\n")
        out.write(rst_table(["Class", "Instances", "mW", "%"], class_rows) + "\n\n")
        out.write(rst_table(["Unit", "Instances"] + [short.get(kind, kind) for kind in shown] + ["total"], unit_rows) + "\n")
    say(f"tables in {args.out}")

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("unit\tclass\tmw\n")
            for unit, kinds in sorted(by_unit.items()):
                for kind, power in sorted(kinds.items()):
                    out.write(f"{unit}\t{kind}\t{power * 1e3:.6f}\n")
        say(f"unit and class powers in {args.tsv}")


if __name__ == "__main__":
    main()
