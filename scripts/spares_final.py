#!/usr/bin/env python3
# Spare cells on a final layout, held exactly to their placement at insertion

import argparse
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
        self.status = {}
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
    place = status = None
    i = 3
    while tokens[i] != ";":
        if tokens[i] != "+" or i + 1 >= len(tokens):
            raise DefError(f"{where}: component {name} not understood at '{tokens[i]}'")
        keyword = tokens[i + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            group = tokens[i + 2:i + 7]
            if len(group) < 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTS:
                raise DefError(f"{where}: place of component {name} not understood")
            try:
                place = (int(group[1]), int(group[2]), group[4])
            except ValueError:
                raise DefError(f"{where}: place of component {name} not understood") from None
            status = keyword
            i += 7
        elif keyword == "UNPLACED":
            status = keyword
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
    layout.status[name] = status


def keep_net(layout, name, terminals):
    layout.net_count += 1
    name = plain(name)
    if name in layout.nets:
        raise DefError(f"net {name} given twice")
    terminals = [(plain(inst), pin) for inst, pin in terminals]
    if any(inst.startswith("spare_") for inst, pin in terminals):
        layout.nets[name] = terminals
        for terminal in terminals:
            if terminal in layout.pin_net:
                fault(f"{terminal[0]}/{terminal[1]} is on two nets, {layout.pin_net[terminal]} and {name}, in {layout.path}")
            layout.pin_net[terminal] = name


def read_def(path):
    """Components, and the nets that touch a spare"""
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
                    keep_net(layout, net[0], net[1])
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
                    keep_net(layout, net[0], net[1])
                    state = "between"
                    i += 1
                elif token == "+":
                    rest = tokens[i:]
                    if ";" in rest:
                        if rest.index(";") != len(rest) - 1:
                            raise DefError(f"{where}: text after the end of net {net[0]}")
                        keep_net(layout, net[0], net[1])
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


def um(value):
    return value / 1000.0


def where(place):
    return f"({um(place[0]):.2f}, {um(place[1]):.2f}) {place[2]}"


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a final DEF against their placement at insertion")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the spare cells")
    parser.add_argument("--placement", required=True, help="DEF written right after the spares were inserted (global placement)")
    parser.add_argument("--final", required=True, help="final DEF to check")
    args = parser.parse_args()
    started = time.monotonic()

    # Read the inputs
    signal = read_lef_pins(args.lef)
    say(f"LEF pins of {len(signal)} spare cells from {len(args.lef)} files")
    layouts = []
    for path in (args.placement, args.final):
        if not Path(path).is_file():
            fault(f"DEF {path} is missing")
            continue
        say(f"reading {path}")
        begun = time.monotonic()
        try:
            layout = read_def(path)
        except DefError as error:
            fault(str(error))
            continue
        say(f"{len(layout.components)} components, {layout.net_count} nets ({len(layout.nets)} kept) in {time.monotonic() - begun:.1f} s")
        layouts.append(layout)
    if len(layouts) != 2 or faults:
        return finish(started)
    placement, final = layouts

    # Spares at insertion, group by group
    placed_spares = sorted(name for name in placement.components if name.startswith("spare_"))
    count = defaultdict(int)
    for name in placed_spares:
        kind = spare_kind(name)
        if kind is None:
            fault(f"{name} of the placement is not a planned spare name")
            continue
        if placement.components[name][0] != MASTERS[kind]:
            fault(f"{name} of the placement is a {placement.components[name][0]}, not a {MASTERS[kind]}")
        count[(SPARE_NAME.match(name).group(1), kind)] += 1
    groups = sorted({group for group, kind in count})
    if len(groups) != GROUPS:
        fault(f"the placement holds {len(groups)} spare groups, planned {GROUPS}")
    for group in groups:
        for kind, (master, planned, levels) in GATES.items():
            if count[(group, kind)] != planned:
                fault(f"group g{group} of the placement holds {count[(group, kind)]} {kind} spares, planned {planned}")
        for kind in TIES:
            if count[(group, kind)] == 0:
                fault(f"group g{group} of the placement holds no {kind} cell")
    say(f"placement: {len(placed_spares)} spares in {len(groups)} groups")

    # Cell, place, orientation and status of each spare: the final DEF must
    # hold each exactly where the insertion put it, fixed
    figures = {kind: defaultdict(int) for kind in KINDS}
    clean = set()
    for name in placed_spares:
        kind = spare_kind(name)
        if kind is None:
            continue
        figures[kind]["placement"] += 1
        master, old_master = final.components.get(name, (None, None))[0], placement.components[name][0]
        if name not in final.components:
            fault(f"{name} is missing from the final DEF")
            continue
        if master != old_master:
            fault(f"{name} is a {master} in the final DEF, a {old_master} at insertion")
            continue
        figures[kind]["kept"] += 1
        clean.add(name)
        place, old_place = final.components[name][1], placement.components[name][1]
        if old_place is None:
            fault(f"{name} is unplaced at insertion")
            continue
        if place is None:
            fault(f"{name} is unplaced in the final DEF")
            continue
        if place[:2] != old_place[:2]:
            dx, dy = place[0] - old_place[0], place[1] - old_place[1]
            fault(f"{name} moved by ({um(dx):+.2f}, {um(dy):+.2f}) um from {where(old_place)} at insertion to {where(place)}")
        elif place[2] != old_place[2]:
            fault(f"{name} mirrored or turned in place: {place[2]} in the final DEF, {old_place[2]} at insertion at {where(old_place)}")
        else:
            figures[kind]["exact"] += 1
        for label, layout in (("at insertion", placement), ("in the final DEF", final)):
            if layout.status[name] != "FIXED":
                fault(f"{name} is {layout.status[name]} {label}, not FIXED")
    for name in sorted(final.components):
        if name.startswith("spare_") and name not in placement.components:
            fault(f"{name} of the final DEF is not a spare at insertion")

    # Connections: each gate's inputs tied at their level by a spare tie,
    # its outputs open, and each tie reaching spare inputs alone
    for name in sorted(clean):
        kind = spare_kind(name)
        if kind in GATES:
            master, planned, levels = GATES[kind]
            for pin, direction in sorted(signal.get(master, {}).items()):
                net = final.pin_net.get((name, pin))
                if direction == "INPUT":
                    tie_master, tie_pin, level = TIES["tiehi" if levels.get(pin) else "tielo"]
                    ties = [inst for inst, tie in final.nets.get(net, []) if tie == tie_pin and spare_kind(inst) in TIES and master_of(final, inst) == tie_master]
                    if net is None:
                        fault(f"{name}/{pin} is floating")
                    elif len(ties) != 1:
                        fault(f"{name}/{pin} is on {net}, which no spare {tie_master} drives")
                    else:
                        continue
                elif net is not None and len(final.nets[net]) > 1:
                    fault(f"{name}/{pin} drives {net}")
                else:
                    continue
                clean.discard(name)
        elif kind in TIES:
            net = final.pin_net.get((name, TIES[kind][1]))
            for inst, pin in final.nets.get(net, []):
                if inst == name or (spare_kind(inst) in GATES and signal.get(master_of(final, inst), {}).get(pin) == "INPUT"):
                    continue
                fault(f"{net} of {name} reaches {inst}/{pin}, which is not a spare input")
                clean.discard(name)

    # One line for each kind
    for kind in KINDS:
        figure = figures[kind]
        good = len([name for name in clean if spare_kind(name) == kind])
        state = "tied and open" if kind in GATES else "tying spare inputs alone"
        say(f"{kind:5} {figure['placement']:3} at insertion, {figure['kept']:3} kept as {MASTERS[kind]}, "
            f"{figure['exact']:3} at the same place and orientation, {good:3} {state}")
    return finish(started, len(placed_spares), len(groups))


def finish(started, spares=0, groups=0):
    for text in faults:
        say(f"FAIL {text}")
    elapsed = time.monotonic() - started
    if faults:
        say(f"FAIL, {len(faults)} fault{'' if len(faults) == 1 else 's'} ({elapsed:.1f} s)")
        return 1
    say(f"PASS, {spares} spares in {groups} groups, each fixed at its place and orientation of insertion, tied and open ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
