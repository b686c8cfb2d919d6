#!/usr/bin/env python3
# Power budget of clock gating by register bank

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import power_split  # noqa: E402

SLOT_CYCLES = 6
TOP_BANKS = 30
TARGET_MW = 155.0
FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")
RING = re.compile(r"^u_core\.u_isp\.u_asum\.g_lane\[\d+\]\.ring$")

# The register copy of u_csum's leaving column holds seven slots of one column:
# four 32-bit halves of the main words and four 4-bit low sums
COPY_FLOPS = 7 * (4 * 32 + 4 * 4)
COPY_ACCESSES_SAVED = 2
COPY_MASTER = "sg13g2_sdfrbpq_1"


def say(text):
    print(f"bank_budget: {text}", flush=True)


def fail(text):
    print(f"bank_budget: FAIL: {text}", flush=True)
    sys.exit(1)


def read_tsv(path, columns=None, item="row"):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if columns is None:
                columns = fields
                continue
            if number == 1 and fields == columns:
                continue
            if len(fields) != len(columns):
                fail(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
            rows.append(dict(zip(columns, fields)))
    if columns is None:
        fail(f"{path}: no header")
    if not rows:
        fail(f"{path}: no {item}")
    return rows


def leaf_power(cells, drivers, loads, power):
    """Power and register count of the CLK leaf buffers, on ungated CLK and behind the gates."""
    found = {"ungated": [0.0, 0], "gated": [0.0, 0]}
    for name, (master, pins) in cells.items():
        if not power_split.CLOCK_TREE_NAME.match(name) or "leaf" not in name:
            continue
        if name not in power:
            fail(f"clock buffer {name} is not in the power table")
        net = pins["A"][0]
        side = None
        for _ in range(64):
            if net not in drivers:
                break
            source = drivers[net][0]
            source_master = cells[source][0]
            if source_master.startswith("sg13g2_slgcp"):
                side = "gated"
                break
            if source == "u_core.u_clkrst.u_mux_clk.u_cell":
                side = "ungated"
                break
            if not re.match(r"^sg13g2_(buf|inv)", source_master):
                break
            net = cells[source][1]["A"][0]
        if side is None:
            continue
        sinks = 0
        for pin, nets in pins.items():
            if pin in ("X", "Y"):
                sinks += sum(1 for net in nets for load, load_pin in loads.get(net, ()) if load_pin == "CLK" and FLOP.match(cells[load][0]))
        found[side][0] += power[name][4]
        found[side][1] += sinks
    return found


def mw(value):
    return f"{value * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Power budget of clock gating by register bank")
    parser.add_argument("--activity", required=True, help="bank activity from scripts/bank_activity.py count")
    parser.add_argument("--members", required=True, help="register of each bank, from scripts/bank_activity.py probe")
    parser.add_argument("--registers", required=True, help="register record of the netlist that the power table is for")
    parser.add_argument("--table", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--netlist", required=True, help="final netlist of the same run")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--tsv", help="every bank, with its figures")
    args = parser.parse_args()
    for path in (args.activity, args.members, args.registers, args.table, args.netlist):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    # Power of every instance, and the instance of each register source
    rows = power_split.read_table(args.table)
    power = {row[0]: row[1:] for row in rows}
    table_total = sum(row[5] for row in rows)
    say(f"{len(power)} instances, {table_total * 1e3:.2f} mW in {args.table}")
    registers = read_tsv(args.registers, ["source", "fate", "instance", "pin", "polarity", "detail"], "register")
    instance_of = {row["source"]: row["instance"] for row in registers if row["fate"] == "kept"}

    # Activity of each bank: whole counts, with CLK edges in the run and the window
    activity = {row["bank"]: row for row in read_tsv(args.activity, item="bank")}
    for bank, row in activity.items():
        for column, value in row.items():
            if column not in ("bank", "gate") and not value.isdigit():
                fail(f"{args.activity}: bank {bank}: {column} is '{value}', not a whole number")
        if int(row["run_edges"]) == 0 or int(row["window_edges"]) == 0:
            fail(f"{args.activity}: bank {bank} has no CLK edge in the run or the window")

    banks = defaultdict(list)
    for row in read_tsv(args.members, ["source", "instance", "bank"], "member"):
        instance = instance_of.get(row["source"])
        if instance is None or instance not in power:
            fail(f"register {row['source']} has no instance in the power table")
        banks[row["bank"]].append(instance)
    if set(banks) != set(activity):
        fail("the banks of the activity and of the members differ")
    say(f"{len(banks)} banks, {sum(len(members) for members in banks.values())} registers")

    # Clock power of a register at full rate, from those on ungated CLK that never change
    static = defaultdict(list)
    for bank, members in banks.items():
        if activity[bank]["gate"] == "-" and int(activity[bank]["run_changes"]) == 0:
            for instance in members:
                static[power[instance][0]].append(power[instance][1])
    clock_energy = {master: sum(values) / len(values) for master, values in static.items()}
    for master, value in sorted(clock_energy.items()):
        say(f"internal power of a {master} that never changes, on ungated CLK: {value * 1e6:.3f} uW ({len(static[master])} registers)")
    masters = {power[instance][0] for members in banks.values() for instance in members}
    if masters - set(clock_energy):
        fail(f"no register that never changes, to measure {', '.join(sorted(masters - set(clock_energy)))}")

    # Leaf buffer power a register, and the power of a clock gate
    try:
        cells = netlist.read_cells(args.netlist)
    except netlist.NetlistError as error:
        fail(str(error))
    drivers, loads = netlist.drivers_and_loads(cells)
    leaves = leaf_power(cells, drivers, loads, power)
    if leaves["ungated"][1] == 0:
        fail("no register on an ungated CLK leaf buffer")
    tree_rate = leaves["ungated"][0] / leaves["ungated"][1]
    say(f"CLK leaf buffers on ungated CLK: {leaves['ungated'][0] * 1e3:.3f} mW for {leaves['ungated'][1]} registers, {tree_rate * 1e6:.3f} uW each")
    say(f"CLK leaf buffers behind gates: {leaves['gated'][0] * 1e3:.3f} mW for {leaves['gated'][1]} registers")
    gates = [values[4] for values in power.values() if values[0].startswith("sg13g2_slgcp")]
    if not gates:
        fail("no clock gate in the power table")
    gate_power = sum(gates) / len(gates)
    say(f"clock gates: {len(gates)}, {gate_power * 1e6:.3f} uW each on average")

    # Each bank: the clock part of its power now, and its saving when gated to fewer cycles
    results = []
    for bank, members in banks.items():
        row = activity[bank]
        edges = int(row["run_edges"])
        window_edges = int(row["window_edges"])
        open_now = SLOT_CYCLES * int(row["run_open"]) / edges
        changes = SLOT_CYCLES * int(row["run_changes"]) / edges
        phases = sum(1 for phase in range(SLOT_CYCLES) if int(row[f"change_p{phase}"]) > 0)
        enables = {"$_DFFE_" in instance for instance in members}
        if len(enables) > 1:
            fail(f"bank {bank} mixes registers with and without a load enable")
        with_enable = enables.pop()

        # The clock part of a register's internal power depends on the value it holds, so it
        # is taken as no more than the bank's own internal power at its present open cycles
        internal = sum(power[instance][1] for instance in members)
        total = sum(power[instance][4] for instance in members)
        flop_rate = sum(clock_energy[power[instance][0]] for instance in members)
        if open_now > 0:
            flop_rate = min(flop_rate, internal * SLOT_CYCLES / open_now)
        tree = tree_rate * len(members)

        def saving(open_after):
            """Saving in the flops, in the leaf buffers and the new gate's cost, or None."""
            if open_after >= open_now - 1e-9:
                return None
            cut = (open_now - open_after) / SLOT_CYCLES
            flops_part, tree_part = flop_rate * cut, tree * cut
            if flops_part + tree_part <= gate_power:
                return None
            return (flops_part, tree_part, gate_power)

        results.append({
            "bank": bank, "flops": len(members), "gate": row["gate"], "enable": with_enable,
            "open": open_now, "changes": changes, "phases": phases, "power": total,
            "window_open": SLOT_CYCLES * int(row["window_open"]) / window_edges,
            "window_changes": SLOT_CYCLES * int(row["window_changes"]) / window_edges,
            "clock": flop_rate * open_now / SLOT_CYCLES, "tree": tree * open_now / SLOT_CYCLES, "data": total - flop_rate * open_now / SLOT_CYCLES,
            "load_low": saving(min(open_now, phases)) if with_enable else None,
            "load_high": saving(changes) if with_enable else None,
            "ideal": saving(changes),
            "ring": saving(open_now / SLOT_CYCLES) if RING.match(bank) else None,
        })

    def net(part):
        return 0.0 if part is None else part[0] + part[1] - part[2]

    results.sort(key=lambda result: (-net(result["ideal"]), result["bank"]))
    flops_power = sum(result["power"] for result in results)
    say(f"CLK registers {flops_power * 1e3:.2f} mW, {sum(r['clock'] for r in results) * 1e3:.2f} mW of it at their clock pins; "
        f"their leaf buffers {sum(r['tree'] for r in results) * 1e3:.2f} mW in this model")

    # Levers, each as its change to the flops and to the clock tree, and its new gates
    def lever(key, chosen):
        parts = [result[key] for result in results if chosen(result) and result[key] is not None]
        return {"flops and latches": sum(part[0] for part in parts),
                "clock tree": sum(part[1] - part[2] for part in parts), "gates": len(parts)}

    def in_lane(result):
        return re.match(r"^u_core\.u_isp\.u_(areg|creg)", result["bank"]) is not None

    levers = {
        "load_low": lever("load_low", lambda r: True),
        "load_high": lever("load_high", lambda r: True),
        "lanes": lever("ideal", lambda r: not r["enable"] and in_lane(r)),
        "ring": lever("ring", lambda r: True),
        "other": lever("ideal", lambda r: not r["enable"] and not in_lane(r) and not RING.match(r["bank"])),
    }

    # The rings load one entry of each bank a cycle, so their data power falls too
    ring_banks = [result for result in results if RING.match(result["bank"])]
    levers["ring"]["flops and latches"] += sum(r["data"] for r in ring_banks) * (SLOT_CYCLES - 1) / SLOT_CYCLES
    levers["ring"]["gates"] = 2 * SLOT_CYCLES * len(ring_banks)
    levers["ring"]["clock tree"] += (len(ring_banks) - levers["ring"]["gates"]) * gate_power

    # Two of six accesses of u_csum's SRAMs move to a register copy loaded once a slot
    csum_srams = [values[4] for name, values in power.items() if name.startswith("u_core.u_isp.u_csum.") and values[0].startswith("RM_IHPSG13_")]
    if not csum_srams:
        fail("no SRAM of u_csum in the power table")
    if COPY_MASTER not in clock_energy:
        fail(f"no {COPY_MASTER} that never changes, to price the register copy of u_csum")
    levers["copy"] = {"SRAMs": sum(csum_srams) * COPY_ACCESSES_SAVED / SLOT_CYCLES,
                      "flops and latches": -COPY_FLOPS * clock_energy[COPY_MASTER] / SLOT_CYCLES,
                      "clock tree": -COPY_FLOPS * tree_rate / SLOT_CYCLES - gate_power, "gates": 1}
    for name, values in levers.items():
        say(f"lever {name}: " + ", ".join(f"{kind} {value * 1e3:.2f} mW" for kind, value in values.items() if kind != "gates") + f", {values['gates']} gates")

    # Power now by class, for the budget by line
    by_class, _, _ = power_split.split(rows, None)
    now = {kind: by_class[kind][1] for kind in power_split.CLASSES}
    if abs(sum(now.values()) - table_total) > 1e-9:
        fail("the classes do not add up to the table")

    # Bank table
    header = ["Bank", "Flops", "Load", "Open", "Changes", "Phases", "mW", "Load condition", "Change cycles"]
    bank_rows = []
    for result in results[:TOP_BANKS]:
        gate = " (gated)" if result["gate"] != "-" else ""
        bank_rows.append([result["bank"].replace("u_core.", "", 1) + gate, result["flops"], "enable" if result["enable"] else "every clock",
                          f"{result['window_open']:.2f}", f"{result['window_changes']:.2f}", result["phases"], mw(result["power"]),
                          f"{mw(net(result['load_low']))} to {mw(net(result['load_high']))}" if result["enable"] else "none",
                          mw(net(result["ideal"]))])

    def span_row(label, chosen):
        return [label, sum(r["flops"] for r in chosen), "", "", "", "", mw(sum(r["power"] for r in chosen)),
                f"{mw(sum(net(r['load_low']) for r in chosen))} to {mw(sum(net(r['load_high']) for r in chosen))}",
                mw(sum(net(r["ideal"]) for r in chosen))]

    bank_rows.append(span_row(f"{len(results) - TOP_BANKS} other banks", results[TOP_BANKS:]))
    bank_rows.append(span_row("all CLK banks", results))

    # Budget by line: now, and the saving of each lever
    order = ["lanes", "ring", "copy", "other"]
    line_rows = []
    for kind in power_split.CLASSES:
        low, high = levers["load_low"].get(kind, 0.0), levers["load_high"].get(kind, 0.0)
        line_rows.append([kind, mw(now[kind]), f"{mw(low)} to {mw(high)}"] + [mw(levers[name].get(kind, 0.0)) for name in order])
    saved = {name: sum(value for kind, value in levers[name].items() if kind != "gates") for name in levers}
    line_rows.append(["total", mw(table_total), f"{mw(saved['load_low'])} to {mw(saved['load_high'])}"] + [mw(saved[name]) for name in order])
    line_rows.append(["new clock gates", "", f"{levers['load_low']['gates']} to {levers['load_high']['gates']}"] + [str(levers[name]["gates"]) for name in order])
    line_header = ["Line", "Now", "Load condition", "Lane valids", "u_asum rings", "u_csum copy", "Other banks"]
    gated_only = (table_total - saved["load_high"], table_total - saved["load_low"])

    with open(args.out, "w") as out:
        out.write(f".. Generated by scripts/bank_budget.py from {args.activity} and {args.table}\n\n")
        out.write(power_split.rst_table(header, bank_rows) + "\n\n")
        out.write(power_split.rst_table(line_header, line_rows) + "\n\n")
        out.write(f".. clock power of a register at full rate: {', '.join(f'{m} {v * 1e6:.3f} uW' for m, v in sorted(clock_energy.items()))}; "
                  f"CLK leaf buffers {tree_rate * 1e6:.3f} uW a register; clock gate {gate_power * 1e6:.3f} uW\n")
    say(f"gating at the load condition alone gives {gated_only[0] * 1e3:.1f} to {gated_only[1] * 1e3:.1f} mW against {TARGET_MW:.1f} mW")
    for name in order:
        say(f"with lever {name} as well: {(gated_only[0] - sum(saved[n] for n in order[:order.index(name) + 1])) * 1e3:.1f} mW at best")
    say(f"tables in {args.out}")

    if args.tsv:
        with open(args.tsv, "w") as out:
            keys = ["bank", "flops", "gate", "enable", "open", "changes", "window_open", "window_changes", "phases", "power", "clock", "tree", "data"]
            out.write("\t".join(keys + ["load_low", "load_high", "ideal"]) + "\n")
            for result in results:
                fields = [f"{result[key]:.6g}" if isinstance(result[key], float) else str(result[key]) for key in keys]
                fields += [f"{net(result[key]):.6g}" for key in ("load_low", "load_high", "ideal")]
                out.write("\t".join(fields) + "\n")
        say(f"every bank in {args.tsv}")


if __name__ == "__main__":
    main()
