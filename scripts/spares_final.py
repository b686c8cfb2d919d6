#!/usr/bin/env python3
# Spare cells on a final layout

import argparse
import math
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

# Kind, cell, count per group and the level of each input
GATES = {
    "nand2": ("sg13g2_nand2_1", 4, {"A": 0, "B": 0}),
    "nor2": ("sg13g2_nor2_1", 4, {"A": 0, "B": 0}),
    "inv": ("sg13g2_inv_2", 4, {"A": 0}),
    "buf": ("sg13g2_buf_2", 2, {"A": 0}),
    "mux2": ("sg13g2_mux2_1", 1, {"A0": 0, "A1": 0, "S": 0}),
    "sdff": ("sg13g2_sdfrbp_1", 1, {"CLK": 0, "D": 0, "SCD": 0, "SCE": 0, "RESET_B": 1}),
}
TIES = {"tielo": ("sg13g2_tielo", "L_LO", 0), "tiehi": ("sg13g2_tiehi", "L_HI", 1)}
KINDS = list(GATES) + list(TIES)
MASTERS = {kind: GATES[kind][0] if kind in GATES else TIES[kind][0] for kind in KINDS}
GROUPS = 33
SPARE_NAME = re.compile(r"^spare_g(\d\d)_([a-z0-9]+)_(\d+)$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
OPEN = "-"

faults = []


def say(text):
    print(f"spares_final: {text}", flush=True)


def fault(text):
    faults.append(text)


def spare_kind(name):
    match = SPARE_NAME.match(name)
    return match.group(2) if match and match.group(2) in MASTERS else None


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.net_count = 0


def master_of(layout, inst):
    return layout.components.get(inst, (None, None))[0]


def plain(name):
    return name.replace("\\", "") if "\\" in name else name


def read_component(tokens, layout, where):
    if len(tokens) < 4 or tokens[0] != "-":
        raise DefError(f"{where}: component not understood")
    name, master = plain(tokens[1]), tokens[2]
    place = None
    i = 3
    while tokens[i] != ";":
        if tokens[i] != "+" or i + 1 >= len(tokens):
            raise DefError(f"{where}: component {name} not understood at '{tokens[i]}'")
        keyword = tokens[i + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            group = tokens[i + 2:i + 7]
            if len(group) < 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTS:
                raise DefError(f"{where}: place of component {name} not understood")
            place = (int(group[1]), int(group[2]), group[4])
            i += 7
        elif keyword == "UNPLACED":
            i += 2
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "HALO", "ROUTEHALO", "PROPERTY", "GENERATE"):
            i += 2
            while tokens[i] not in ("+", ";"):
                i += 1
        else:
            raise DefError(f"{where}: component {name} has an unknown keyword {keyword}")
    if i != len(tokens) - 1:
        raise DefError(f"{where}: text after the end of component {name}")
    if name in layout.components:
        raise DefError(f"{where}: component {name} given twice")
    layout.components[name] = (master, place)


def keep_net(layout, name, terminals, watched_instances, watched_nets):
    layout.net_count += 1
    name = plain(name)
    if name in layout.nets:
        raise DefError(f"net {name} given twice")
    terminals = [(plain(inst), pin) for inst, pin in terminals]
    if name in watched_nets or any(inst.startswith("spare_") or inst in watched_instances for inst, pin in terminals):
        layout.nets[name] = terminals
        for terminal in terminals:
            if terminal in layout.pin_net:
                fault(f"{terminal[0]}/{terminal[1]} is on two nets, {layout.pin_net[terminal]} and {name}, in {layout.path}")
            layout.pin_net[terminal] = name


def read_def(path, watched_instances=frozenset(), watched_nets=frozenset()):
    """Components, and the nets that touch a spare or a watched name"""
    layout = Layout(path)
    declared = {}
    ended = set()
    section = None
    pending = []
    net = None
    state = "between"
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            where = f"{path} line {number}"

            # Sections other than these two are passed over
            if section is None:
                if tokens[0] in ("COMPONENTS", "NETS"):
                    if len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";":
                        raise DefError(f"{where}: section head not understood")
                    section = tokens[0]
                    declared[section] = int(tokens[1])
                elif tokens[:2] == ["END", "DESIGN"]:
                    ended.add("DESIGN")
                continue

            # Components, one statement up to each semicolon
            if section == "COMPONENTS":
                if tokens == ["END", "COMPONENTS"] and not pending:
                    ended.add(section)
                    section = None
                    continue
                pending.extend(tokens)
                while ";" in pending:
                    end = pending.index(";")
                    read_component(pending[:end + 1], layout, where)
                    pending = pending[end + 1:]
                continue

            # Nets: read the terminals, then skip the wiring to the semicolon
            if state == "wiring":
                if tokens[0] == "-":
                    raise DefError(f"{where}: net {net[0]} has no closing semicolon")
                if ";" in tokens:
                    if tokens.index(";") != len(tokens) - 1:
                        raise DefError(f"{where}: text after the end of net {net[0]}")
                    keep_net(layout, net[0], net[1], watched_instances, watched_nets)
                    state = "between"
                continue
            i = 0
            while i < len(tokens):
                token = tokens[i]
                if state == "between":
                    if tokens == ["END", "NETS"]:
                        ended.add(section)
                        section = None
                        break
                    if token != "-" or i + 1 >= len(tokens):
                        raise DefError(f"{where}: net not understood at '{token}'")
                    net = (tokens[i + 1], [])
                    state = "terminals"
                    i += 2
                elif token == "(":
                    group = tokens[i + 1:i + 6]
                    if len(group) >= 3 and group[2] == ")":
                        i += 4
                    elif group[2:5] == ["+", "SYNTHESIZED", ")"]:
                        i += 6
                    else:
                        raise DefError(f"{where}: terminal of net {net[0]} not understood")
                    net[1].append((group[0], group[1]) if group[0] != "PIN" else ("PIN", group[1]))
                elif token == ";":
                    if i != len(tokens) - 1:
                        raise DefError(f"{where}: text after the end of net {net[0]}")
                    keep_net(layout, net[0], net[1], watched_instances, watched_nets)
                    state = "between"
                    i += 1
                elif token == "+":
                    rest = tokens[i:]
                    if ";" in rest:
                        if rest.index(";") != len(rest) - 1:
                            raise DefError(f"{where}: text after the end of net {net[0]}")
                        keep_net(layout, net[0], net[1], watched_instances, watched_nets)
                        state = "between"
                    else:
                        state = "wiring"
                    break
                else:
                    raise DefError(f"{where}: net {net[0]} not understood at '{token}'")
    for name in ("COMPONENTS", "NETS", "DESIGN"):
        if name not in ended:
            raise DefError(f"{path}: END {name} is missing")
    if len(layout.components) != declared["COMPONENTS"]:
        raise DefError(f"{path}: {len(layout.components)} components read, {declared['COMPONENTS']} declared")
    if layout.net_count != declared["NETS"]:
        raise DefError(f"{path}: {layout.net_count} nets read, {declared['NETS']} declared")
    return layout


def read_lef_pins(paths):
    """Signal pins and their directions of the spare cells"""
    wanted = set(MASTERS.values())
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO" and tokens[1] in wanted:
                    macro = tokens[1]
                    pins[macro] = {}
                elif macro and tokens[0] == "PIN":
                    pin = tokens[1]
                    pins[macro][pin] = ["INPUT", "SIGNAL"]
                elif macro and pin and tokens[0] == "DIRECTION":
                    pins[macro][pin][0] = tokens[1]
                elif macro and pin and tokens[0] == "USE":
                    pins[macro][pin][1] = tokens[1]
                elif tokens[0] == "END" and len(tokens) > 1:
                    if tokens[1] == pin:
                        pin = None
                    elif tokens[1] == macro:
                        macro = None
    signal = {}
    for master in sorted(wanted):
        if master not in pins:
            fault(f"no LEF gives {master}")
            continue
        signal[master] = {name: direction for name, (direction, use) in pins[master].items() if use == "SIGNAL"}
    for kind, (master, count, levels) in GATES.items():
        if master in signal:
            inputs = {name for name, direction in signal[master].items() if direction == "INPUT"}
            if inputs != set(levels):
                fault(f"the LEF gives {master} the inputs {' '.join(sorted(inputs))}, the planned ties cover {' '.join(sorted(levels))}")
    for kind, (master, pin, level) in TIES.items():
        if master in signal and signal[master] != {pin: "OUTPUT"}:
            fault(f"the LEF gives {master} other signal pins than the output {pin}")
    return signal


def read_table(path):
    """Rows of spare, pin and net, keyed by instance and pin"""
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 3 or not all(field and field == field.strip() and " " not in field for field in fields):
                fault(f"table line {number} not understood: {text}")
                continue
            inst, pin, net = (plain(field) for field in fields)
            if (inst, pin) in rows:
                fault(f"table line {number} names {inst}/{pin} a second time")
                continue
            rows[(inst, pin)] = net
    return rows


def um(value):
    return value / 1000.0


def where(place):
    return f"({um(place[0]):.2f}, {um(place[1]):.2f}) {place[2]}"


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a final DEF against a reference DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the spare cells")
    parser.add_argument("--reference", required=True, help="placement DEF, or the final DEF that an ECO starts from")
    parser.add_argument("--final", required=True, help="final DEF to check")
    parser.add_argument("--table", help="ECO table of used spares (spare, pin, net)")
    parser.add_argument("--move-limit", type=float, default=0.0,
                        help="distance in um that a spare may lie from its reference place; 0 asks for the same place and orientation")
    args = parser.parse_args()
    started = time.monotonic()

    # Read the inputs
    signal = read_lef_pins(args.lef)
    say(f"LEF pins of {len(signal)} spare cells from {len(args.lef)} files")
    rows = {}
    if args.table:
        if not Path(args.table).is_file():
            fault(f"table {args.table} is missing")
        else:
            rows = read_table(args.table)
            say(f"table {args.table}: {len(rows)} rows")
    table_instances = {inst for inst, pin in rows}
    table_nets = {net for net in rows.values() if net != OPEN}
    layouts = []
    for path in (args.reference, args.final):
        if not Path(path).is_file():
            fault(f"DEF {path} is missing")
            continue
        say(f"reading {path}")
        begun = time.monotonic()
        try:
            layout = read_def(path, table_instances, table_nets) if path == args.final else read_def(path)
        except DefError as error:
            fault(str(error))
            continue
        say(f"{len(layout.components)} components, {layout.net_count} nets ({len(layout.nets)} kept) in {time.monotonic() - begun:.1f} s")
        layouts.append(layout)
    if len(layouts) != 2 or faults:
        return finish(started)
    reference, final = layouts

    # Spares of the reference, group by group
    reference_spares = sorted(name for name in reference.components if name.startswith("spare_"))
    count = defaultdict(int)
    for name in reference_spares:
        kind = spare_kind(name)
        if kind is None:
            fault(f"{name} of the reference is not a planned spare name")
            continue
        if reference.components[name][0] != MASTERS[kind]:
            fault(f"{name} of the reference is a {reference.components[name][0]}, not a {MASTERS[kind]}")
        count[(SPARE_NAME.match(name).group(1), kind)] += 1
    groups = sorted({group for group, kind in count})
    if len(groups) != GROUPS:
        fault(f"the reference holds {len(groups)} spare groups, planned {GROUPS}")
    for group in groups:
        for kind, (master, planned, levels) in GATES.items():
            if count[(group, kind)] != planned:
                fault(f"group g{group} of the reference holds {count[(group, kind)]} {kind} spares, planned {planned}")
        for kind in TIES:
            if count[(group, kind)] == 0:
                fault(f"group g{group} of the reference holds no {kind} cell")
    say(f"reference: {len(reference_spares)} spares in {len(groups)} groups")

    # Place and cell of each spare in the final layout
    figures = {kind: defaultdict(int) for kind in KINDS}
    largest = defaultdict(float)
    clean = set()
    for name in reference_spares:
        kind = spare_kind(name)
        if kind is None:
            continue
        figures[kind]["reference"] += 1
        if name not in final.components:
            fault(f"{name} is missing from the final DEF")
            continue
        master, place = final.components[name]
        old_master, old_place = reference.components[name]
        if master != old_master:
            fault(f"{name} is a {master} in the final DEF, a {old_master} in the reference")
            continue
        figures[kind]["kept"] += 1
        clean.add(name)
        if place is None or old_place is None:
            fault(f"{name} is unplaced in the {'final' if place is None else 'reference'} DEF")
            continue
        distance = um(math.hypot(place[0] - old_place[0], place[1] - old_place[1]))
        largest[kind] = max(largest[kind], distance)
        if place == old_place:
            figures[kind]["exact"] += 1
        if args.move_limit == 0.0 and place != old_place:
            fault(f"{name} moved from {where(old_place)} to {where(place)}")
        elif distance > args.move_limit:
            fault(f"{name} moved {distance:.2f} um from {where(old_place)} to {where(place)}, more than {args.move_limit:g} um")
        else:
            figures[kind]["placed"] += 1
    for name in sorted(final.components):
        if name.startswith("spare_") and name not in reference.components:
            fault(f"{name} of the final DEF is not in the reference")

    # Connections of spares that the table leaves alone
    used = {inst for inst in table_instances if inst in clean}
    note = ", and the table does not name it" if args.table else ""
    for name in sorted(clean - used):
        kind = spare_kind(name)
        if kind in GATES:
            master, planned, levels = GATES[kind]
            for pin, direction in sorted(signal.get(master, {}).items()):
                net = final.pin_net.get((name, pin))
                if direction == "INPUT":
                    tie_master, tie_pin, level = TIES["tiehi" if levels.get(pin) else "tielo"]
                    ties = [inst for inst, tie in final.nets.get(net, []) if tie == tie_pin and spare_kind(inst) in TIES and master_of(final, inst) == tie_master]
                    if net is None:
                        fault(f"{name}/{pin} is floating{note}")
                    elif len(ties) != 1:
                        fault(f"{name}/{pin} is on {net}, which no spare {tie_master} drives{note}")
                    else:
                        continue
                elif net is not None and len(final.nets[net]) > 1:
                    fault(f"{name}/{pin} drives {net}{note}")
                else:
                    continue
                clean.discard(name)
        elif kind in TIES:
            net = final.pin_net.get((name, TIES[kind][1]))
            for inst, pin in final.nets.get(net, []):
                if inst == name or (spare_kind(inst) in GATES and signal.get(master_of(final, inst), {}).get(pin) == "INPUT"):
                    continue
                fault(f"{net} of {name} reaches {inst}/{pin}, which is not a spare input{note}")
                clean.discard(name)

    # Connections that the table names
    for (inst, pin), net in sorted(rows.items()):
        kind = spare_kind(inst) if inst.startswith("spare_") else None
        if inst.startswith("spare_") and inst not in clean:
            if inst not in reference.components:
                fault(f"the table names {inst}, which is not a spare of the reference")
            continue
        if inst not in final.components:
            fault(f"the table names {inst}, which is not in the final DEF")
            continue
        if kind and pin not in signal.get(MASTERS[kind], {}):
            fault(f"the table names {inst}/{pin}, which a {MASTERS[kind]} does not have")
            continue
        if net != OPEN and net not in final.nets:
            fault(f"the table names net {net} for {inst}/{pin}, which is not in the final DEF")
            continue
        actual = final.pin_net.get((inst, pin))
        if net == OPEN:
            if actual is not None and len(final.nets[actual]) > 1:
                fault(f"{inst}/{pin} is on {actual}, the table has it open")
        elif actual != net:
            fault(f"{inst}/{pin} is on {actual or 'no net'}, the table names {net}")
    for name in sorted(used):
        kind = spare_kind(name)
        for pin in sorted(signal.get(MASTERS[kind], {})):
            if (name, pin) not in rows:
                fault(f"the table names no net for {name}/{pin}")
        if kind in TIES:
            net = final.pin_net.get((name, TIES[kind][1]))
            for inst, pin in final.nets.get(net, []):
                if inst == name or rows.get((inst, pin)) == net:
                    continue
                if spare_kind(inst) in GATES and signal.get(master_of(final, inst), {}).get(pin) == "INPUT":
                    continue
                fault(f"{net} of {name} reaches {inst}/{pin}, which the table does not name")
    for name in used:
        figures[spare_kind(name)]["used"] += 1

    # One line for each kind
    for kind in KINDS:
        figure = figures[kind]
        good = len([name for name in clean - used if spare_kind(name) == kind])
        state = "tied and open" if kind in GATES else "tying spare inputs alone"
        placed = f"within {args.move_limit:g} um of the reference" if args.move_limit else "in place"
        say(f"{kind:5} {figure['reference']:3} in the reference, {figure['kept']:3} kept as {MASTERS[kind]}, "
            f"{figure['placed']:3} {placed} ({figure['exact']} at the same place and orientation, "
            f"largest move {largest[kind]:.2f} um), {figure['used']} used, {good:3} {state}")
    return finish(started, len(reference_spares), len(groups), len(used))


def finish(started, spares=0, groups=0, used=0):
    for text in faults:
        say(f"FAIL {text}")
    elapsed = time.monotonic() - started
    if faults:
        say(f"FAIL, {len(faults)} fault{'' if len(faults) == 1 else 's'} ({elapsed:.1f} s)")
        return 1
    say(f"PASS, {spares} spares in {groups} groups, {used} used as the table names, the rest tied and open ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
